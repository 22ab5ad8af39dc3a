First routed slice and its sign-off run
=======================================

The slice of run 8 was taken through clock tree synthesis, global and detailed routing and fill to a
GDS (``make slice-final``), and the whole ``signoff run signoff/rop_slice.toml`` was run on it. The
clock tree was built with the SRAM clock pins hung on the register tree, and setup and hold were
repaired at SS and FF after the tree and again after global routing.

.. csv-table::
   :header: Step,Setup WNS at SS (ps),Setup TNS (ps),Hold WNS at FF (ps)

   After the clock tree,+0.3,0,+21.7
   "Global route, before repair",-52.7,"-10,799",+12.8
   "Global route, after repair",-15.4,-38,+20.0

The mean clock arrival at the registers is 242 ps at SS and 140 ps at FF, with about 154 ps of setup
skew between the scoreboard flops and the write-queue clock gates. Global routing gave no overflow.

The sign-off run gave SIGNOFF FAIL with 23 checks passed, among them design, bench, coverage,
mutants, size, equiv, rtl, crossings, placement, macros, grid, routing, lvs, drc, power (42.3 mW), ir,
corners, parasitics, clocks, sdc, constrained and exceptions. These failed:

.. code-block:: text

   FAIL  structure    constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": err_parity
   FAIL  electrical   slew/func/SS: 24 pins over; worst _40826_/A1 0.3352 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.036818 ns, u_release_queue.lane_index[52]$_DFF_P_/QN to u_wait_queue.eligible[1]$_SDFF_PN0_/D; 52 of 10976 endpoints miss, by 0.5634 ns in all
   FAIL  gatesim      synth/test=parity, final/test=parity: the release-table model at rop_tb.dut.g_slice[3].u_slice.u_release_table.u_sram did not take the flip
   ERROR record       runs/signoff.csv has no row for rop_slice

The reserved ``err_parity`` output was then listed under ``[[allow]]`` with its reason. The parity run
failed on the netlists because the flattened netlist names the macro ``u_u_release_table.u_sram``,
so the SRAM model now compares scopes without the ``u_`` prefixes. The setup miss runs from the
release input register through the in-flight lookup into the eligibility register, the path named in
run 8 as a candidate for an RTL fix, and the slew misses sit on the same high-fanout lane nets.
Figures: 29,411 cells at synthesis, die 11,196 um², core 10,301 um², 4,583 um² of standard cells,
235,160 um of signal wire. Power and IR rest on the estimated SRAM powers.

Post-route repair
-----------------

``flow/finish.tcl`` then gained a repair round on the extracted layout: it reads the routed SPEF,
repairs slew, setup and hold, rips up the 576 nets on changed or moved cells and routes them again
before fill. The scan stitching had left the tie-low net named ``scan_out[0]``, which a written
netlist joins to that port, so the finish step renames it (the fix belongs in the stitching). The
sign-off run on that layout passed 26 checks and failed only these:

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.015196 ns (at least 0), u_release_queue.lane_index[50]$_DFF_P_/QN to u_wait_queue.valid[24]$_SDFFE_PN0P_/D; 25 of 10976 endpoints miss, by 0.1643 ns in all
   ERROR record       runs/signoff.csv has no row for rop_slice

.. csv-table:: Slice from placement to the final layout
   :header: Step,Setup WNS (ps),Setup TNS (ps),Hold at SS (ps),Hold at FF (ps)

   "Placement, ideal clock",-8.5,-46,,-1.0
   "Clock tree, after repair",+0.3,0,+46.0,+21.7
   "Global route, before repair",-52.7,"-10,799",+47.2,+12.8
   "Global route, after repair",-15.4,-38,+42.7,+20.0
   "Detailed route, extracted",-36.8,-563,+42.0,+15.5
   "Final, after post-route repair",-15.2,-164,+37.0,+15.6

Routing gave no overflow (M2 50%, M3 47%, M4 37%, M5 17%) and the router ended with no violation.
The sign-off DRC found nothing outside the rules that stock blocks break (36 of 121 windows). The clock
tree has 494 buffers, a mean insertion delay of 233 ps at SS and 136 ps at FF, 26.7 ps of register
skew at SS, and a clock slew of 47 ps against 60 ps. Hold repair added 1,546 buffers, mostly on scan
inputs and SRAM inputs, and utilization rose from 53.8% to 58.1%. Static IR drop is 0.89% against the
slice's 1.0%, and power 42.3 mW, both estimates that rest on the SRAM powers of the specification.
The setup paths run from the release-lane registers, which sit on a clock branch 37 ps later than the
wait-queue registers, so an RTL change to the in-flight lookup or a skew fix comes next.
