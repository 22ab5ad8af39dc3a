The project's own flow checks on bad inputs
===========================================

The CI target ``ci-slice`` runs ``flow/ci_checks.tcl`` in both modes on the slice after global
placement and then ``scripts/check_floorplan.tcl`` on the legalized result. Each was run once on a bad
input to see it fail. The placed slice of run 8 was the database in every case.

.. csv-table::
   :header: Check,Bad input,Exit,What it printed

   ci_checks (func),SDC with ``gnt_*`` renamed to ``grant_*``,1,"``STA-366 port 'grant_*' not found``"
   ci_checks (func),SDC without the ``gnt_*`` output delays,1,``check_setup found unconstrained or badly clocked logic in func mode``
   check_floorplan,placed slice with bank 0 turned from MY to R0,1,"four FAIL lines: bank 0 faces east, flush with the west edge, cell keep-out, rows under a keep-out"

.. code-block:: text

   FAIL  u_scoreboard_bank0.u_sram faces east (MY, is R0)
   FAIL  u_scoreboard_bank0.u_sram is flush with the west core edge
   FAIL  no cell within 1.08 um across or 0.54 um along a macro (1233 found, e.g. _28348_)
   FAIL  no row under a keep-out (130 found)
   check_floorplan: FAIL (4)

On the real placed slice every line of both checks passes, and the CI run of a fresh clone took
1,066 s in all. The bad databases and constraints were made by hand under ``build/`` and are not kept.
Not tested on a bad input: the supply and macro-legality parts of ``ci_checks``.
