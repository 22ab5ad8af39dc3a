Release 1.1: the uninterrupted release run
==========================================

Every timing, power and IR figure rests on the abstract SRAM models and is an estimate.

What was run
------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit 0f3ac9f with an
empty build folder of its own, from 03:43:30 to 07:05:45 on 2026-12-26: 12,135 s by
``/usr/bin/time`` (largest process 14.6 GB), make exit status 0 (``signoff steps all passed``). The
steps ran side by side (``SIGNOFF_JOBS`` 3), and nothing else heavy shared the machine: no CI run, no
other make and no other sign-off ran from its start to its end. Every level's ``signoff run`` was a
release run, in which nothing may be open. The clone has no lock beside it, so each level's ``lock``
check had nothing to compare there; ``signoff lock`` in the project's own checkout passed.

Commit 0f3ac9f has the design, the flow, the constraints and the sign-off configurations of commit
386896f (record r19); the commits between them change the README, the specification, the integration
notes and the run records only (``git diff --stat 386896f 0f3ac9f``).

Each step, with its start and end (from make's log; an excerpt is in
``runs/release_make_signoff_0f3ac9f.txt``):

.. code-block:: text

   xcheck              03:43:31  03:43:58   passed
   slice-layout        03:43:31  05:36:40   passed   6,789 s (run 61)
   signoff-slice       05:36:40  05:47:18   passed
   slice-parity-eco    05:36:40  05:57:31   passed   1,251 s (run 62)
   top-layout          05:36:40  06:19:51   passed   2,591 s (run 63)
   scanshift-slice     05:47:18  05:48:38   passed   4 chains, 80 s
   scanshift-slice-eco 05:57:31  05:59:20   passed   4 chains, 109 s
   xcheck-eco          05:59:20  05:59:35   passed
   signoff-slice-eco   05:57:31  06:07:12   passed
   flat                06:19:51  06:25:12   passed
   scanshift-top       06:25:12  06:33:57   passed   35 chains, 525 s
   layout-report       06:33:58  06:34:03   passed
   layout-stages       06:34:03  06:34:18   passed
   top-parity-eco      06:19:51  06:34:35   passed   884 s (run 64)
   flat-eco            06:34:35  06:41:18   passed
   scanshift-top-eco   06:41:18  06:54:05   passed   35 chains, 767 s
   layout-report-eco   06:54:05  06:54:12   passed
   signoff-top         06:19:51  06:56:10   passed
   handoff             06:54:13  06:59:56   passed
   signoff-top-eco     06:34:35  07:05:45   passed

Sign-off, each level a release run (``release`` is true in each ``report.json``):

.. code-block:: text

   level          verdict        checks  setup SS (ns)  hold FF (ns)  power SS (mW)  IR drop SS
   rop_slice      SIGNOFF PASS   28      +0.003554      +0.000559     41.42          4.84 mV, 0.77%
   rop_slice_eco  SIGNOFF PASS   29      +0.003782      +0.006186     41.51          4.84 mV, 0.77%
   rop_top        SIGNOFF PASS   29      +0.031507      +0.008360     339.29         4.48 mV, 0.71%
   rop_top_eco    SIGNOFF PASS   30      +0.031507      +0.008357     339.99         4.49 mV, 0.71%

Not applicable at each level, with sign-off's reasons: ``lock`` (no lock beside the clone),
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no rebuilt view is listed) and ``faults``
(no fault is listed for the run); ``frozen`` at the two frozen levels (their configurations freeze
nothing); ``levels`` at the two slice levels (no hardened block among their macros). No check was
open or not run (``not_run`` is empty in each ``report.json``). The port skew was 0.0416 ns at the
slice, 0.0415 ns at the slice ECO and 0.0580 ns at both top levels; mutants caught were 86.7% (slice)
and 90.0% (top) of all and 70.0% of control mutants at each level.

Databases
---------

Every ``.odb`` of the build folder and every netlist of the four levels' folders (49 files) is byte
for byte that of the release run of commit 386896f (``cmp``, runs 57 to 60), for instance by SHA-1:
slice ``6_final`` c09b9620dc, ``7_eco`` 5d2ff298b8, slice ECO ``8_eco`` 8b4d11d1f6, top ``6_final``
ea524e3239, ``7_eco`` 9135cb0ad4, top ECO ``8_eco`` cf1f91f334. The ECO's own figures therefore stand:
slice 308 cells added and 684 nets rerouted, top 4 cells added and 13 nets rerouted, none moved,
removed or resized. No ECO script or metal change became unneeded.

Flat timing (``make flat`` and ``make flat-eco``): frozen setup +3.6 ps at SS, hold +0.6 ps at FF;
ECO setup +3.8 ps at SS, hold +5.3 ps at FF; shift mode passes at both corners. The four-state check
passed on the frozen and the patched RTL. The layout reports passed, and ``make handoff`` built every
view of both ECO levels.

Not run here
------------

``make model`` (the Murphi models, outside CI) was not run at commit 0f3ac9f; it passed at commit
386896f, whose models are the same (record r19). CI (``.ci/run`` with an empty HOME) passed at
commit 0f3ac9f in 1,102 s, after the release run had ended.

Open
----

- The top's port skew at FF has 0.8 ps to spare (0.0580 against 0.0588 ns).
- Hold inside the slice at FF has 0.6 ps in flat timing and 0.56 ps at sign-off.
- Every timing, power and IR figure rests on the abstract SRAM models (typical views, derated by
  10%).
