Mirror replay in the slice's tree stage, DRT-1231 answered per cell, clean run with the ECO
=========================================================================================

Every timing, power and IR figure rests on the abstract SRAM models and is an estimate.

One cell's orientation
----------------------

Run 38's slice (record r15) differed from run 35's in one cell after the tree stage: the mirroring
step in a session of its own flipped 13,267 cells from run 35's placed database, and run 35's
in-session step had flipped 13,268; only ``hold8212`` stayed as placed. From there the runs parted:
the flow's own setup slack at ``5_route`` was -108 ps in run 38 against -28 ps in run 35, and at
``6_final`` -78.9 against -52.5 ps. Run 38's last ECO round then met DRT-1231 and ended with 519
routing violations.

``flow/rop_slice_mirror.txt`` now holds run 35's 13,268 flips, each with the cell's master, place and
orientations before and after. ``scripts/mirror_list.tcl`` wrote it from run 38's ``4_1_cts.odb`` (the
database before mirroring) and the ``4_cts.odb`` of the clean run of commit 3e8f433 (equal to run
35's); the script stops if any cell differs in more than its orientation, and it did not. The slice's ``4_cts`` stage replays the list in its own session
(``flow/cts_mirror.tcl``) and stops if a cell's master, place or orientation differs (FLW-0140 to
FLW-0143); the top still runs ``optimize_mirroring`` in its own session, which repeats (record r15).
From run 38's ``4_1_cts.odb`` the replaying stage wrote a ``4_cts.odb`` equal byte for byte to run
35's. ``make mirror-list-bad`` moves one listed cell's place by one database unit and passes only if
the stage then stops with FLW-0142; it did.

DRT-1231 in the timing ECO
--------------------------

``flow/eco.tcl`` now captures the router's messages with ``utl::teeStringBegin`` and
``utl::teeStringEnd``, reads the pin that DRT-1231 names, removes the wires of that cell's nets and
routes again (at most three times) before it falls back to removing every wire. On run 38's last
round it read the pin, removed the wires of its five nets, and the router did not stop again; the
round still ended with 519 violations (shorts and end-of-line spacing on M2 to M4 across the slice),
and setup -68/-16.9 ps before the Vt swap. Those violations therefore come from the round's 1,731
changed nets (420 in run 35), not from removing every wire. Run 38 stays unsigned; the replayed
mirroring makes the flow lay out run 35's slice again.

Top parity ECO on the new slice abstract
----------------------------------------

``flow/eco_top.tcl`` opens the signed-off top from its DEF on the ECO slice's abstract, so that the
database's slice masters carry the new obstructions, after checking that the new abstract has the
outline and pin shapes of the signed-off one (FLW-0230 to FLW-0232). It buffers each changed slice
output whose edge comes within 5% of the 320 ps slew limit with a ``BUFx6f`` at the slice pin. A DEF
carries no global connection rules, so the stage gives the top's own again before placing new cells.

Clean run of commit 59cdf27 (run 40)
------------------------------------

The machine was replaced before this run, and every earlier build folder was gone. ``make signoff
THREADS=8`` started from a clean checkout of commit 59cdf27 at 21:53, first beside the CI run and a
second build of the same flow (stopped at the slice's detailed route to give this run the machine),
later beside the ECO stages below. The slice's stages wrote run 35's figures at every stage:

.. code-block:: text

   4_cts    FLW-0143 mirrored 13268 cells from flow/rop_slice_mirror.txt
   5_route  routing violations 0, ss max worst slack -27.8 ps             (run 35: -28)
   6_final  func ss max worst slack -52.5 ps                               (run 35: -52.5)
   7_eco    FLW-0105 0 routing violations
            FLW-0120 Vt pass 1: 10 paths under 5.0 ps, 38 cells to SLVT, setup 3.6 ps, hold 0.6 ps   (run 35: +3.6/+0.6)

The slice's stages took 12,320 s in all beside the other runs (``5_1_grt`` 2,823 s, ``5_route``
1,929 s, ``6_final`` 2,581 s, ``6_eco`` 1,197 s, ``7_eco`` 1,442 s).

