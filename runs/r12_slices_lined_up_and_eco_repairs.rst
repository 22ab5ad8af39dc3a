Slices lined up with the top, and the ECO's clock, hold and slew repairs
=======================================================================

Run 29 is the slice with a reworked timing ECO; run 30 is the top built from its views, with the
slices' registers lined up with the top's; run 31 is a trial of the top's ECO on run 30. Every
figure rests on the abstract SRAM models and is an estimate. All stages ran at 8 threads.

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

Top, run 30
-----------

On the final layouts of runs 26 and 28, flat timing had found the slice copies' registers 46 to
102 ps earlier than the top's at SS. The tree builder clocks each slice early by its view's
insertion delay, but the balancing rounds then move the top's registers, and the flat port budgets,
which count from the mean arrival of all of the block's registers, missed hold at the top's edge
registers by up to 41.3 ps. The slice's views now come with the mean clock latency of its
registers (``views/rop_slice_ss.latency``, 221.0 ps for run 29), and ``flow/cts.tcl`` puts BUFx4
delay buffers ahead of each slice's clock pin, one a slice a round, until its registers come
within 10 ps of the top's mean:

.. code-block:: text

   [INFO FLW-0072] balance round 5: mean 622.1 ps, leaves from -22.9 to 58.0 ps about it, 9 upsized, 0 raised, 15 delayed
   [INFO FLW-0075] slice alignment round 1: top mean 623.4 ps, slices from 55.6 to 103.0 ps before it, 8 delayed
   [INFO FLW-0075] slice alignment round 4: top mean 622.3 ps, slices from 2.4 to 32.8 ps before it, 1 delayed
   [INFO FLW-0075] slice alignment round 5: top mean 622.3 ps, slices from 2.4 to 8.2 ps before it, 0 delayed

The tree's hold repair put in 1,685 hold buffers. Global route had no overflow, and detailed route
and both ECO rounds ended with 0 violations.

.. code-block:: text

   5_route (extracted)   func ss max -46.6 ps (one endpoint, u_staging.u_gate_b.u_icg/ENA), func ff min +9.1 ps
   6_eco                 func ss max +10.9 ps, func ff min +10.5 ps   (130 nets driven from a buffer, 322 nets routed again)
   7_eco                 func ss max -15.3 ps (TNS -63.7), func ff min +8.8 ps   (97 nets driven, 157 hold buffers, 524 nets routed again)

The long-net step made for the slice (above) reads each load's edge from the timing graph. At the
top it named 130 nets in the first round and 97 in the second. With the design's slew limit
lowered to 310 ps for a trial check on the top's ``6_final``, the timer's own slew check names 125
nets, against one at the Liberty limits alone. The first of them are nets into slice pins
(``rls_index``), and the slice's views carry no slew limit on their pins, so the slew at the
slices' inputs is bounded neither by the flow nor by sign-off. That is a weakness of the views, and
the step should act on the nets that the timer's slew check names; neither change is made yet.

``make signoff-top`` on run 30 (30 minutes, beside other runs):

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 1 pins over; worst wire13964/Y 0.4242 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.019109 ns, frag_data[136] to a_match[27]$_SDFF_PN0_/D; 9 of 7655 endpoints miss,
                      by 0.09471 ns in all
   FAIL  clocks       fail port_skew/func/SS/clk: 0.065509 ns (at most 0.0588), u_staging.b_valid_q[3]$_SDFFE_PP0N_/CLK at 0.6607,
                      mean 0.5952; 56 of 2168 port registers over   (TT 0.07103, FF 0.078001)
   PASS  ir, power 351.76 mW, drc, lvs, gatesim 24/24, equiv, routing, mutants, crossings
   figures: setup_slack_ns=-0.019109 hold_slack_ns=0.008768 cell_area_um2=3113.2 power_mw=351.76
   SIGNOFF FAIL rop_top (not signed off): 25 passed; failed: slack, clocks, electrical; open: levels, record

