Repeatable tree stage, model cases in the bench, utilization reading
===================================================================

Every timing figure rests on the abstract SRAM models and is an estimate.

Mirroring in the tree stage
---------------------------

The top's tree stage (``flow/cts.tcl``) ended with ``detailed_placement`` and ``optimize_mirroring``.
Three runs of the stage from one placed database at 8 threads mirrored 9,730, 9,731 and 9,732
cells, and everything after it differed. The tool collects its candidates by walking a hash table
keyed by the nets' addresses, sorts them by the nets' half-perimeter, and mirrors greedily in that
order, so ties are visited in an order that follows the heap. In the tree stage's own session, the
threaded repair before the step left the heap differently from run to run.

A session that has only read the database allocates the nets in the same way each time. On the
signed-off databases, three such sessions of ``optimize_mirroring`` at 1 thread, three with address
randomization off and two at 8 threads all gave the same orientations at both levels. The stage is
therefore split in two: ``4_1_cts`` (tree, repair, legalization) and ``4_cts``
(``flow/cts_mirror.tcl``: the top's mirroring, and at both levels the placement check and the stage's
reports, in a session of its own). Running the step at one
thread inside the tree stage's session would not have helped, since the order is fixed by the time
the step starts.

.. code-block:: text

   top   4_1_cts from run 37's 3_place   21f357dd...   mirrored 9731 in a session of its own, three runs: b8217ac0... each
   slice 4_1_cts from run 35's 3_place   f17c3020...   mirrored 13267 in a session of its own, three runs: 534bf3e7... each

Run 38 (``make layouts`` from a clean checkout of commit 39d0087, both levels split) repeated
run 35's slice through ``3_place`` and then, from the other mirroring, laid out a different slice.
Its first ECO round ended as usual, but the last round's detailed route stopped on a pin without an
access point, ripped up every wire as ``flow/eco.tcl`` then does, and ended with 519 violations,
setup -5.3 ps and hold -16.0 ps after the Vt swap (flow reports). Run 35 ended that round with none
and +3.6/+0.6 ps.

.. code-block:: text

   [ERROR DRT-1231] Pin u_wait_queue.g_entry\[5\].depend_count\[1\]$_DFFE_PP_/SE does not have access point
   [WARNING FLW-0104] detailed route stopped (DRT-1231), routing every net again
   [INFO FLW-0105] 519 routing violations
   [INFO FLW-0120] Vt pass 4: 1 paths under 5.0 ps, 0 cells to SLVT, setup -5.3 ps, hold -16.0 ps

Commit eeaaff1 then let the slice mirror inside the tree stage's session again, which rerun from
run 35's placement wrote run 35's ``4_cts.odb`` byte for byte. The clean ``make signoff`` of that
commit, started beside other runs, mirrored 13,267 cells inside the session all the same and wrote
the split flow's ``4_cts.odb`` (534bf3e7...). The slice's in-session order thus depends on the session
too, and since commit 6cfd629 both levels mirror in a session of their own again. That clean run's slice was
run 38's again: its ``4_cts``, ``5_1_grt`` and ``5_route`` databases equal run 38's byte for byte. The
out-of-memory killer then stopped it in the slice's ``6_final`` stage, with four other runs on the
machine, and it was not started again.

The top was run again from run 37's placement on run 35's slice views with the split (run 39). Its
``4_cts.odb`` equals the three sessions' above, and it ended its last ECO round with 0 violations,
setup +31.51 ps and hold +8.36 ps, run 37's figures. Its sign-off passed every check that reported
(slack, gatesim, routing, ir, lvs and 15 more) before the out-of-memory killer stopped it, with four
other runs on the machine, so it has no verdict.

An attempt to answer DRT-1231 by ripping up only the stuck cell's nets (commit 7a83671) read the
pin's name from the stage's own log, which did not yet hold the router's line when the error was
caught; the stage fell back to ripping up every wire, and the change was taken back. So the flow of
commit 6cfd629 repeats, but its slice is not closed: ``make signoff`` no longer rebuilds run 35's
slice, which stays the signed-off one.

Model cases replayed at the block ports
---------------------------------------

The bench's ``cases`` run replays the six files of ``tests/cases`` (it runs after ``protocol`` in one
simulation, since the sign-off takes at most 12 runs). Its first run failed on one case:

.. code-block:: text

   ERROR bench cycle 2269: case r1_release_at_decision.txt line 7: wake of ID 0x010 expected in cycle 13, came in cycle 15

The pipeline model let the R3 clears of a cycle reach the I5 decision of that cycle and so granted
0x010 at its decision. The slice takes those clears into the fragment's wait-queue entry only, and
the specification keeps release to wake at 6 cycles. A trial slice with the model's rule woke
fragments 5 cycles after their release, and the bench's reference model flagged that in 9 of its 12
runs (``wake ... 5 cycles after the release that unblocked it, below 6``). The cause was the model.
It now takes the decision cycle's clears into the entry, and into the decision only with
``DECISION_SEES_RELEASE``, which is off. ``make model`` passes with it (pipeline 913,509 states, three
samples 786,861), and every variant that must fail still fails. The variants are now searched on one
thread: at four threads the variant without the release update of the decision stopped once on the
invariant that every blocking sample is held and once on the drain check. Under the slice's rule
the case wakes 0x010 in cycle 15, after the older 0x008, and line 7 now expects that; all six cases
pass. ``make case-check-negative`` sees the replay fail on a case with a wrong wake cycle and the
index check fail on a missing case.

Utilization
-----------

``make layout-report`` now reads the scan netlist beside the routed slice. On the slice of the
clean run of commit 3e8f433 (equal to run 35) it gave:

.. code-block:: text

   standard + macros / core, routed     58.2%                        <= 65.0%           ok
   scan netlist cells (count, um2)      30781, 4099.5
   standard + macros / core, floorplan  51.9%                        52.0% +/- 1.0      ok
   layout_report rop_slice: PASS

It failed, as it should, on a missing scan netlist, on the top's netlist given as the slice's, on a
routed database given as the scan netlist (58.4% at the floorplan) and on a 55% routed bound.

Sign-off with the locked outline goals
--------------------------------------

``signoff run signoff/rop_slice.toml`` on run 35's layout, in the project's own checkout at commit
d3291a2 (so with the lock compared, the outline goal and the bench's ``protocol,cases`` run), took
2,624 s beside other runs:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 1095 s
   PASS  gatesim      24 of 24 items passed, 2124 s
   PASS  mutants      2 of 2 items passed, 2541 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... die_area_um2=11420 ... setup_slack_ns=0.003554 hold_slack_ns=0.000559 ...
   SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
