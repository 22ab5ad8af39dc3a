Top margin strips, the timing ECO and the routed top
====================================================

Top margin strips
-----------------

Run 19's global route overflowed at the south mouth of the centre channel (record r08). A count of
the placed cells of run 19 by position showed why:

.. code-block:: text

   south strip (y < 4.32 um), cells per 20 um of x:   x=220: 395  x=240: 431  x=260: 412  x=280: 418
   centre channel (x 240 to 262 um), cells per 10 um of y:   y=0: 861  y=10: 630  y=20: 294

The placer had put about 1,650 cells in the 3.2 um strip under slices 1 and 2, next to the south
pins, and 1,800 more in the channel's foot, so the bus logic's wires ran along a strip with only
M2, M4 and M6 above its few rows.

Placement blockages over the strips and soft ones over the channels were tried first (run 20). The
global placer ignored them, and detailed placement stopped with DPL-0036 on 18 cells left in the
strip that it could not move 50 um to the nearest legal row. The strips' rows are now cut back to
the edge strips and the centre channel's mouth, which the placer does read, and the channels stay
soft blockages so that repair and clock buffers may still go there (``flow/top_macros.tcl``). In
run 21, on views of the slice's finish stage:

.. code-block:: text

   south strip: x=240: 170      centre channel: y=0: 232  y=10: 125  y=20: 100  y=30: 92
   [INFO GRT-0096] Final congestion report:  Total 7163269  448497  6.26%  0 / 0 / 0

.. csv-table::
   :header: Stage,Run 19,Run 21

   "clock tree, setup at SS (ps)",-8.3,+4.0
   "clock tree, hold at FF after repair (ps)",-56.4,-18.4
   "mean register clock arrival at SS (ps)",681.2,589.9
   "global route, overflow","1,322 (scratch run, stopped)",0
   "global route after repair, setup / hold (ps)",not reached,+0.8 / +20.0

Timing ECO
----------

The slice's finish stage (run 18) repairs on the wires of detailed route and then routes every net
again, and the second route leaves misses that nothing repairs: -78.9 ps of setup and 74 slew pins,
the worst an ``INVx1`` driving 40 fF with a 509 ps edge on a release-lane path. The new stage
``7_eco`` (``flow/eco.tcl``) reads the finished stage's extracted wires, upsizes the clock buffers
whose sinks see an edge over 58 ps at SS (60 ps at TT reads about 5% slower at SS here), repairs
slew, setup, shift-mode hold and functional hold, legalizes only the new and resized cells, and
routes again only the 272 nets whose pins changed (run 22):

.. code-block:: text

   [INFO FLW-0102] upsized 10 clock buffers
   [INFO RSZ-0094] Found 861 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   [INFO FLW-0103] routing 272 changed nets again
   [INFO DRT-0199]   Number of violations = 0.

.. csv-table::
   :header: Slice, Run 18 (finish), Run 22 (ECO)

   "setup at SS (ps), TNS (ns)","-78.9, -27.7","-47.4, -10.9"
   "hold at FF (ps), TNS (ns)","+13.2, 0","-25.4, -1.68"
   "shift hold at FF (ps)",-23.6,-25.4
   slew pins over 0.32 ns at SS,74,45
   routing violations,0,0

Hold at FF got worse on bank 1's SRAM write inputs: the upsized clock buffers' nets were routed
again, and the new clock wires moved that branch. Two of the clock nets, ``clknet_2_0_0_clk_regs``
and ``clknet_2_2_0_clk_regs``, keep 210 and 176 ps edges at SS even with a ``BUFx16f`` driver.
Each spans about 50 um with six leaf buffers across the west SRAM banks, so their edges are set by
the wire, not the driver.

A second round on the ECO's output stopped in setup repair with RSZ-0074 (a global route that
reached one pin of two on ``net7733``), and with the error caught it crashed in the next
``repair_design`` (signal 11). The stage therefore keeps one round, and the misses above stand in
``signoff/pending``.

Slice sign-off after the ECO
----------------------------

``make signoff-slice`` ran the full ``signoff run`` on the slice of run 22 in both modes in 17
minutes. Lines from its report:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 751 s
   PASS  lvs          7 of 7 items passed, 257 s
   PASS  gatesim      24 of 24 items passed, 807 s
   PASS  ir           2 of 2 items passed, 973 s
   FAIL  electrical   1 of 15 items passed   (slew/func/SS: 44 pins over; worst _35294_/C 0.4134 ns)
   FAIL  slack        29 of 36 items passed
         fail setup/func/SS: -0.04738 ns, u_release_queue.lane_index[44]$_DFF_P_/QN to
              u_release_queue.u_release_fifo.g_column[5].column_storage[16]$_DFFE_PP_/D; 402 of 10976 endpoints miss
         fail hold/func/FF: -0.025442 ns, u_release_queue.pending[27]$_SDFFE_PN0P_/QN to
              u_release_queue.pending[22]$_SDFFE_PN0P_/SI; 156 of 10976 endpoints miss
   FAIL  clocks       8 of 12 items passed
         fail slew/func/TT: 72.718 ps (at most 60), u_scoreboard.g_bank[3].u_write_queue.g_slot[0].clear_field[2]$_DFF_P_/CLK; 54 of 3374 pins over
   SIGNOFF FAIL rop_slice (not signed off): 24 passed; failed: slack, clocks, electrical; open: record

Port skew now passes at every corner. The clock slew got worse (66.9 to 72.7 ps at TT, 36 to 54
pins): the pins sit behind bank 3's write-queue slot clock gates, whose leaf buffers the ECO had
upsized to ``BUFx16f`` and whose nets it then routed again. The same run also showed that the
pending rows for the clocks and electrical checks named no item (``rop_slice:clocks:slew`` for
items called ``slew/func/TT``), so they now end in ``/*``. Power and IR figures rest on the
abstract SRAM models and are estimates.
