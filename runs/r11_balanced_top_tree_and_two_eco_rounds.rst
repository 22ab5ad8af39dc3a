Balanced top tree, paired slices and two ECO rounds
===================================================

Run 26 is the slice rebuilt at one fixed thread count (8) with a second round of the timing ECO.
Run 27 is the top built from the views of run 26, with two changes to its clock tree and the same
two ECO rounds. Every figure rests on the abstract SRAM models and is an estimate.

Slice, run 26
-------------

Runs 18 and 22 had been built at mixed thread counts. A build of commit c10c938 from a fresh clone,
in a build folder of its own at a fixed 8 threads, reached the slice's ECO with setup -16.9 ps at
SS on 167 endpoints and hold -17.8 ps at FF. Its synthesis, scan netlist and placement equal those
of the cached build bit for bit; the clock tree onward differ. The global placement script of the
later commit a28d38e changes only the top, so these stages are what the current flow builds. They
are taken as the slice's stages up to the first ECO round, which is now named ``6_eco``.

The ECO had estimated +10.0 ps after its repairs and measured -16.9 ps once the 199 changed nets
were routed and extracted: the repairs are timed on estimated wires for the nets they touch. The
flow now runs the ECO twice (``flow/flow.mk``), the second round from the first one's extracted
wires. In the slice's second round the slew repair after hold repair stopped on RSZ-0074, a net
whose global route misses one of its pins; ``flow/eco.tcl`` now lets the round go on with the
repairs made before it.

.. code-block:: text

   6_eco (first round)   func ss max -16.9 ps (TNS -1386.6), func ff min -17.8 ps
   7_eco, before repair  worst slack max -16.87, worst slack min -19.11
   [WARNING FLW-0106] slew repair after hold repair stopped: RSZ-0074
   7_eco, after repair   worst slack max -15.21, worst slack min 10.21
   [INFO FLW-0103] routing 571 changed nets again
   [INFO FLW-0105] 0 routing violations
   7_eco (extracted)     func ss max -21.5 ps (TNS -21.5), func ff min +9.3 ps

``make signoff-slice`` on run 26:

.. code-block:: text

   FAIL  slack        fail setup/func/SS: -0.021205 ns, scan_in[0] to u_release_queue.inflight[114]$_SDFFE_PP0P_/SI;
                      1 of 10976 endpoints miss
                      (hold at FF +0.000688 ns: passes; the pending row is removed)
   FAIL  electrical   fail slew/func/SS: 7 pins over; worst load_slew12842/A 0.394 ns (at most 0.32)
                      fail slew/func/TT: 1 pins over; worst _50922_/A2 0.3206 ns (at most 0.32)
                      (capacitance passes; the pending row is removed)
   OPEN  clocks       fail slew/func/TT: 66.422 ps (at most 60), ...g_slot[1].clear_field[0]$_DFF_P_/CLK; 14 of 3374 pins over
   PASS  ir           0.62%, 4.36 mV;  PASS power 42.66 mW;  PASS drc, lvs, gatesim 24/24, mutants
   SIGNOFF FAIL rop_slice (not signed off): 24 passed; failed: slack, electrical; open: clocks, record

``make scanshift-slice`` passed its 4 chains (135 s). ``make layout-report`` measures 58.1% of the
core under standard cells and macros (bar 52% +/- 5, fails) and 4.6% SLVT by count.

Top tree, run 27
----------------

Run 25 missed hold by 2.6 ps between two neighbouring credit counter flops that the tree clocked
104 ps apart, and port skew by 27 ps. The flat clock report of run 25 gave the top's registers a
spread of 150.5 ps at SS, and a session on its routed database read the eight slice clock pins at
213 to 308 ps at SS. Two causes were read in the tree of run 25:

- The tree builder's macro clusters of up to four sinks within 214 um hung slices of two columns
  from one buffer.
- The leaves in the crowded west part of the spine came latest. Some sat behind wire buffers that
  the tree's net repair had put in: one drove 15 leaf buffers at a 142 ps edge, and the ECO could
  not upsize it. On a fresh tree the late leaves were a level deeper than the rest.

Experiments on one placed database (the top placed from the first-round slice views), read at SS
on estimated wires right after the tree:

.. csv-table::
   :header: Tree,Register spread (ps),Register mean (ps),Slice pin spread (ps)

   "stock clusters",164,624,88
   "macro clusters of 2 within 60 um, no net repair, level balancing, buffers every 50 um",185,582,44
   "macro clusters of 2 within 60 um, balancing rounds",68,619,50

``flow/cts.tcl`` now builds the top's tree with macro clusters of two within 60 um, which pairs each
column's north and south slice. It then runs five balancing rounds. In each, a leaf whose
registers come more than 20 ps after the mean is upsized, or else the nearest buffer above it that
can still grow. A leaf whose registers come more than 20 ps early gets a delay buffer ahead of it.
Run 27:

.. code-block:: text

   [INFO FLW-0072] balance round 1: mean 591.7 ps, leaves from -57.0 to 69.8 ps about it, 61 upsized, 0 raised, 80 delayed
   [INFO FLW-0072] balance round 5: mean 614.9 ps, leaves from -25.8 to 55.0 ps about it, 8 upsized, 0 raised, 15 delayed

