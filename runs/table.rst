Run table
=========

Each row is one run of the flow at SS 0.63 V 100 C (setup) and FF (hold), with ideal clocks at
placement, 35 ps of setup uncertainty and 5% derates. Overflow is that of a trial global route of the
placed database, and the DRC count is that of the router (none before routing). Area is the standard
cell area without macros. Every figure rests on the abstract SRAM models and is an estimate.

.. csv-table::
   :header: Run,Level,Stage reached,WNS (ps),TNS (ps),Hold (ps),Overflow,DRC,Cell area (um²),Record

   1,rop_slice,detailed placement,-244.8,"-809,746",-1.1,not run,not run,"6,673",r02_slice_placement
   2,rop_slice,detailed placement,-146.2,"-56,188",+0.1,not run,not run,,r02_slice_placement
   3,rop_slice,detailed placement,+6.0,0,+0.9,not run,not run,,r02_slice_placement
   4,rop_slice,detailed placement,-14.4,-602,-1.6,0,not run,,r02_slice_placement
   5,rop_slice,detailed placement,+6.9,0,-0.9,0,not run,,r02_slice_placement
   6,rop_top,detailed placement,-191.3,"-2,374",+1.1,not run,not run,,r03_top_placement
   7,rop_top,detailed placement,+24.6,0,+1.0,0,not run,,r03_top_placement
   8,rop_slice,detailed placement,-8.5,-46,-1.0,not run,not run,"3,992 (scan netlist)",r04_lvt_clock_gate
   9,rop_top,detailed placement,+20.2,0,+1.1,not run,not run,,r04_lvt_clock_gate
   10,rop_slice,"detailed route, sign-off",-36.8,-563,+15.5,0,0,,r06_slice_first_signoff
   11,rop_slice,"post-route repair, sign-off",-15.2,-164,+15.6,0,0,"4,583",r06_slice_first_signoff
   12,rop_slice,detailed placement,-2.2,-2,-1.6,not run,not run,,r07_release_lane_fix
   13,rop_slice,"global route, repair",-45.3,-576,+15.7,0,not run,,r07_release_lane_fix
   14,rop_slice,"detailed route (finish stopped, DRT-1231)",-78.1,"-1,768",-4.0,0,0,,r07_release_lane_fix

Rows 8, 9 and 11 are the figures that the README gives. From row 10 on, WNS and hold are sign-off's,
with propagated clocks and extracted parasitics. Rows 13 and 14 are the flow's own reports after global route and
after detailed route, with propagated clocks.
