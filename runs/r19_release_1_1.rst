Release 1.1: power and drop at SS, the exact unread-data waiver and one set of routing layers
=============================================================================================

Every timing, power and IR figure rests on the abstract SRAM models and is an estimate.

What changed from release 1.0
-----------------------------

- The four sign-off configurations set ``[power] corner = "SS"``. Sign-off had judged power and the
  static drop at its default, the typical corner (TT, 0.70 V, 25 C), against the shares of 1.0% and
  2.0% that the specification states at 0.63 V.
- The unread-input waiver of ``ahb_hwdata`` at both top levels names bits 3 to 31 one by one. Its
  entries ``ahb_hwdata[1*]`` and ``ahb_hwdata[2*]`` had also matched bits 1 and 2, which the register
  block reads. No other ``[[allow]]`` entry holds a ``*``.
- Both floorplan scripts take the level's routing layers from ``flow/flow.mk``. The top's floorplan
  had stored M3-M7 as its clock layers, which placement and the tree stage saw, while global route and
  every later stage applied M4-M7. A change of a level's layers in ``flow/flow.mk`` now redoes its
  floorplan and every stage after it.
- ``runs/signoff.csv`` holds ``power_mw`` at SS for all four levels, written by ``signoff run
  --only power --record`` on the layouts of the first run below (commit 386896f).

The make signoff of commit 5bbcccc (runs 53 to 56)
--------------------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit 5bbcccc (the
configuration and flow changes above) with an empty build folder, from 20:32:06 to 23:24:07 on
2026-12-25, and exited 2. Every layout step, flat timing in both modes, all four scan-shift runs,
both four-state checks, the layout reports and the hand-off views passed. The slice's and the slice
ECO's sign-off passed every check but ``record``, which compared ``power_mw`` at SS with the figure
recorded at TT:

.. code-block:: text

   FAIL  record       17 of 18 items passed
           fail power_mw: 41.424, recorded as 42.668 (within 0.853)        (rop_slice)
           fail power_mw: 41.511, recorded as 42.771 (within 0.855)        (rop_slice_eco)

The top's two sign-offs need the slice's passing run, so make did not start them. ``signoff run
--only structure,power,ir`` on the top's two layouts then passed: the structure check with the exact
waiver (91 unread inputs listed), power and the static drop at SS.

.. code-block:: text

   level          power at SS   drop at SS        limit
   rop_slice      41.42 mW      4.84 mV, 0.77%    1.0%
   rop_slice_eco  41.51 mW      4.84 mV, 0.77%    1.0%
   rop_top        339.29 mW     4.48 mV, 0.71%    2.0%
   rop_top_eco    339.99 mW     4.49 mV, 0.71%    2.0%

The top counts each slice at its own run's power. Of a slice's 41.4 mW, 32.6 mW is the SRAMs' (4.7 mW
an instance from the models' Liberty at SS, plus the 2.0 and 1.0 mW that the limits add to each) and
1.3 mW leakage.

The databases, by SHA-1 against the clean run of commit e6fe452 (record r17), which release 1.0
equalled:

.. code-block:: text

   rop_slice   synthesis to 7_eco                  equal, every stage
   rop_top     1_synth.v, 1_scan                    equal
   rop_top     2_floorplan, 3_place, 4_1_cts, 4_cts differ (3a1842d271, fc0e607f1a, 784906b10f, d302630720)
   rop_top     5_1_grt, 5_route, 6_final, 6_eco, 7_eco equal

The top's floorplan, placement and tree databases store the clock layers that the floorplan set.
Global route sets M4-M7 again and wrote release 1.0's database from them, so they differed from
release 1.0's only in that stored setting, and from global route on every database is release 1.0's.
The timing, area and routing figures of release 1.0 therefore stand for these layouts, and only the
power figures moved.