The second build (from commit 53e24d8, which differs in documents only, in its own build folder)
wrote the same files through the slice's global route, byte for byte:

.. code-block:: text

   rop_slice/1_synth.v          9bfd017d7a  9bfd017d7a
   rop_slice/1_scan.odb         86953a3163  86953a3163
   rop_slice/2_floorplan.odb    4762b4c3db  4762b4c3db
   rop_slice/3_place.odb        8415a28b1c  8415a28b1c
   rop_slice/4_1_cts.odb        f17c3020fe  f17c3020fe
   rop_slice/4_cts.odb          3ae4295030  3ae4295030
   rop_slice/5_1_grt.odb        4cd960ead9  4cd960ead9

A serial ``make signoff`` of the frozen design, the ECO and the hand-off takes longer than a working
session: at this run's pace, the frozen layouts alone took about five hours. Since commit d04d389
``make signoff`` runs each step in a make of its own as soon as the steps that it needs have passed,
at most three side by side (slice ECO beside the top's layout, sign-off beside layout). A fake step
runner showed the order, the dependants of a failed layout left not run, and the exit status.

The top's stages (run 41) ended their last ECO round with run 37's figures, and took 5,922 s:

.. code-block:: text

   7_eco    routing violations after repair 0
            func ss max worst slack 31.5 ps     func ff min worst slack 8.4 ps     (run 37: +31.5/+8.4)

Its sign-off steps started at 02:55, five hours after the start, one after the other in the order of
commit 59cdf27. The first, ``signoff run signoff/rop_slice.toml`` on run 40, passed with run 35's
figures (the clean clone has no lock beside it, so ``lock`` had nothing to compare there):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 646 s
   PASS  gatesim      24 of 24 items passed, 1212 s
   PASS  drc          3 of 3 items passed, 1217 s
   PASS  mutants      2 of 2 items passed, 1496 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... die_area_um2=11420 ... setup_slack_ns=0.003554 hold_slack_ns=0.000559 ...
   SIGNOFF PASS rop_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The later steps (top, flat timing, scan shift, layout report, four-state check, then the ECO) had not
finished when this record was written.

Parity ECO on run 40's slice (run 42)
-------------------------------------

A copy of run 40's slice folder took ``make slice-parity-eco`` at commit 53e24d8 (the ECO's sources
are those of 59cdf27) beside run 40's top stages: 308 cells added (297 in the first route, 11 in the
repair round), none moved, removed or resized, and the flow's own figures +3.8 ps setup at SS and
+6.0 ps hold at FF, those of the ECO on run 35 before. ``signoff run signoff/rop_slice_eco.toml
--record`` then passed 28 checks and failed only ``record``, because its pending row no longer
covered a failure; with that row dropped, the run again (1,657 s beside the top's ECO and run 40's
sign-off) gave:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       18 of 18 items passed
   figures: cells_added=308 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=684
            setup_slack_ns=0.003782 hold_slack_ns=0.006186 ir_drop_pct=0.623 port_skew_ns=0.0415 power_mw=42.771
   SIGNOFF PASS rop_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Top parity ECO on run 41's top (run 43)
---------------------------------------

A copy of run 41's top folder took ``make top-parity-eco`` with run 42's views. The new abstract had
the outline and all 837 pin shapes of the signed-off one (FLW-0232). Four ``err_parity`` nets had
edges at or over the 320 ps limit's 95% at a top load and got a buffer at the slice pin; the stage
ended in 1,394 s:

.. code-block:: text

   FLW-0237 err_parity[0]: 444.8 ps at _29300_/C      err_parity[3]: 315.5 ps at wire7004/A
            err_parity[4]: 319.7 ps at _29301_/A      err_parity[7]: 478.8 ps at _29302_/C
   cells added 4, removed 0, resized 0, moved 0, nets rerouted 8, routing violations after repair 0
   func ss max worst slack -13.4 ps (in the stage's session)   func ff min worst slack 9.9 ps

The setup figure is the stage's own, read in one session with both corners loaded on the DEF-read
database; the ECO's sign-off reads each corner alone. ``signoff run signoff/rop_top_eco.toml
--record`` started at 03:22 and had not finished when this record was written, so the top ECO has
no verdict here.
