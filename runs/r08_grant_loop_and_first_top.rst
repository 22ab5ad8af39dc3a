Grant loop, slice clock layers and the first routed top
=======================================================

Grant loop
----------

After the release lane change of record r07, the slice's worst setup paths at global route (run 13,
-45.3 ps) started at the grant register and ended at the wait queue's eligible flags and at the
grant register itself. The fan-in of the path's widest net showed where it ran:

.. code-block:: text

   gnt_pixel[0]$_DFF_P_/QN -> XNOR2 -> AND3 -> MAJ -> ... -> OR4 -> OR2x6 (fanout 32) -> NOR2 ->
       6 buffers -> AND2x4 (fanout 18) -> AOI221 -> OR5 -> OR4 -> u_wait_queue.eligible[22]/D  -45.26
   fan-in of the OR2x6: gnt_pixel, gnt_tile, gnt_valid, u_scoreboard.pending_bank, pending_valid
   fan-out of the NOR2: u_wait_queue.blocking, eligible, u_intake.i4_set, i5_set, u_release_queue.pending

Each scoreboard bank queue summed its occupancy with the grant set of this cycle (bank hash, adder,
compare) into ``clear_room``, and ``clear_ready``, the AND of the four banks, gates every release
clear of the cycle. The clears then fan out to each wait-queue entry's blocking mask and
eligibility. The bound now comes from registers alone, and the grant set selects between two
compares at the very end (commit 59db2ec). Yosys ``equiv_induct`` proved every register of
``rop_sb_write_queue`` equal to the previous RTL. The two room outputs are equal wherever the count
of valid slots matches ``count``, which reset establishes and every cycle keeps. That is reasoning,
not a proof: a bounded Yosys ``sat`` run of 10 cycles from reset on the miter did not finish in
25 minutes. The slice's bench, coverage and mutation checks pass on the new RTL (ten survivors, as
before), and synthesis gives 30,786 cells against 30,907.

Slice clock layers
------------------

The rebuilt slice met setup after the clock tree (+2.0 ps at SS, run 15), but its first global route
read -50.5 ps of hold at FF before repair, and hold repair at global route had not ended after an
hour. The hold paths were short ones inside the wait queue, with the capture clock 100 ps late:

.. code-block:: text

   clkbuf_2_0_0_clk_regs/Y     23.37   93.32
   clkbuf_4_1__f_clk_regs/Y    99.16  192.47    (sibling branch: 24.21)

The net that feeds that buffer, routed on M4 and M5 alone, had guides up to y = 79 um for pins no
higher than 52 um, a detour around the SRAMs. With the tree also on M3 the same database read
-9.3 ps of hold and -82.8 ps of setup before repair, against -50.5 ps and -150.4 ps (run 16).

Trial top
---------

A trial top was built to the GDS from slice views of the clock-tree stage, to find the top's own
faults in the clock tree, routing and finish scripts before the routed slice was ready (run T1, in
``build/trial``). The tree builder kept the eight slices on a macro tree of their own and clocked them
early by the views' insertion delay. Global route gave no overflow, and detailed routing on M2 to M7
ended with no violations after 47 minutes on four threads.

.. csv-table::
   :header: Step,Setup WNS at SS (ps),TNS (ps),Hold at FF (ps)

   "clock tree, repair",-116.6,-927.6,+22.9
   "global route, repair",-46.2,-305.0,+11.7
   detailed route,-12.8,-19.2,+3.1
   "post-route repair, second route",-60.5,-77.9,+14.9

The worst paths run from the top's ``scan_in`` ports to the scan inputs of slices 4 and 7, the
longest wires of the top. The finish step's full second route made them longer, so the top keeps
its first route (commit de62378). The trial's figures rest on views without the routed slice's
wires and are not sign-off figures.

Routed slice
------------

With the tree on M3 to M5, global route and repair ended at -90.9 ps of setup (run 16), worse than
before repair in the same step, on paths from ``gnt_valid`` and ``gnt_tile`` back into the grant
register. Their nets carry slews of 110 to 260 ps at SS (an ``AOI21x1`` driving 27.5 fF), which the
repair at global route left. Detailed routing ended with no violations at -108.4 ps (run 17). The
finish step's repair with the extracted wires took the estimate to -47.6 ps, but after its full
second route the slice reads -78.9 ps at SS (TNS -27,684 ps), with the worst paths now into the
release FIFO's column storage (run 18). Hold in the functional mode is +13.2 ps at FF, and the shift
mode misses hold by 23.6 ps at FF. Both routes ended with no violations, and the GDS was written.

.. image:: pictures/rop_slice_routed.png
   :width: 300

The scan-shift simulation (``make scanshift-slice``) traced and shifted the four chains of the
final slice: 844, 843, 844 and 843 flops, the odd ones inverted, all passing in 155 s. The layout
report measured standard cells and macros at 58.6% of the core (against the planned 52%, own
tolerance 5 points) and 5.7% of the cells in SLVT.

Top
---

The top was started from slice views of the detailed-routed slice (run 17, ``VIEW_STAGE=5_route``),
whose clock tree path reads 294.6 ps at SS, while the slice's finish step ran. After the tree, the
mean register clock arrival at the top is 681.2 ps at SS, against 459.0 ps on the trial top, and
hold repair found 3,286 endpoints and ended at -56.4 ps at FF on ``u_status_sync`` scan enables,
with 4 hold buffers left in place, where the trial top's repair had inserted 6,544 (run 19). Its
global route was still in maze routing, with no congestion report, after 33 minutes (the trial top's
took under 3), and it was stopped by hand. A scratch global route of the same database with ten
congestion iterations and congestion allowed left 1,322 overflows (661 on M6, 356 on M2, 254 on M4).
Nearly all lie at x = 225 to 300 um and y below 25 um, the mouth of the centre channel on the south
edge, where the south ports enter between the slices above a 4.3 um margin. Why the trial top routed
there and this one did not was not found. The top therefore has no routed
database, GDS or sign-off run on the frozen RTL, and flat timing, the clock report and the top's
scan-shift simulation have not run on final inputs.

Slice sign-off
--------------

``make signoff-slice`` ran the full ``signoff run`` on the slice of run 18 in both modes in 16
minutes. Lines from its report:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 783 s
   PASS  lvs          7 of 7 items passed, 267 s
   PASS  gatesim      24 of 24 items passed, 741 s
   PASS  ir           2 of 2 items passed, 972 s   (0.62243 % at most 1, 4.36 mV at u_release_table.u_sram)
   FAIL  slack        29 of 36 items passed
         fail setup/func/SS: -0.078941 ns, u_release_queue.lane_index[55]$_DFF_P_/QN to
              u_release_queue.u_release_fifo.g_column[5].column_storage[16]$_DFFE_PP_/D; 424 of 10976 endpoints miss
         fail hold/func/FF: -0.022848 ns, scan_in[0] to u_release_queue.inflight[114]$_SDFFE_PP0P_/SI
   FAIL  electrical   1 of 13 items passed   (74 slew pins over 0.32 ns at SS, worst 0.5246 ns; one pin at 27.4 fF)
   FAIL  clocks       6 of 10 items passed   (clock slew 66.855 ps against 60 at TT; port skew 0.06227 ns against 0.0588)
   SIGNOFF FAIL rop_slice (not signed off): 24 passed; failed: slack, clocks, electrical; open: record

The power and IR figures rest on the abstract SRAM models and are estimates. Every miss stands in
``signoff/pending`` with its figure. The slice of record r06, on the RTL before the two timing
changes, had passed every check but setup (-15.2 ps); this one trades that for the frozen RTL, a
worse route and the misses above.
