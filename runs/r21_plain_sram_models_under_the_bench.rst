The four-state check's SRAM models under the bench
====================================================

What was checked
----------------

The four-state reset check (``make xcheck``, and ``make xcheck-eco`` on the patched RTL) simulates
``rop_top`` in Icarus with the two plain SRAM models of ``scripts/xcheck``. It holds and releases
both resets and drives no fragments, releases or register writes, so a model that writes on the
inverted write enable (64x64) or reads on the inverted read enable (128x64) passed it, and no CI
test read these two files. Commit bf02abf adds ``make xcheck-models``: the top-level bench
(``tb/rop_tb.sv`` with the reference model) built in Verilator over ``rop_top`` with the plain
models in place of the bench's own models in ``models/``, running ``workload``, ``overlap``,
``latency``, ``reset_core``, ``reset_ahb``, ``ahb``, ``protocol``, ``reuse`` and ``cases`` one by
one. A run passes only with exit status 0, one ``BENCH PASS`` line and no ``BENCH FAIL`` or
``ERROR`` line. ``parity`` is not run, since it flips a stored bit through a hook that only the
bench's models have. ``make xcheck-models-negative`` applies eleven one-line faults (the
``XCHECK_MODELS_BAD`` list in ``scripts/xcheck/models.sh``) to copies of the models and passes only
when a bench run fails on each, not when the build fails. Both targets are in ``make ci``, and
``make xcheck`` runs ``make xcheck-models`` before the Icarus run. The bench is built without C++
optimisation (about 60 s at eight jobs instead of about 250 s at four with ``-O1``); the runs take
about 20 s together.

No RTL, bench, model, flow, constraint or sign-off configuration changed; the layouts and sign-off
figures are those of release 1.1 (commit 0f3ac9f, record r20).

What was run
------------

On the checkout of commit c9b3a53 with the files of commit bf02abf, at ``THREADS=8``, nothing else
heavy on the machine:

- ``make xcheck``: ``xcheck-models: PASS, 9 bench tests over the plain SRAM models``, then ``xcheck:
  PASS`` (the reset check's log as before: ``frag_ready`` high 133 cycles after release, ``STATUS``
  0x00000100, ``wake_id`` unknown in 1,043 of 1,043 cycles in at most 56 of 80 bits); 100 s.
- ``make xcheck-models-negative``: ``xcheck-models-negative PASS, all 11 bad inputs failed in bench
  tests``; 795 s.
- ``XCHECK_MODELS_BAD=NAME bash scripts/xcheck/models.sh`` for ``data_128x64``, ``wclk_64x64`` and
  ``wclk_128x64``: each ``PASS, 9 bench tests``.
- ``make xcheck-eco``: ``xcheck: PASS``; 25 s.
- CI, ``.ci/run`` with an empty HOME on a fresh clone of commit bf02abf: passed in 2,380 s by
  ``/usr/bin/time`` (largest process 2.6 GB), with ``xcheck-models: PASS, 9 bench tests over the
  plain SRAM models`` and ``xcheck-models-negative PASS, all 11 bad inputs failed in bench tests`` (excerpt
  ``runs/ci_xcheck_models_bf02abf.txt``).

Outcome of each bench run for each fault (``FAIL``: the run failed on the fault, ``pass``: it
passed). The two faults that passed every CI test before commit bf02abf are ``wen_64x64`` and
``ren_128x64``; they change ``if (wen_in)`` to ``if (!(wen_in))`` at line 26 of the 64x64 model and
``if (ren_in)`` to ``if (!(ren_in))`` at line 19 of the 128x64 model.

.. code-block:: text

   fault         workload overlap latency reset_core reset_ahb ahb  protocol reuse cases
   wen_64x64     pass     FAIL    FAIL    FAIL       FAIL      FAIL FAIL     FAIL  FAIL
   ren_64x64     pass     FAIL    FAIL    FAIL       FAIL      FAIL FAIL     FAIL  FAIL
   wen_128x64    pass     FAIL    FAIL    FAIL       FAIL      FAIL FAIL     FAIL  FAIL
   ren_128x64    FAIL     FAIL    FAIL    FAIL       FAIL      FAIL FAIL     FAIL  FAIL
   keep_64x64    pass     FAIL    FAIL    FAIL       FAIL      FAIL pass     FAIL  FAIL
   keep_128x64   pass     FAIL    FAIL    FAIL       FAIL      FAIL FAIL     FAIL  FAIL
   data_64x64    pass     FAIL    FAIL    FAIL       FAIL      FAIL pass     pass  pass
   raddr_64x64   pass     FAIL    FAIL    FAIL       FAIL      FAIL FAIL     FAIL  FAIL
   raddr_128x64  FAIL     FAIL    FAIL    FAIL       FAIL      FAIL FAIL     FAIL  pass
   rclk_64x64    pass     FAIL    FAIL    FAIL       FAIL      FAIL pass     FAIL  FAIL
   rclk_128x64   FAIL     FAIL    pass    FAIL       FAIL      pass pass     pass  pass
   data_128x64   pass     pass    pass    pass       pass      pass pass     pass  pass
   wclk_64x64    pass     pass    pass    pass       pass      pass pass     pass  pass
   wclk_128x64   pass     pass    pass    pass       pass      pass pass     pass  pass

``workload`` passes on every fault of the release-table model (64x64) and on ``wen_128x64`` and
``keep_128x64``; other runs fail on each of them.

Faults that no port shows
-------------------------

``data_128x64``, ``wclk_64x64`` and ``wclk_128x64`` pass every bench run. The specification,
section Four-state reset check, gives for each the reason why no input at the ports of ``rop_top``
can show it (data bits of a scoreboard write always lie inside its mask; a same-cycle read sees a
scoreboard write that the read bypass applies again anyway; the release queue carries the entry
written in the cycle of its read into R3 in place of the read data). Those reasons were read from
the RTL and were not proved by a tool. They are listed and not in the negative list, since they
cannot fail.

One more fault was tried on a separate clone and is not in the list: ``bit`` storage in
place of ``logic`` in both models, so that every word starts at 0 in Icarus. ``scripts/xcheck/run.sh``
passed on it with the same log as on the plain models (``wake_id`` unknown in 1,043 of 1,043 cycles
in at most 56 of 80 bits), and the bench in Verilator has two states, so it cannot tell the storage
types apart. In the frozen RTL no port shows an unwritten word either way; the reset check therefore
does not show that its models start unknown. This is listed as open in the README.

Open
----

- The reset check cannot show whether its models start unknown (above).
- The bench over the plain models runs on the frozen RTL only; the patched RTL's reset check uses
  the same two model files.
- ``make signoff`` was not run as a whole at commit bf02abf; its ``xcheck`` and ``xcheck-eco`` steps
  were run alone (above).
