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

Top on the ECO slice's views
----------------------------

The top was built again from the slice views of the ECO stage (run 23). Its first clock tree
stopped with DPL-0036 on one hold buffer at the south ports, beyond the legalizer's default reach,
which is now given in um. The placement itself came out worse than run 21's, although only the
views had changed:

.. code-block:: text

   3_place   worst slack max -153.54, tns max -324.26
   4_cts     stalls_count[23]$_SDFF_PP0_/D  -137.94 (VIOLATED)
             stalls_count[3]/QN -> OR5 -> OR5 -> 8 wire buffers -> OR5 -> 6 wire buffers -> OR3 -> ...

The 32 bits of ``stalls_count`` lay in five places: the south ends of the west strip
(x = 8 um) and the east strip (x = 490 um), the feet of the centre and east channels, and the
spine. Pulled toward the south pins and kept out of the margin strips, the placer had spread the
counter over the die's south corners. A fence (an ``odb`` region with a group of the 348
register-block, counter and synchronizer flops) in the middle of the spine was tried in a scratch
run, inclusive and then exclusive in the spine's south half. Global placement diverged both times
(GPL-0305 and GPL-0307), with the region's overflow held at 1.48 and 1.12, so the fence was not
kept.

Setup repair at global route then stopped with an error in its first incremental reroute:

.. code-block:: text

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -264.024 | -126441.0 | -7975.9 | 111 | stalls_count\[23\]$_SDFF_PP0_/D
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (849, 26) usage=65535 limit=3300

The top now skips setup repair at global route (``rop_top_GRT_SETUP_REPAIR``) and leaves its setup
misses to the ECO stage, which repairs on extracted wires (run 24).

Routed top and its sign-off
---------------------------

Run 24 took the top of run 23 through global route (hold repair only), detailed route with no
violations in 18 minutes at 14 threads, the finish stage (fill and a GDS with the slice GDS merged)
and the ECO stage, which rerouted 268 nets with no violations:

.. csv-table::
   :header: Top stage,Setup at SS (ps),Setup TNS (ps),Hold at FF (ps)

   "global route, hold repair",-263.8,,+20.1
   "detailed route, extracted",-172.7,"-4,241",-60.2
   "timing ECO, extracted",-226.0,"-1,813",+6.9

