Top register block, rails beside the slices and the slice's supply pins
=======================================================================

Run 25 built the top again from the slice of run 22, with three changes to the flow and one to the
bench. It is the first top whose setup, IR drop and gate-level simulations pass at sign-off.

Register block in the spine
---------------------------

In run 24 the 32 bits of ``stalls_count``, with their held and snapshot copies, lay at the south ends
of the west and east strips and at the feet of the channels (x = 5, 130, 255, 365 and 490 um, y =
10 to 20 um). The bus pins at the south edge drew the read path and everything behind it south,
and the only rows there are in the edge strips and the channels' mouths. A fence had made global
placement diverge (record r09).

``flow/global_place.tcl`` now seeds the register block's 346 flops (the AHB registers, the
synchronizer, the counters, their snapshots and the status events) in every third row of a band
24 um tall at the centre channel's mouth in the spine, and holds them there through global
placement. The logic between them follows. After placement all of ``stalls_count`` lies between
x = 238 and 266 um.

.. code-block:: text

   [INFO FLW-0055] seeded 346 register block flops in 29 rows at the centre channel
   [INFO GPL-1001] Global placement finished at iteration 368

.. csv-table::
   :header: Top stage,Run 23/24 (ps),Run 25 (ps)

   "placement repair, setup at SS",-45.1,+27.8
   "clock tree and repair, setup / hold",-137.9 / +17.1,-7.6 / +25.0
   "global route, setup / hold after repair",-263.8 / +20.1,-31.6 / +20.1
   "finish, extracted, setup / hold",-172.7 / -60.2,+9.3 / -2.5
   "timing ECO, setup / hold before the reroute",,+2.6 / +10.4
   "sign-off, setup at SS / hold at FF",-226.0 / +4.8,+1.0 / -2.6

Global route had no overflow. Detailed route took 36 minutes at 6 threads with 0 violations, and
the ECO routed 76 changed nets again with 0 violations.

Rails beside the slices
-----------------------

Run 24's VSS drop of 72.9 mV lay on one rail, y = 111.78 um, from x = 182 to 200 um, that is the
VSS rail of the first row north of slice 1, with its worst point over the slice's middle. The top's
M5 straps over the spine ran from y = 112.297 um, because the slice grid's halo of 0.54 um ended
exactly on that rail, so the rail had no via along the slice's 107 um width:

.. code-block:: text

   halo 0.54 um: VSS vias on the halo-edge rails over slice 1: 0, VDD: 120, M5 straps 112.297 to 140.423 um
   halo 0.27 um: VSS vias: 120, VDD: 120, M5 straps 111.757 to 140.963 um

The halo is now one row (``flow/top_pdn.tcl``).

The slice's supply pins
-----------------------

The VDD worst, 34.9 mV, was at the middle of each slice of the south row. The power grid's SPICE
deck (``write_pg_spice`` in a scratch session on the final database) showed how the drop analysis
joins a block: one node per pin shape, at its middle, with 1 mOhm to the instance.

.. code-block:: text

   R162543 ITermNode_M1_72852_57780 Node_M5_24252_57780 R=1.000000e-03
   R162544 ITermNode_M1_72852_57780 Node_M5_29652_57780 R=1.000000e-03

So each slice's current, about 60 mA, entered at y = 57.78 um on its 19 straps and reached the
top's grid through one row of M5 to M6 crossings. The slice draws it along the whole strap. The
abstract now gives each M5 supply strap in 19 pieces that overlap by 0.6 um
(``flow/abstract.tcl``). The top's grid has the same 361 vias to each slice net as before, with
none doubled.

The sign-off IR drop of run 25 is 0.64% (4.47 mV, against 2.0%), from 10.42% in run 24. The figure
rests on the abstract SRAM models and is an estimate, as is the power of 351.6 mW.

Gate-level simulation
---------------------

Every gate-level run had stopped at 1 ns on a slice assertion, because the top's reset synchronizer
starts random and the slices could see their reset released before it had acted. The bench now
turns assertions off at time 0 and on again just before it releases ``rst_n``, by which time the
core reset has reached every slice. A qualifier inside the RTL was tried first: synthesis then
mapped 311 fewer cells, so it would have changed the frozen netlist, and under ``ifndef
SYNTHESIS`` the design check rejected it as code that one tool reads and another doesn't. The RTL
is unchanged.

The scan enable's paths into the ``hclk`` chain's flops had missed their clk-to-hclk bound by
148 ps at SS. They are now bounded by one ``hclk`` cycle, with the reason in the SDC.

Sign-off of run 25
------------------

``make signoff-top`` ran in 51 minutes. Lines from its report:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3032 s
   PASS  lvs          7 of 7 items passed, 1291 s
   PASS  gatesim      24 of 24 items passed, 689 s
   PASS  power        4 of 4 items passed, 764 s
   FAIL  ir           2 of 3 items passed   (only the stale pending row)
   FAIL  slack        28 of 31 items passed
         fail hold/func/FF: -0.002558 ns, g_intake[4].u_dispatch.credits_q[4]$_SDFF_PN0_/QN to
              g_intake[4].u_dispatch.credits_q[2]$_SDFF_PN0_/SI; 9 of 7530 endpoints miss
         fail port_skew/func/SS/clk: 0.085764 ns (at most 0.0588), g_intake[0].u_queue.entry_q[30]$_DFFE_PP_/CLK
              at 0.6757, mean 0.59; 191 of 2168 port registers over
         fail slew/func/TT: 85.968 ps (at most 60), u_reset_control.u_rst_sync.first_stage$_DFF_P_/CLK; 1 of 2287 pins over
   SIGNOFF FAIL rop_top (not signed off): 25 passed; failed: ir, slack; open: clocks, levels, record

The rows for setup, IR and gatesim were then taken out of ``signoff/pending``, and rows for the
hold miss and the new clock figures put in. Port skew is now at the west strip's intake queue
registers, which the tree clocks about 86 ps after the mean. ``make scanshift-top`` passed all 35
chains (779 s) and ``make layout-report`` passed at the top.

Not done: a second ECO round for the 9 hold endpoints and the one slow clock pin, and any change
to the slice, whose misses stand as in record r09.