.. csv-table::
   :header: Top stage,Run 25 (ps),Run 27 (ps)

   "placement repair, setup at SS",+27.8,+16.3
   "clock tree and repair, setup / hold at FF",-6.4 / +13.5,-24.5 / +16.5
   "global route, setup / hold at FF after repair",-31.6 / +20.1,-40.2 / +20.0
   "finish, extracted, setup / hold at FF",+9.3 / -2.5,-11.9 / -9.3
   "first ECO round, extracted",,+2.2 / +5.8
   "second ECO round (run 25: the only one), extracted",,+1.8 / +10.4

Global route had no overflow. Detailed route took 1,412 s at 8 threads with 0 violations. The
two ECO rounds took 1,073 s and 1,015 s and routed 252 and 28 changed nets again, with 0
violations.

Sign-off of run 27
------------------

``make signoff-top`` ran in 47 minutes. Lines from its report:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 208 s
   FAIL  slack        30 of 31 items passed   (only the stale pending row for hold)
         setup at SS +0.002719 ns, hold at FF +0.006669 ns (func), +0.010427 ns (shift)
   FAIL  clocks       14 of 17 items passed
         fail pending/port_skew/*: nothing fails under the pending row rop_top:clocks:port_skew/*: remove the row
         fail slew/func/TT: 153.87 ps (at most 60), u_reset_control.u_rst_sync.first_stage$_DFF_P_/CLK; 1 of 2287 pins over
   PASS  gatesim      24 of 24 items passed, 506 s
   PASS  power        4 of 4 items passed, 592 s     (351.6 mW)
   PASS  ir           2 of 2 items passed, 844 s     (0.76%, 5.32 mV)
   PASS  lvs          7 of 7 items passed, 1033 s
   PASS  drc          3 of 3 items passed, 2782 s
   SIGNOFF FAIL rop_top (not signed off): 26 passed; failed: slack, clocks; open: levels, record

Port skew is 0.0461 ns against 0.0588 ns (run 25: 0.0858 ns) and the clock skew 0.0655 ns. The
rows for hold and port skew are taken out of ``signoff/pending``. ``make scanshift-top`` passed all
35 chains (634 s) and ``make layout-report`` passed at the top (0.7% SLVT by count, channels
11.124 um).

``make flat`` on runs 26 and 27:

.. code-block:: text

   clk    top                       2168     587.3     650.2     611.4      62.9   (run 25: 570.0 to 720.5, 150.5)
   clk    g_slice[0..7] means from 509.5 to 565.7 ps at SS (run 25: 486.0 to 573.3)
   Flat timing func ss: setup -25.8 ps (7 endpoints), hold -42.7 ps (253 endpoints)
   Flat timing func ff: hold -29.5 ps (272 endpoints)
   Flat timing shift ss: hold -42.7 ps (240);  shift ff: hold -19.7 ps (271)

All 7 setup endpoints are ``wake_id`` and ``wake_valid`` outputs. The worst 20 hold endpoints at
each corner are edge registers behind the fragment and release inputs (``u_staging``,
``u_release_edge``) and the reset synchronizer's scan enable. The port budgets count from the flat
mean of both levels, 536.9 ps at SS, where the top's own is 611.4 ps. Endpoints past the worst 20
were not read.

The one clock pin over the slew limit at the top is the core reset synchronizer's first stage,
which sits at the south edge beside ``rst_n`` (y = 3.2 um) and is clocked straight from a level-4
net in the spine (y = 122.9 um), with no leaf buffer between.

Far clock pin, run 28
---------------------

At the top, the ECO now gives each register whose clock pin lies more than 60 um from its clock
net's driver a buffer of its own beside it (``flow/eco.tcl``; the slice is left as it was). Run 28
is run 27 again from its finished layout through both ECO rounds:

.. code-block:: text

   [INFO FLW-0107] buffered the clock pin of u_reset_control.u_rst_sync.first_stage$_DFF_P_, 121.9 um from clkbuf_4_14__f_clk_regs
   [INFO FLW-0108] buffered 1 far register clock pins
   [INFO FLW-0103] routing 256 changed nets again      (first round, 1,470 s)
   [INFO FLW-0108] buffered 0 far register clock pins
   [INFO FLW-0103] routing 24 changed nets again       (second round, 1,235 s)
   7_eco (extracted)     func ss max +5.5 ps, func ff min +10.4 ps

``make signoff-top`` on run 28 ran in 49 minutes:

.. code-block:: text

   PASS  slack        30 of 30 items passed   (setup at SS +0.004585 ns, hold at FF +0.010425 ns)
   FAIL  clocks       16 of 17 items passed
         fail pending/slew/*: nothing fails under the pending row rop_top:clocks:slew/*: remove the row
   PASS  ir           2 of 2 items passed, 980 s      (0.76%, 5.29 mV)
   PASS  lvs          7 of 7 items passed, 1225 s
   PASS  drc          3 of 3 items passed, 2924 s
   SIGNOFF FAIL rop_top (not signed off): 27 passed; failed: clocks; open: levels, record

The clock slew row is taken out of ``signoff/pending``. Every check of the top's own passes; levels
and record stay open on the slice's report. ``make scanshift-top`` passed all 35 chains (725 s).
``make flat`` on runs 26 and 28 gave setup -23.8 ps at SS (7 wake outputs), hold -41.3 ps at SS
(236 endpoints) and -18.7 ps at FF (242), and a register spread at the top of 62.4 ps.

Not done: the slice's one setup endpoint and slew pins, and any change to the slice's clock gates.