The release run (runs 57 to 60)
-------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` started from a fresh clone of commit 386896f with
an empty build folder of its own at 23:34:46 on 2026-12-25 and ended at 03:10:34 on 2026-12-26:
12,949 s (by ``/usr/bin/time``, largest process 14.7 GB). The steps ran side by side
(``SIGNOFF_JOBS`` 3). It exited 2 (make's status for a failed target) for one step: at 02:29:26 the out-of-memory killer stopped the
top's sign-off (``signoff-top``) after its LVS check had passed at 546 s, while the top ECO's
sign-off, its scan-shift build and a CI run of the project (started at 02:22, stopped at 02:37
after the kill) shared the machine. Every other step passed. ``make signoff-top
SIGNOFF_FLAGS=--release`` then ran again in the same clone, on the same build, from 02:37:51 to
03:16:38 (2,327 s, largest process 9.2 GB), beside the rest of the release run and nothing else: SIGNOFF PASS
as a release run, 29 checks. From 23:52 to 00:06 the top levels' structure, power and IR runs of the previous
section shared the machine, and from 00:03 to 00:26 the CI run of the same commit and ``make
model``. Every level's ``signoff run`` was a release run, in which nothing may be open. The
clone has no lock beside it, so each level's ``lock`` check had nothing to compare there; ``signoff
lock`` in the project's own checkout passed.

Each step, with its start and end (from make's log; an excerpt is in
``runs/release_make_signoff_386896f.txt``):

.. code-block:: text

   xcheck              23:34:46  23:35:04   passed
   slice-layout        23:34:46  01:15:31   passed   6,045 s (run 57)
   signoff-slice       01:15:31  01:27:56   passed
   slice-parity-eco    01:15:31  01:40:38   passed   1,507 s (run 58)
   top-layout          01:15:31  02:05:50   passed   3,019 s (run 59)
   scanshift-slice     01:27:56  01:29:56   passed   4 chains, 120 s
   scanshift-slice-eco 01:40:38  01:42:42   passed   4 chains, 124 s
   signoff-slice-eco   01:40:38  01:50:55   passed
   xcheck-eco          01:42:42  01:42:57   passed
   flat                02:05:50  02:10:46   passed
   top-parity-eco      02:05:50  02:20:19   passed   869 s (run 60)
   signoff-top         02:05:50  02:29:26   killed (out of memory)
   scanshift-top       02:10:46  02:19:32   passed   35 chains, 526 s
   layout-report       02:19:32  02:19:36   passed
   layout-stages       02:19:36  02:19:55   passed
   flat-eco            02:20:19  02:31:00   passed
   signoff-top-eco     02:20:19  03:10:34   passed
   scanshift-top-eco   02:29:26  02:44:03   passed   35 chains, 876 s
   layout-report-eco   02:31:00  02:31:04   passed
   handoff             02:31:04  02:40:51   passed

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
open or not run.

Every database that sign-off read is byte for byte that of the run of 5bbcccc above (SHA-1 of both
levels' ``6_final``, ``7_eco`` and the two ``8_eco``), and the frozen levels' are those of release
1.0 as listed there. The ECO's own figures are release 1.0's: slice 308 cells added and 684 nets
rerouted, top 4 cells added and 13 nets rerouted, none moved, removed or resized.

Flat timing (``make flat`` and ``make flat-eco``): frozen setup +3.6 ps at SS, hold +0.6 ps at FF;
ECO setup +3.8 ps at SS, hold +5.3 ps at FF; shift mode passes at both corners. The four-state check
passed on the frozen and the patched RTL (``make xcheck`` and ``make xcheck-eco`` simulate the RTL,
not a netlist). The layout report gave the slice's floorplan at 51.9% and routed at 58.2%, and
``make handoff`` built every view of both ECO levels.

Murphi models at the release commit
-----------------------------------

``make model`` ran from a fresh clone of commit 386896f (rumur 2025.02.02-1 from Debian, installed
first) and passed in 369 s: messages 130,456 states, messages with pixels 337,544, pipeline 913,509,
pipeline with index reuse 786,861, and every variant that must fail failed with its expected message
(``model: all checks passed``). CI (``.ci/run`` with an empty HOME) passed at the same commit in
1,388 s.

Open
----

- No single ``make signoff`` of commit 386896f ran to the end with every step passing: the top's
  sign-off passed in a second make on the release run's build. Record r20 gives the uninterrupted
  release run of commit 0f3ac9f, which carries the same design files.
- The top's port skew at FF has 0.8 ps to spare (0.0580 against 0.0588 ns).
- Hold inside the slice at FF has 0.6 ps in flat timing and 0.56 ps at sign-off.
- Every timing, power and IR figure rests on the abstract SRAM models (typical views, derated by
  10%).
