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
   15,rop_slice,"detailed placement, clock tree",+2.0,0,+23.3,not run,not run,"5,184 (synthesis)",r08_grant_loop_and_first_top
   16,rop_slice,"global route, repair (tree on M3 to M5)",-90.9,"-8,148",-10.3,0,not run,,r08_grant_loop_and_first_top
   17,rop_slice,detailed route,-108.4,"-22,081",-6.3,0,0,,r08_grant_loop_and_first_top
   18,rop_slice,"post-route repair, second route, GDS",-78.9,"-27,684",+13.2,0,0,,r08_grant_loop_and_first_top
   T1,rop_top (trial),"detailed route, GDS (views of slice stage 4_cts)",-12.8,-19,+3.1,0,0,,r08_grant_loop_and_first_top
   19,rop_top,"clock tree, repair (views of slice run 17)",-8.3,-108,-56.4,not run,not run,,r08_grant_loop_and_first_top
   20,rop_top,"detailed placement (blockages, stopped by DPL-0036)",not reached,,,not run,not run,,r09_top_strips_and_eco
   21,rop_top,"global route, repair (strip rows cut, views of slice run 18)",+0.8,0,+20.0,0,not run,,r09_top_strips_and_eco
   22,rop_slice,"timing ECO on run 18, GDS",-47.4,"-10,896",-25.4,0,0,,r09_top_strips_and_eco
   23,rop_top,"clock tree, repair (views of slice run 22); global route stopped by GRT-0228",-137.9,"-1,300",+17.1,not run,not run,,r09_top_strips_and_eco
   24,rop_top,"detailed route, timing ECO, GDS, sign-off",-226.0,"-1,813",+6.9,0,0,,r09_top_strips_and_eco
   25,rop_top,"register block seeded, rails beside slices, split slice supply pins; to ECO, GDS, sign-off",+1.0,0,-2.6,0,0,,r10_top_register_block_and_grid
   26,rop_slice,"rebuilt at 8 threads, timing ECO in two rounds, GDS, sign-off",-21.2,-21,+0.7,0,0,"4,752",r11_balanced_top_tree_and_two_eco_rounds
   27,rop_top,"slices paired in the macro tree, register tree balanced, ECO in two rounds, GDS, sign-off",+2.7,0,+6.7,0,0,"3,070",r11_balanced_top_tree_and_two_eco_rounds
   28,rop_top,"run 27 again through both ECO rounds, far clock pin buffered, GDS, sign-off",+4.6,0,+10.4,0,0,"3,070",r11_balanced_top_tree_and_two_eco_rounds
   29,rop_slice,"stages to 6_final from a fresh clone, ECO with leaf move, hold order and long-net drivers, GDS, sign-off",-9.8,-345,+2.6,0,0,"4,758",r12_slices_lined_up_and_eco_repairs
   30,rop_top,"views of run 29, slices lined up with the top's registers, ECO in two rounds, GDS, sign-off",-19.1,-95,+8.8,0,0,"3,113",r12_slices_lined_up_and_eco_repairs
   31,rop_top,"trial: run 30's ECO again with the long-net step at the slice alone (not kept), GDS, sign-off",-15.6,-98,+11.4,0,0,"3,063",r12_slices_lined_up_and_eco_repairs
   32,rop_slice,"last ECO round at a 25 ps setup margin, repair on placement-estimated wires after RSZ-0074 (not kept), GDS, sign-off",-8.1,-244,-11.2,0,0,,r13_view_slew_limits_top_tree_and_vt_swap
   33,rop_slice,"as run 32 with the extracted wires read again after RSZ-0074, GDS, sign-off",-2.5,-12,+0.6,0,0,"4,760",r13_view_slew_limits_top_tree_and_vt_swap
   34,rop_slice,"run 33 with a Vt swap on wires extracted in the same session (not kept: layout broken), GDS, sign-off",+3.6,0,+0.6,0,0,"4,760",r13_view_slew_limits_top_tree_and_vt_swap
   35,rop_slice,"run 33 with the Vt swap on wires extracted in a session of its own, GDS, sign-off",+3.6,0,+0.6,0,0,"4,760",r13_view_slew_limits_top_tree_and_vt_swap
   36,rop_top,"views of run 35, register clusters of 30 um and leaf upsizing at the tree, last-round ECO changes, GDS, sign-off",+31.7,0,-19.4,0,0,"3,062",r13_view_slew_limits_top_tree_and_vt_swap
   37,rop_top,"run 36's last ECO round again with delay cells behind the far clock buffer, GDS, sign-off (SIGNOFF PASS)",+31.5,0,+8.4,0,0,"3,062",r13_view_slew_limits_top_tree_and_vt_swap
   38,rop_slice,"clean layouts of commit 39d0087, mirroring in a session of its own; last ECO round stopped by DRT-1231, every net routed again (no GDS)",-5.3,,-16.0,,519,,r15_repeatable_tree_stage_and_model_cases
   39,rop_top,"run 37's placement on run 35's views, mirroring in a session of its own, to the last ECO round and GDS",+31.5,0,+8.4,0,0,,r15_repeatable_tree_stage_and_model_cases
   40,rop_slice,"clean make signoff of commit 59cdf27: run 35's mirroring replayed, to the last ECO round and GDS",+3.6,,+0.6,,0,,r16_mirror_replay_and_clean_run
   41,rop_top,"clean make signoff of commit 59cdf27 on run 40's views, to the last ECO round and GDS",+31.5,0,+8.4,,0,,r16_mirror_replay_and_clean_run
   42,rop_slice_eco,"parity ECO on run 40's slice: 308 cells added, none moved; GDS, sign-off (SIGNOFF PASS)",+3.8,0,+6.2,,0,"4,795",r16_mirror_replay_and_clean_run
   43,rop_top_eco,"parity ECO on run 41's top with run 42's views: 4 buffers on err_parity nets, 8 nets rerouted; GDS (sign-off running)",-13.4,-20,+9.9,,0,,r16_mirror_replay_and_clean_run
   44,rop_slice,"clean make signoff of commit e6fe452 (exit 0, 12,468 s for every step): run 40's databases byte for byte, sign-off SIGNOFF PASS",+3.6,,+0.6,,0,"4,760",r17_clean_run_and_repeat_build
   45,rop_top,"clean make signoff of commit e6fe452 on run 44's views: sign-off SIGNOFF PASS",+31.5,,+8.4,,0,"3,063",r17_clean_run_and_repeat_build
   46,rop_slice_eco,"parity ECO in the clean run on run 44's slice: 308 cells added, none moved; SIGNOFF PASS",+3.8,,+6.2,,0,"4,795",r17_clean_run_and_repeat_build
   47,rop_top_eco,"parity ECO in the clean run on run 45's top: 4 buffers, 8 nets rerouted by the stage (13 by sign-off's count); SIGNOFF PASS with its record row",+31.5,,+8.4,,0,"3,063",r17_clean_run_and_repeat_build
   48,both,"second make layouts of commit e6fe452: every database equal to runs 44 and 45, the GDS but for their dates",,,,,,,r17_clean_run_and_repeat_build
   49,rop_slice,"release run: make signoff SIGNOFF_FLAGS=--release of commit ec1dd3c (exit 0, 11,505 s for every step): run 44's databases byte for byte, release sign-off SIGNOFF PASS",+3.6,,+0.6,,0,"4,760",r18_release_1_0
   50,rop_slice_eco,"parity ECO in the release run on run 49's slice: 308 cells added, none moved; release sign-off SIGNOFF PASS",+3.8,,+6.2,,0,"4,795",r18_release_1_0
   51,rop_top,"release run on run 49's views: run 45's databases byte for byte, release sign-off SIGNOFF PASS",+31.5,,+8.4,,0,"3,063",r18_release_1_0
   52,rop_top_eco,"parity ECO in the release run on run 51's top: 4 buffers, 13 nets rerouted by sign-off's count; release sign-off SIGNOFF PASS",+31.5,,+8.4,,0,"3,063",r18_release_1_0
   53,rop_slice,"make signoff SIGNOFF_FLAGS=--release of commit 5bbcccc (power and drop at SS, exact hwdata waiver, floorplan layers from flow.mk): run 49's databases byte for byte; sign-off fails record only (power at SS against TT's)",+3.6,,+0.6,,0,"4,760",r19_release_1_1
   54,rop_slice_eco,"parity ECO in the same run on run 53's slice; sign-off fails record only (power at SS against TT's)",+3.8,,+6.2,,0,"4,795",r19_release_1_1
   55,rop_top,"same run on run 53's views: databases from global route on byte for byte run 51's; sign-off not started (needs run 53's pass); structure, power and IR pass alone",,,,,0,,r19_release_1_1
   56,rop_top_eco,"parity ECO in the same run on run 55's top; sign-off not started; structure, power and IR pass alone",,,,,0,,r19_release_1_1
   57,rop_slice,"release run: make signoff SIGNOFF_FLAGS=--release of commit 386896f (SS power record): databases byte for byte run 53's; release sign-off SIGNOFF PASS",+3.6,,+0.6,,0,"4,760",r19_release_1_1
   58,rop_slice_eco,"parity ECO in the release run on run 57's slice: 308 cells added, none moved; release sign-off SIGNOFF PASS",+3.8,,+6.2,,0,"4,795",r19_release_1_1
   59,rop_top,"release run on run 57's views: databases byte for byte run 55's; its sign-off killed for memory beside a CI run, then run again alone on the same build: release sign-off SIGNOFF PASS",+31.5,,+8.4,,0,"3,063",r19_release_1_1
   60,rop_top_eco,"parity ECO in the release run on run 59's top: 4 buffers, 13 nets rerouted by sign-off's count; release sign-off SIGNOFF PASS",+31.5,,+8.4,,0,"3,063",r19_release_1_1
   61,rop_slice,"release run: make signoff SIGNOFF_FLAGS=--release of commit 0f3ac9f (the design files of 386896f), uninterrupted, exit 0: databases byte for byte run 57's; release sign-off SIGNOFF PASS",+3.6,,+0.6,,0,"4,760",r20_release_1_1_clean_run
   62,rop_slice_eco,"parity ECO in the same run on run 61's slice: 308 cells added, none moved; release sign-off SIGNOFF PASS",+3.8,,+6.2,,0,"4,795",r20_release_1_1_clean_run
   63,rop_top,"same run on run 61's views: databases byte for byte run 59's; release sign-off SIGNOFF PASS in the run itself",+31.5,,+8.4,,0,"3,063",r20_release_1_1_clean_run
   64,rop_top_eco,"parity ECO in the same run on run 63's top: 4 buffers, 13 nets rerouted by sign-off's count; release sign-off SIGNOFF PASS",+31.5,,+8.4,,0,"3,063",r20_release_1_1_clean_run

