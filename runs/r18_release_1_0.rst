Release 1.0: the release run of commit ec1dd3c
==============================================

Every timing, power and IR figure rests on the abstract SRAM models and is an estimate.

The release run (runs 49 to 52)
-------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` started from a fresh clone of commit ec1dd3c with
an empty build folder of its own at 10:15:40 on 2026-12-25 and exited 0 at 13:27:25: 11,505 s (3 h
11 min 45 s by ``/usr/bin/time``, largest process 14.7 GB). The steps ran side by side
(``SIGNOFF_JOBS`` 3). The CI run of the same commit (``.ci/run`` with an empty HOME, passed in
1,239 s) shared the machine from 10:16 to 10:37; nothing else ran. Every level's ``signoff run`` was
a release run, in which nothing may be open. The clone has no lock beside it, so each level's
``lock`` check had nothing to compare there. ``signoff lock`` in the project's own checkout passed
at 13:30 (0 of 2 locked files missing or changed).

Each step, with its start and end (from make's log; an excerpt is in
``runs/release_make_signoff_ec1dd3c.txt``):

.. code-block:: text

   xcheck              10:15:40  10:15:57   passed
   slice-layout        10:15:40  11:52:04   passed   5,784 s (run 49)
   top-layout          11:52:04  12:41:50   passed   2,986 s (run 51)
   signoff-slice       11:52:04  12:03:22   passed
   slice-parity-eco    11:52:04  12:16:48   passed   1,484 s (run 50)
   scanshift-slice     12:03:22  12:04:49   passed   4 chains, 87 s
   signoff-slice-eco   12:16:48  12:27:15   passed
   scanshift-slice-eco 12:16:48  12:18:29   passed   4 chains, 100 s
   xcheck-eco          12:18:29  12:18:49   passed
   flat                12:41:50  12:47:03   passed
   signoff-top         12:41:50  13:18:13   passed
   top-parity-eco      12:41:50  12:54:24   passed   754 s (run 52)
   scanshift-top       12:47:03  12:53:46   passed   35 chains, 403 s
   layout-report       12:53:46  12:53:51   passed
   layout-stages       12:53:51  12:54:09   passed
   flat-eco            12:54:24  13:02:02   passed
   signoff-top-eco     12:54:24  13:27:25   passed
   scanshift-top-eco   13:02:02  13:13:51   passed   35 chains, 709 s
   layout-report-eco   13:13:51  13:13:59   passed
   handoff             13:13:59  13:20:38   passed

Sign-off, each level a release run (``release`` is true in each ``report.json``):

.. code-block:: text

   level          verdict        checks  setup SS (ns)  hold FF (ns)  port skew (ns)  IR drop
   rop_slice      SIGNOFF PASS   28      +0.003554      +0.000559     0.0416          0.62%
   rop_slice_eco  SIGNOFF PASS   29      +0.003782      +0.006186     0.0415          0.62%
   rop_top        SIGNOFF PASS   29      +0.031507      +0.008360     0.0580          0.59%
   rop_top_eco    SIGNOFF PASS   30      +0.031507      +0.008357     0.0580          0.59%

Not applicable at each level, with sign-off's reasons: ``lock`` (no lock beside the clone),
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no rebuilt view is listed) and ``faults``
(no fault is listed for the run); ``frozen`` at the two frozen levels (their configurations freeze
nothing); ``levels`` at the two slice levels (no hardened block among their macros). No check was
open or not run.

The ECO's own figures (sign-off's ``frozen`` check against the signed-off databases):

- Slice: 308 cells added, 0 moved, removed or resized, 684 nets rerouted (goals: at most 600 cells,
  at most 1,000 nets).
- Top: 4 cells added (buffers on ``err_parity[0,3,4,7]``), 0 moved, removed or resized, 13 nets
  rerouted (goals: at most 16 cells, at most 32 nets). The 13 are the stage's 8 and five neighbours
  that the detailed router rewired (record r17).

Flat timing (``make flat`` and ``make flat-eco``, worst slack): frozen setup +3.6 ps at SS, hold
+0.6 ps at FF; ECO setup +3.8 ps at SS, hold +5.3 ps at FF; shift mode passes at both corners. The
four-state check passed on the frozen and the patched RTL (``make xcheck`` and ``make xcheck-eco``
simulate the RTL, not a netlist), and the layout report gave the slice's floorplan at 51.9%
(52% +/- 1) and routed at 58.2% (at most 65%). ``make handoff`` built every view of both ECO levels.

Murphi models at the release commit
-----------------------------------

``make model`` is outside CI and outside ``make signoff``. After the release run it ran in the
project's checkout of the release commit's model files (rumur 2025.02.02-1 from Debian, installed
first, since this machine lacked it) and passed in 6 min 16 s: messages 130,456 states, messages
with pixels 337,544, pipeline 913,509, pipeline with index reuse 786,861, and every variant that
must fail failed with its expected message (``model: all checks passed``).

Repeat of the clean run
-----------------------

Every database that sign-off read is byte for byte the one of the clean run of commit e6fe452
(record r17, runs 44 to 47): ``rop_slice`` 6_final and 7_eco, ``rop_top`` 6_final and 7_eco, and
both levels' 8_eco (SHA-1 compared). Commits e6fe452 to ec1dd3c changed the make file's
``SIGNOFF_FLAGS``, the record row and documents only. Every sign-off figure above is therefore
equal to runs 44 to 47. The GDS files were not compared.

Open
----

- The top's port skew at FF has 0.8 ps to spare (0.0580 against 0.0588 ns).
- Hold inside the slice at FF has 0.6 ps in flat timing and 0.56 ps at sign-off.
- Every timing, power and IR figure rests on the abstract SRAM models (typical views, derated by
  10%).
