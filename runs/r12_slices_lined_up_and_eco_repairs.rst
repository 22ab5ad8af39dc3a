Slices lined up with the top, and the ECO's clock, hold and slew repairs
=======================================================================

Run 29 is the slice with a reworked timing ECO; run 30 is the top built from its views, with the
slices' registers lined up with the top's. Every figure rests on the abstract SRAM models and is an
estimate. All stages ran at 8 threads.

Fresh clone of commit 5c8cc13
-----------------------------

``make signoff`` started on a fresh clone of commit 5c8cc13 in a build folder of its own. It was
stopped by mistake during the slice's first ECO round, so it gave no run time. Its slice stages up
to ``6_final`` took these times (seconds, from each stage's ``.time`` file):

.. code-block:: text

   1_synth 68.6   1_scan 16.9   2_1_floorplan 17.4   2_2_macros 14.4   2_3_pins 16.6
   2_4_tapcell 15.9   2_5_pdn 29.2   3_1_place_gp 166.0   3_2_place_resized 224.0   3_place 17.8
   4_cts 252.9   5_1_grt 1156.3   5_route 978.4   6_final 1214.7          (sum 4,169 s)

The flow of commit cb700e0 builds the slice's stages up to ``6_final`` from the same scripts (the
clock tree script's change acts on the top alone): its slice ``4_cts.odb`` equals the fresh clone's
bit for bit. Runs 29 and 30 continue from these stages.

Slice, run 29
-------------

Sign-off of run 26 had failed on 7 slew pins, on clock slew at 14 registers, and on setup at one
scan input path. What the layouts showed:

- The 7 slew pins lie on four long nets with weak drivers: an AND5x1 driving four gates 36 um
  east (0.394 ns at SS), two INVx2 driving one gate 68 um west each, and a NOR2x1 driving a buffer
  48 um east. The resizer could not buffer them (RSZ-0075, ``makeBufferedNet failed``), and the same
  pins failed again after the slew repair was allowed to run on placement-estimated wires.
- The 14 slow clock pins are the registers of one write-queue slot of bank 3. Their leaf buffer
  sat 17 to 20 um west of them; it had been upsized to BUFx16f, whose output edge was 7.9 ps, and
  the registers saw 59 to 66 ps at TT through the wire alone.
- The ECO repaired hold in the shift mode first, whose 10 ns period guards no functional setup.
  In the first round of the fresh clone it put a hold buffer on the scan input path into
  ``u_release_queue.lane_index[28]`` (8.3 ps of hold slack against a 10 ps margin).

``flow/eco.tcl`` now:

- moves a leaf clock buffer that is already at its largest size to the centre of its registers
  when they lie more than 5 um from it (one buffer, 19.8 um, in the second round);
- repairs functional hold first, keeping 10 ps of setup, and then shift hold with a 5 ps margin;
- drives each net whose loads still see more than 90% of the slew limit from a BUFx12 beside its
  driver (10 nets in the first round, none in the second);
- runs the slew repair after hold repair again on placement-estimated wires where it stops on
  RSZ-0074;
- removes no buffers in the setup repair. In a trial, the second round stopped with a segmentation
  fault in the resizer's buffer removal (``Resizer::stitchTrees``).

A trial between these changes (hold order and the slew repair's rerun only) gave setup -6.5 ps
at sign-off on three clock gates' test enables, with the 7 slew pins and 14 clock pins unchanged.
Its second round had put a hold buffer on the trunk of the scan enable's tree, which is why the
functional hold repair now keeps the setup margin.

.. code-block:: text

   6_eco (first round)   func ss max -29.3 ps (TNS -2708.0), func ff min -18.7 ps, shift ff min -11.3 ps
   7_eco                 setup repair to +11.4 ps on estimated wires; 38 hold buffers
   [INFO FLW-0110] moved clkbuf_1_1__f_u_scoreboard.g_bank\[3\]...slot_clock 19.8 um to the centre of its registers
   [WARNING FLW-0106] slew repair after hold repair stopped: RSZ-0074; repairing again on wires estimated from the placement
   7_eco (extracted)     func ss max -9.8 ps (TNS -345.0), func ff min +2.6 ps, shift ff min +2.6 ps

``make signoff-slice`` on run 29 (501 s for the checks up to IR):

.. code-block:: text

   FAIL  electrical   fail pending/slew/*: nothing fails under the pending row rop_slice:electrical:slew/*: remove the row
   OPEN  slack        fail setup/func/SS: -0.009844 ns, u_release_queue.lane_index[44]$_DFF_P_/QN to
                      u_release_queue.u_release_fifo.g_column[2].column_storage[12]$_DFFE_PP_/D; 87 of 10976 endpoints miss,
                      by 0.345 ns in all
   FAIL  clocks       fail pending/slew/*: nothing fails under the pending row rop_slice:clocks:slew/*: remove the row
   PASS  ir           0.62% (4.36 mV) on VDD, 0.60% on VSS;  PASS power 42.665 mW;  PASS drc, lvs, gatesim 24/24, mutants
   figures: setup_slack_ns=-0.009844 hold_slack_ns=0.002624 cell_area_um2=4757.9 power_mw=42.665
   SIGNOFF FAIL rop_slice (not signed off): 24 passed; failed: clocks, electrical; open: slack, record

Slew and clock slew pass, and their pending rows are removed. Setup is open at -9.8 ps on 87
endpoints: the second round's repairs, timed on estimated wires for the nets they touch, measured
21 ps worse once routed. ``make scanshift-slice`` passed its 4 chains (127 s). ``make
layout-report`` measures 58.2% of the core under standard cells and macros (bar 52% +/- 5, fails;
standard cells alone fill 52.0% of the core outside the macros) and 4.4% SLVT by count.
