CI within its 20-minute aim
===========================

What was changed
----------------

The requirements have CI run on every landing and aim at 20 minutes. Two checks of the four-state
check's plain SRAM models (record r21) took CI from 1,102 s at the release commit 0f3ac9f to 2,380 s
at commit bf02abf, past the aim. Commit 91bb0c2 changes CI in two ways; no RTL,
bench, SRAM model, constraint, layout flow or sign-off configuration changed, so the layouts and the
sign-off figures are those of release 1.1 (commit 0f3ac9f, record r20).

- ``make ci`` (and ``make test``, which ``.ci/run`` now calls) runs its checks side by side in a
  make of its own, ``CI_JOBS`` (4) at a time, the top's function checks first, since their mutants
  are the longest check; each check keeps its own thread count (``THREADS``), and ``-Otarget``
  prints each check's output whole when it ends. The checks are the same as before.
- ``make xcheck-models-negative`` builds one bench instead of eleven. Each plain model there is a
  generated wrapper that holds the plain model and each listed faulty copy of it (the same one-line
  fault as before, with the module renamed) side by side on the same inputs, and passes on the read
  data of the one that ``+xcheck_bad=N`` selects; an unknown or missing selection stops the run.
  The check passes only when selection 0, the plain models, passes all nine runs and each bad input
  fails at least one run; the runs of the twelve selections go side by side, ``THREADS`` at a time.
  ``XCHECK_MODELS_BAD=NAME`` still builds the bench over one faulty model, and ``make
  xcheck-models`` over the two model files themselves, unchanged.

What was run
------------

All on this machine (15 cores, 47 GB).

The checks of CI one after another on a fresh clone of commit af35c43 (the old CI at ``THREADS=8``,
each target timed by its own ``make``; the negative check was stopped before it ended, and
``make xcheck-models-negative`` runs of the new script in the project's checkout ran beside
``ci-slice`` and ``xcheck-models``, so those two figures are high):

.. csv-table::
   :header: Check,Time (s)

   ``lock``,2
   ``function-slice``,286
   ``function-top``,652
   ``ci-slice``,485
   ``early-slice``,46
   ``early-top``,58
   ``xcheck-models``,76
   ``xcheck-models-negative``,"not timed here; 455 to 795 in earlier runs (record r21)"

The new negative check, in the project's checkout at ``THREADS=4``:

- ``make xcheck-models-negative``: ``negative PASS``; 67 s of which about 35 s the one build. Each
  bad input's verdict and error count in each of the nine runs equals that of its own build in
  record r21, all 99 lines compared by ``diff``.
- The same with ``XCHECK_MODELS_BAD_INPUTS="wen_64x64 data_128x64 wclk_64x64 wclk_128x64"``:
  exit status 2, ``FAIL, bad input data_128x64 passes every test`` and the same for ``wclk_64x64``
  and ``wclk_128x64``, while ``wen_64x64`` fails 8 of 9 runs, as in record r21.
- A copy of the script whose wrappers invert the plain selection's read data, with the bad inputs
  ``wen_64x64 ren_128x64``: exit status 1, ``FAIL, the plain selection fails 9 of 9 tests``. The
  copy was deleted after the run.
- ``make xcheck-models``: ``PASS, 9 bench tests over the plain SRAM models``; 82 s.
- ``XCHECK_MODELS_BAD=ren_128x64 bash scripts/xcheck/models.sh``: exit status 1, ``FAIL 9 of 9
  tests``.
- ``make xcheck`` at ``THREADS=8``: ``xcheck-models: PASS, 9 bench tests``, then ``XCHECK PASS``
  and ``xcheck: PASS``; 98 s. ``make xcheck-eco``: ``xcheck: PASS``; 23 s. ``make signoff`` as a
  whole was not run; the commit changes no recipe of its other steps.

CI, ``.ci/run`` on a fresh clone of commit 91bb0c2 with an empty HOME and an empty build folder,
under ``/usr/bin/time -v``, nothing else running (excerpt ``runs/ci_parallel_91bb0c2.txt``):

- exit status 0 in 855 s (``== ci finished in 855 s``; 14 min 15 s by ``time``);
- 9,321 s of user and 315 s of system CPU time, 11.3 cores on average; the load average reached
  about 19 on the 15 cores; at most 2.4 GB in one process;
- every check passed; the mutants took 786 s at the top and 381 s at the slice (652 s and 286 s
  for the whole function runs alone), and gave the figures of the README: slice 26 of 30 (2 more
  proved equivalent) and 14 of 20 control, top 27 of 30 (1 more proved equivalent) and 14 of 20;
  coverage slice 310 of 310 lines and 135 of 135 branches, top 514 of 514 and 214 of 215;
- the negative check's outcomes equal those above.

The same at commit b3d6fb6, which changes documents only: exit status 0 in 826 s, 8,671 s of user
and 295 s of system CPU time (8,966 s, 1,121 s on eight cores with no time lost).

What stays open
---------------

- CI meets its 20-minute aim on this machine's 15 cores. On eight cores it would take at least its
  CPU time over eight, 1,205 s and 1,121 s in the two runs above, at the aim; most of that time is
  the mutant runs of the sign-off at both levels. CI was not run on eight cores.
- The top's function checks, mostly their mutants, are the longest chain: 855 s of CI leaves 345 s
  under the aim.