Rows 8, 9 and 11 are the figures that the README gave before record r08. In rows 10 and 11, WNS and
hold are sign-off's, with propagated clocks and extracted parasitics. Rows 12 to 24 and T1 are the
flow's own reports, with propagated clocks from row 13 on and extracted wires from detailed route on.
Rows 25 to 37 give sign-off's setup at SS and hold at FF (row 36's hold at TT, its worst), and rows 26
to 37 sign-off's cell area (row 32 leaves it out). Rows 35 and 37 pass sign-off. Row 34's DRC count is the router's; sign-off found its layout broken.

A ``make signoff`` from a clean checkout of commit 3e8f433 rebuilt runs 35 and 37 with equal
sign-off figures at both levels (record r14_clean_checkout_signoff); it has no row of its own.

Rows 38 and 39 give the flow's own figures after the last ECO round (row 38 after the Vt swap, with no
TNS or overflow printed). Run 35's layout was signed off again with the locked outline goals and the
bench's model cases (record r15).

Rows 40 and 41 give the flow's own figures after the last ECO round (no overflow printed at that
stage); row 42 gives sign-off's setup at SS, hold at FF and cell area, and row 43 the flow's own
figures after the top ECO stage, read in its session.

Rows 44 to 47 give sign-off's setup at SS, hold at FF and cell area (row 44 and 45's setup and hold
are also the flow's own after the last ECO round); row 48 compares databases only.

Rows 49 to 52 come from the release run of commit ec1dd3c, release 1.0 (record r18), and give
sign-off's setup at SS, hold at FF and cell area; each database equals that of row 44 to 47 in turn.

Rows 53 to 56 come from the make signoff of commit 5bbcccc and rows 57 to 60 from the release run of
commit 386896f, whose top sign-off the out-of-memory killer stopped (record r19); both judge power and the static drop at SS. Their setup at
SS, hold at FF and cell area are sign-off's (rows 53 and 54 from sign-off runs that failed on the
record alone; rows 55 and 56 had no timing sign-off).

Rows 61 to 64 come from the uninterrupted release run of commit 0f3ac9f, release 1.1 (record r20),
and give sign-off's setup at SS, hold at FF and cell area; each database equals that of rows 57 to 60
in turn.