Against run 28, the top's hold and IR still pass, and setup, port skew and one slew pin now fail.
The port registers that miss the window sit behind the staging clock gate, whose branch the
balancing rounds left late (leaves up to 58.0 ps after the mean after five rounds, where run 27's
rounds had ended within 68 ps in all). ``make scanshift-top`` passed its 35 chains (394 s), ``make
xcheck`` passed (19 s), and ``make layout-report`` passed at the top (0.6% SLVT by count, channels
11.124 um).

``make flat`` on runs 29 and 30 (313 s for the four sessions and the clock report):

.. code-block:: text

   clk    top                       2168     603.0     709.7     633.7     106.7
   clk    g_slice[0..7] means from 635.2 to 657.2 ps at SS (runs 26 and 28: 509.5 to 565.7)
   clk    all                      29280     599.0     709.7     647.5     110.7
   Flat timing func ss: setup -34.3 ps (738 endpoints, TNS -3161.4), hold +16.9 ps
   Flat timing shift ss, func ff, shift ff: PASS

Hold now passes in all four sessions (it was -41.3 ps at SS and -18.7 ps at FF). Setup fails at
SS in the functional mode, from the ``frag_data`` inputs into the ``a_match`` registers: the top
alone misses these paths by up to 19.1 ps at sign-off, and the flat port budgets count from a mean
13.8 ps later than the top's. Endpoints past the worst 20 were not read.

Run 31, a trial: the long-net step at the slice alone
------------------------------------------------------

To see whether the long-net step's buffers had cost the top its setup, the top's two ECO rounds
were run again from run 30's ``6_final`` with the step limited to the slice (``flow/eco.tcl`` in a
trial copy, not kept; the slice, its views and the top's stages up to ``6_final`` were left as they
were).

.. code-block:: text

   6_eco                 func ss max +12.1 ps, func ff min +8.5 ps   (no net driven)
   7_eco                 func ss max -13.1 ps (TNS -67.8), func ff min +11.4 ps   (3 clock buffers upsized, 403 nets routed again)
   make flat             func ss setup -96.5 ps (869 endpoints), hold passes in all four sessions

``make signoff-top`` on run 31 (24 minutes): setup -15.6 ps at SS on 13 endpoints (``frag_data[136]``
into ``a_match[27]``), hold +11.4 ps at FF, port skew 0.0666 ns at SS, two slew pins at 0.429 ns
(``load_slew13835/A``, ``wire13836/Y``), 25 checks pass (IR, DRC, LVS and gate-level simulation
among them).

The top's own setup came out much as in run 30, so the step's buffers were not what cost it: the
second round again measured some 25 ps worse than the first. Flat setup was worse: its worst path
runs from the top's ``scan_in[17]`` port through a BUFx3 input buffer and 405.7 ps of wire (57 fF)
into slice 4's ``scan_in[1]`` pin, a net that run 30's step had driven from a BUFx12. Nothing limits
the slew at the slices' pins, since their views carry no limit there. The trial's flow change was
not kept.

Run time of ``make signoff``
----------------------------

No single run of ``make signoff`` from a clean checkout has finished. The stage times of runs 29
and 30 add up to the following at 8 threads, measured with other runs beside them:

.. code-block:: text

   slice to 6_final (fresh clone of 5c8cc13)          4,169 s
   slice ECO, two rounds                              1,156 s
   slice views (LEF, SS, FF, TT)                        178 s
   top, synthesis to 6_final                          1,556 s
   top ECO, two rounds                                1,320 s
   layouts in all                                     8,379 s   (2 h 20 min)
   signoff-slice 581 s, scanshift-slice 127 s, signoff-top about 1,800 s, flat 313 s,
   scanshift-top 394 s, layout-report and xcheck 20 s            (about 3,239 s)
   in all                                             about 11,600 s (3 h 14 min)

Not done
--------

- The slice's setup miss (-9.8 ps on 87 endpoints): the second ECO round's repairs measured 21 ps
  worse once routed than on their estimated wires.
- The top's setup, port skew and one slew pin; the top's second ECO round, which measured some
  25 ps worse than its first in runs 30 and 31; the long-net step's choice of nets; a slew limit on
  the slice views' input pins.
- An uninterrupted ``make signoff`` from a clean checkout.
