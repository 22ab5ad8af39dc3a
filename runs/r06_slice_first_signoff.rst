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