The ECO mended the hold misses and the scan enable's paths into the ``hclk`` snapshot registers,
but the stalls counter's paths got 53 ps worse when their repaired nets were routed again.
``make signoff-top`` ran the full ``signoff run`` on the ECO layout in both modes in 54 minutes,
most of it in DRC. Lines from its report:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3228 s   (260 of the die's 1,300 windows)
   PASS  mutants      2 of 2 items passed, 1769 s
   PASS  lvs          7 of 7 items passed, 1085 s
   PASS  routing      5 of 5 items passed, 449 s
   PASS  electrical   13 of 13 items passed, 226 s
   PASS  power        4 of 4 items passed, 630 s
   FAIL  slack        29 of 30 items passed, 228 s
         fail setup/func/SS: -0.22604 ns (at least 0), stall$_SDFF_PN0_/QN to stalls_count[23]$_SDFF_PP0_/D; 45 of 7661 endpoints miss
   FAIL  clocks       11 of 16 items passed, 624 s
         fail port_skew/func/SS/clk: 0.17254 ns (at most 0.0588), u_status_sync.held_fragments_q[9]$_DFFE_PP_/CLK at 0.7566, mean 0.584
         fail slew/func/TT: 258.03 ps (at most 60), stalls_snapshot[14]$_SDFFE_PN0P_/CLK; 95 of 2287 pins over
   FAIL  ir           0 of 2 items passed, 875 s
         fail drop/VSS: 10.421 % (at most 2), 72.9 mV at wire6719 (193.212, 111.78)
         fail drop/VDD: 4.9823 % (at most 2), 34.9 mV at g_slice[3].u_slice (426.66, 57.78)
   FAIL  gatesim      0 of 24 items passed, 262 s
         fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: rop_release_fifo.sv:83: Assertion failed in
              rop_tb.dut.u_g_slice[2].u_slice.u_release_queue.u_release_fifo.fifo_bounded
   FAIL  structure    4 of 6 items passed   (26 constant outputs and 91 unread inputs not listed)
   FAIL  crossings    1 of 2 items passed   (122 crossings with no [[crossing]] entry)
   FAIL  levels       0 of 1 items passed   (build/signoff/rop_slice/report.json says FAIL)
   SIGNOFF FAIL rop_top (not signed off): 22 passed; failed: gatesim, structure, crossings, ir, slack, clocks, levels, record

DRC passed on the windows that it drew. Its note counts 128,069 markers in 18 rules that stock
blocks break too, which it does not judge. Most of them are via-width rules (``V7.M8.AUX.2``,
``V4.M5.AUX.2``, ``V6.M7.AUX.2``), which the top grid's stacked vias would explain; where they lie
was not read. Power is 351.8 mW at TT on the
workload, an estimate.

The top's configuration had no ``[[allow]]`` or ``[[crossing]]`` entries, since no earlier run had
reached these checks at the top. They now list the constant and unread ports that the interface
specification names (``ahb_hreadyout``, ``ahb_hresp``, the wake lanes' slice bits, the undecoded
address and size bits, the reserved fragment bits and the unwritable data bits) and the five
crossing schemes of the register block. ``signoff run --only structure`` and ``--only crossings``
on the same layout then passed (7 of 7 and 2 of 2 items).

Every gate-level test, on the synthesized and on the final netlist, stops at 1 ns. The top's reset synchronizer and its registered core reset are
plain scan flops, which the simulation starts at random values, so for the first cycles the slices
can see their reset released while their own state is random, and the release FIFO's
``fifo_bounded`` assertion (``disable iff (!rst_n)``) fires. The slice's own gate-level simulation
drives its reset from the bench and passes. The cure is a reset-seen qualifier on the slice
assertions, an RTL change after freeze that was not made in this run.

The IR figures rest on the abstract SRAM models and are estimates. Read from sign-off's voltage
tables, 307 instances drop more than 14 mV on VSS, nearly all of them cells in the spine between
x = 100 and 350 um (worst 72.9 mV), while only eight do on VDD. The slices' own supply pins drop 22
to 35 mV on both nets, the south row more than the north row. That points at spine VSS rails that
reach the mesh through too few connections and at a mesh that is short for the slices' current.
Neither was checked, and the grid was not changed in this run.

Flat timing and scan shift
--------------------------

``make flat`` read both levels' final netlists and each slice copy's SPEF by ``-path`` (311,135
leaf cells, every level annotated). Its first run lost the func session at FF to two sessions
writing the same run-time Liberty copy; the copy now carries the session's process number, and that
session was run again alone.

.. csv-table::
   :header: Session,Setup (ps),Setup endpoints,Hold (ps),Hold endpoints

   func at SS,-226.0,"3,255",-28.6,69
   func at FF,,,-31.2,"1,571"
   shift at SS,"+5,279.0",0,-28.6,59
   shift at FF,,,-31.2,"1,561"

Flat setup shows the top's counter and the slices' own misses (402 in each copy). The clock report
gives the late register clock arrival at SS by level:

.. code-block:: text

   clk    top                       2168     519.4     802.1     620.8     282.6
   clk    g_slice[0].u_slice        3389     519.5     618.7     556.8      99.2
   clk    g_slice[6].u_slice        3389     492.2     591.4     529.8      99.2
   clk    all                      29280     492.2     802.1     569.2     309.9
   hclk   top                        119     287.4     459.1     359.0     171.7

``make scanshift-top`` traced and shifted all 35 chains of the final top, the slices' 32 chains
among them, and passed in 608 s. ``make layout-report-top`` passed (channels 11.124 um).
