Clean run of both levels and the ECO, a second build byte for byte, the top parity ECO signed off
================================================================================================

Every timing, power and IR figure rests on the abstract SRAM models and is an estimate.

Clean run of commit e6fe452 (runs 44 to 47)
-------------------------------------------

The machine was replaced again before this run, and every earlier build folder was gone. ``make
signoff THREADS=8`` started from a clean checkout of commit e6fe452 at 04:26, with the steps side by
side (``SIGNOFF_JOBS`` 3). The CI run of the same commit ran beside it for its first 20 minutes, and
a second build of the layouts (below) from 05:18. The clean clone has no lock beside it, so each
level's ``lock`` check had nothing to compare there; ``signoff lock`` in the project's own checkout
passed (0 of 2 locked files missing or changed).

Each step, with its start and end (from make's log; an excerpt is in
``runs/clean_make_signoff_e6fe452.txt``):

.. code-block:: text

   xcheck              04:26:16  04:26:29   passed
   slice-layout        04:26:16  05:55:53   passed   5,377 s (run 44)
   top-layout          05:55:53  06:52:14   passed   3,381 s (run 45)
   signoff-slice       05:55:53  06:12:19   passed
   slice-parity-eco    05:55:53  06:25:41   passed   1,788 s (run 46)
   scanshift-slice     06:12:19  06:13:23   passed
   signoff-slice-eco   06:25:41  06:38:42   passed
   scanshift-slice-eco 06:25:41  06:27:37   passed
   xcheck-eco          06:27:37  06:28:13   passed
   flat                06:52:14  06:57:21   passed
   signoff-top         06:52:14  07:36:09   passed
   top-parity-eco      06:52:14  07:09:02   passed   1,008 s (run 47)
   scanshift-top       06:57:21  07:08:12   passed
   layout-report       07:08:12  07:08:18   passed
   layout-stages       07:08:18  07:08:36   passed
   flat-eco            07:09:02  07:22:20   passed
   signoff-top-eco     07:09:02  07:54:04   passed   (SIGNOFF OPEN: record only, see below)
   scanshift-top-eco   07:22:20  07:33:35   passed
   layout-report-eco   07:33:35  07:33:42   passed
   handoff             07:33:42  07:40:54   passed

The slice's databases are those of run 40 (record r16) byte for byte, and its last ECO round ended
with run 35's figures:

.. code-block:: text

   4_cts    FLW-0143 mirrored 13268 cells from flow/rop_slice_mirror.txt
   7_eco    FLW-0105 0 routing violations
            FLW-0120 Vt pass 1: 10 paths under 5.0 ps, 38 cells to SLVT, setup 3.6 ps, hold 0.6 ps

The top's ``4_1_cts.odb`` (21f357dd...) and ``4_cts.odb`` (b8217ac0...) are those of record r15's three
tree-stage sessions from run 37's placement.

Sign-off of the frozen layouts:

.. code-block:: text

   rop_slice  figures: synth_cells=30781 die_area_um2=11420 cell_area_um2=4760.1 power_mw=42.668
                       setup_slack_ns=0.003554 hold_slack_ns=0.000559
              PASS  goals        1 of 1 items passed
              PASS  record       18 of 18 items passed
              SIGNOFF PASS rop_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   rop_top    figures: synth_cells=16207 die_area_um2=1.2415e+05 cell_area_um2=3062.5 power_mw=350.63
                       setup_slack_ns=0.031507 hold_slack_ns=0.00836
              PASS  levels       1 of 1 items passed
              PASS  goals        2 of 2 items passed
              PASS  record       19 of 19 items passed
              SIGNOFF PASS rop_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``make signoff`` exited 0 at 07:54:04, after 12,468 s (3 h 28 min wall clock, 14.7 GB largest
process), with ``signoff steps all passed``.

The own checks of the frozen layouts:

.. code-block:: text

   flat func ss   setup worst slack 3.6 ps    hold worst slack 20.6 ps
   flat func ff   hold worst slack 0.6 ps
   flat shift ss  setup worst slack 5337.1 ps hold worst slack 20.6 ps
   flat shift ff  hold worst slack 0.6 ps
   scanshift: rop_slice PASS 4 chains (64 s)     scanshift: rop_top PASS 35 chains (651 s)
   standard + macros / core, routed     58.2%     <= 65.0%          ok
   standard + macros / core, floorplan  51.9%     52.0% +/- 1.0     ok
   layout_report rop_slice: PASS        layout_report rop_top: PASS
   xcheck: PASS

The ECO layouts repeat runs 42 and 43: the slice's stage added 308 cells (22 nets in its repair
round's route, 0 routing violations), and the top's found the new abstract with the outline and 837
pin shapes of the signed-off one (FLW-0232) and buffered the same four ``err_parity`` nets (444.8,
315.5, 319.7 and 478.8 ps edges), routing 8 changed nets. The ECO's own checks:

.. code-block:: text

   rop_slice_eco  figures: cells_added=308 ... setup_slack_ns=0.003782 hold_slack_ns=0.006186 power_mw=42.771
                  SIGNOFF PASS rop_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   flat_eco func ss   setup worst slack 3.8 ps    hold worst slack 22.5 ps
   flat_eco func ff   hold worst slack 5.3 ps
   flat_eco shift ss  setup worst slack 5335.5 ps hold worst slack 22.5 ps
   flat_eco shift ff  hold worst slack 5.3 ps
   scanshift: rop_slice PASS 4 chains (116 s)    scanshift: rop_top PASS 35 chains (674 s)
   layout_report rop_top: PASS (ECO)   xcheck-eco: PASS   handoff: passed

Top ECO sign-off
----------------

