``make signoff`` from a clean checkout of commit 3e8f433
=======================================================

Every figure rests on the abstract SRAM models and is an estimate.

What ran
--------

``make signoff THREADS=8`` ran uninterrupted on a fresh clone of commit 3e8f433 (the flow of commit
6edfe7b, which made runs 35 and 37) in an empty build folder of its own, from 08:50 to 11:51 UTC on
2026-12-24: 10,827 s in all. The CI run of the same commit (1,266 s) ran beside it for the first 21
minutes; nothing else ran. Its stage times add up to 8,309 s for the layouts (slice 5,641 s to
``7_eco`` and its views at three corners, top 2,668 s); the sign-off runs at both levels, flat
timing, the shift simulations, the layout report and the four-state check took the rest. The
largest stage was the slice's detailed route at 9.3 GB. The report lines are in
``runs/clean_make_signoff_3e8f433.txt``.

.. code-block:: text

   SIGNOFF PASS rop_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS rop_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   flat-timing PASS
   scanshift: rop_slice PASS in 91 s
   scanshift: rop_top PASS in 334 s
   layout_report rop_slice: FAIL (1)
   xcheck: PASS
   signoff FAIL: layout-report

Both levels are signed off from the clean checkout, and the record check passed at both (18 and 19
items compared with ``runs/signoff.csv``). The lock check reads "not applicable" there, because the
specification's lock is not reachable from that clone's folder; in the project's own checkout it runs
and passes (run 37's second top sign-off). ``make signoff`` exits with status 2 on the one step that
fails, the project's own utilization bar for the slice (58.2% against 52% +/- 5), which stays open.

What it reproduced
------------------

- Slice: ``6_final.odb``, ``6_eco.odb`` and ``7_eco.odb`` equal those of run 35 byte for byte, and so
  do the LEF and the SS and FF timing views with their latency files. The ``7_eco.gds`` differs only
  in the date fields of its library and structure records (182 records); with those left out, both
  streams hash alike.
- Top: ``3_place.odb`` equals run 36's. From the tree stage on the databases differ: the detailed
  placement inside ``flow/cts.tcl`` reported ``DPL-0020 Mirrored 9731 instances`` against 9732 in
  run 36, with the same inputs and thread count. Every slack that the later stages print is equal
  (global route -51.53/+20.01 ps, first ECO round, last ECO round +31.51/+8.36 ps, 0 cells to SLVT).
- Sign-off: all 92 figures of the slice's ``report.json`` and all 100 of the top's equal those of
  runs 35 and 37, save the RTL simulation time: setup +0.003554 and +0.031507 ns, hold +0.000559
  and +0.00836 ns, port skew 0.0416 and 0.0580 ns, IR 0.62% and 0.59%, power 42.668 and 350.63 mW.
- Flat timing: setup +3.6 ps at SS, hold +0.6 ps at FF, as in runs 35 and 37.

Against the clean run of commit fb26d75 (13,489 s beside other runs that loaded the machine to 47),
this one took 10,827 s. The flow of commit 3e8f433 thus rebuilds every signed-off result from a
clean checkout, and run 37's last ECO round, which ran outside make, is now reproduced inside it.

Views checked against the corrected note on timing views
--------------------------------------------------------

Each slice timing view is written in an OpenROAD session that loads only its own corner
(``CORNERS=ss``, ``ff`` or ``tt`` for each ``4_abstract_*`` stage, ``flow/flow.mk``). In the views
of run 35, the clock-to-output arcs of its 15 ``rising_edge`` timing groups span 331 to 693 ps
at SS, 243 to 482 ps at TT and 193 to 362 ps at FF, so the fast view does not carry the slow
corner's delays.

Open after this run
-------------------

- The slice's utilization, 58.2% against the planned 52% +/- 5 (``signoff/pending``). Standard cells
  and macros need a core of at least 10,733 um2 (+2.1%, about 103.6 um square) to come under 57%;
  that changes the slice outline and with it the top's floorplan, so every layout stage reruns.
- The top's port skew at FF has 0.8 ps to spare (0.0580 against 0.0588 ns).
- The top's tree stage does not repeat exactly (below); it moved no figure here.

The top's tree stage run again
------------------------------

The tree stage of the top ran twice more in a scratch folder, from the clean run's ``3_place.odb``
and views, with make's command line and environment at 8 threads, one after the other. Their logs
equal each other and the clean run's line for line up to the ``optimize_mirroring`` that follows the
stage's last detailed placement (``flow/cts.tcl``), which reported 9,730 and 9,732 mirrored cells
(HPWL after 223,290.9 and 223,292.4 um); the clean run's reported 9,731. The second rerun's
``4_cts.odb`` equals run 36's byte for byte. So the mirroring step varies from run to run at a fixed
thread count, and everything before it repeats. The cause inside the step was not looked into, and
the step was left as it is: none of the later stages' slacks or sign-off's figures moved in the
clean run.