In the clean run, ``signoff run signoff/rop_top_eco.toml`` passed 29 checks, the frozen table and the
goals among them, and left ``record`` open under its pending row, because ``runs/signoff.csv`` had no
row for ``rop_top_eco``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        7 of 7 items passed
   OPEN  record       0 of 1 items passed
   figures: cells_added=4 cells_moved=0 nets_rerouted=13 cell_area_um2=3063.1 power_mw=351.46
            setup_slack_ns=0.031507 hold_slack_ns=0.008357 ir_drop_pct=0.595 port_skew_ns=0.0580
   SIGNOFF OPEN rop_top_eco (not signed off): 29 passed; open: record; not applicable: lock, antenna, rebuilt, faults

A copy of the clean run's build (``eco``, ``kit``, both levels, both ECO levels, the stamps and the
slice ECO's sign-off report, which the ``levels`` check reads) took ``signoff run
signoff/rop_top_eco.toml --record`` at commit 84cc855. A first attempt at 07:09 was stopped by the
out-of-memory killer (below). The second, from 07:37 to 08:08, passed the same 29 checks, wrote the
17 figures to ``runs/signoff.csv``, and failed only ``record``, because nothing failed under the
pending row any more. With the rows committed and the pending row dropped, the run again gave:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       19 of 19 items passed
   figures: ... cell_area_um2=3063.1 power_mw=351.46 setup_slack_ns=0.031507 hold_slack_ns=0.008357
   SIGNOFF PASS rop_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

That run took 2,183 s (08:14 to 08:51) beside the release runs below. Sign-off counts 13 nets
rerouted against the signed-off top where the stage's log names 8 changed nets routed (FLW-0236).
The goal (at most 32) passed. The five other nets were traced afterwards: the wiring of every net in
the two DEF files that sign-off's frozen check wrote (``frozen/start.def`` of the signed-off top,
``frozen/final.def`` of the ECO) was compared as a set of wire segments, in a Python session that is
not part of the flow. The 8 nets are the four new ``eco_slewnet_*`` nets and ``err_parity[0,3,4,7]``.
The detailed router also rewired five untouched nets whose wires run near those output pins at the
bottom edge: ``ahb_hreadyout``, ``scan_out[17]``, ``scan_out[23]``, ``scan_out[29]`` and
``scan_out[32]_tie``. Sixteen other nets carry the same segments in another order and are not counted.
The router moving neighbours is a known trait of OpenROAD's detailed router; the ECO stage does not
hold them.

Second build (run 48)
---------------------

A second ``make layouts THREADS=8`` of the same commit, in its own clone and build folder, started at
05:18 beside the clean run. It wrote the same files as the clean run, byte for byte (sha1, first ten
digits):

.. code-block:: text

   rop_slice/1_synth.v     9bfd017d7a     rop_top/1_synth.v      e76fc428cf
   rop_slice/1_scan.odb    86953a3163     rop_top/1_scan.odb     4dd3fb0830
   rop_slice/2_floorplan   4762b4c3db     rop_top/2_floorplan    e10b161987
   rop_slice/3_place       8415a28b1c     rop_top/3_place        e8f761a0be
   rop_slice/4_1_cts       f17c3020fe     rop_top/4_1_cts        21f357dd2d
   rop_slice/4_cts         3ae4295030     rop_top/4_cts          b8217ac039
   rop_slice/5_1_grt       4cd960ead9     rop_top/5_1_grt        1a9c50e510
   rop_slice/5_route       7efb282427     rop_top/5_route        f9a4a79974
   rop_slice/6_final       c09b9620dc     rop_top/6_final        ea524e3239
   rop_slice/6_eco         1ce35dfc40     rop_top/6_eco          d45815653b
   rop_slice/7_eco         5d2ff298b8     rop_top/7_eco          9135cb0ad4

The slice's hashes through ``5_1_grt`` are also those of the previous machine's second build
(record r16). The out-of-memory killer stopped this build's top ``6_eco`` stage at 07:19, while the
clean run's ECO flat timing (four sessions of about 4.5 GB), both top sign-offs and a first top ECO
sign-off with ``--record`` (killed at 07:13) shared the machine; none of the clean run's steps was
hit. The same build, started again at 07:48, went on from the top's ``6_final`` (a stage is redone
only when the content of its inputs changes) and wrote the top's ``6_eco`` and ``7_eco`` above in
1,109 s. The GDS files of both levels differ only in the dates of their library and structure
records: with those left out, a record-by-record hash is equal (e18b8e0aa0... for the slice,
4eb9c4b700... for the top, 11,003,751 records), and a copy with one flipped bit gave another hash.

Release runs on the clean run's layouts
---------------------------------------

Since commit 84cc855, ``make signoff SIGNOFF_FLAGS=--release`` makes every level's ``signoff run`` a
release run, in which nothing may be open. Before any such clean run, the four release runs were made
from the project's own checkout at commit ce0a819 (the record row committed, ``signoff/pending``
empty; the lock beside it, so ``lock`` compared and passed), on a copy of the clean run's layouts in
its build folder, each with an ``--out`` of its own (``build/signoff-release/LEVEL``):

.. code-block:: text

   SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults       (release)
   SIGNOFF PASS rop_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults          (release)
   SIGNOFF PASS rop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                (release)
   SIGNOFF PASS rop_top_eco: 31 passed; not applicable: antenna, rebuilt, faults                   (release)

These are release runs on layouts built from commit e6fe452, which differs from ce0a819 only in the
README, make's new ``SIGNOFF_FLAGS`` (empty by default), the record row and the pending file; they
are not the clean run of a release commit, which release 1.0 still needs.

A release run of ``rop_slice`` from a clone of commit 586c4c8 with no lock beside it (as in a clean
run's own folder) also gave ``SIGNOFF PASS rop_slice: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults``: a release run there takes ``lock`` as not applicable, not open.
