Release lane paths, routed slice views and own layout report
============================================================

Release lane paths
------------------

The sign-off run of record r06 missed setup at SS only on paths that start at the release lane
registers. A timing report of the same layout, 40 ps deep, named two groups:

.. code-block:: text

   u_release_queue.lane_index[50]$_DFF_P_/QN  u_wait_queue.valid[24]$_SDFFE_PN0P_/D   -15.20
   u_release_queue.lane_index[50]$_DFF_P_/QN  u_wait_queue.eligible[4]$_SDFF_PN0_/D    -8.83
   u_release_queue.lane_index[14]$_DFF_P_/QN  retire_mask[1]$_DFFE_PP_/D               -5.66
   gnt_tile[2]$_DFF_P_/QN                     gnt_index[3]$_DFF_P_/D                   -1.91

The first group runs through each lane's in-flight lookup and the 128-bit accept decode into the
own-index test of the fragment in I5, and from there into the wait queue's valid and eligible flags.
The second runs through the bypassed word's select into the pending and accept lookups of the retire
mask. Both were rewritten without a change of function. The own-index test reads the in-flight flag
by the queried index, since a lane that carries that index is accepted exactly when the index is in
flight (a repeated lane has an older lane with the same index). The retire mask of a bypassed word
takes per-lane pending lookups and word compares that are made ahead of the accept.

Yosys ``equiv_make`` and ``equiv_induct`` proved every register and output of ``rop_release_queue``
equal to the previous RTL. The internal nets ``select_pending`` and ``select_retire`` were left out of
the match, because they now differ in cycles where nothing is selected and nothing reads them. The
slice's bench and mutation checks pass (``signoff run --only lock,design,bench,mutants``, ten
survivors, listed in the run's log). Synthesis grew from 29,416 to 30,907 cells, and the placed slice
(run 12) reached -2.2 ps at SS with ideal clocks, against -8.5 ps in run 8.

After the clock tree the flow's report read -0.7 ps at SS and +21.1 ps of hold at FF. Global routing
gave no overflow, but the routed wires took setup to -119.8 ps before repair and -45.3 ps after
(run 13, against -15.4 ps at the same step in record r06). The worst paths now start at the grant
register and end at the wait queue's eligible flags (-45.3 ps) and at the grant register itself
(-34.9 ps): the broadcast of a grant into the entries' dependency counts and blocking masks, and the
age-matrix select of the next grant. That loop is the next RTL or floorplan change before freeze.

Detailed routing finished with no violations and -78.1 ps of setup at SS and -4.0 ps of hold
(-1.5 ps at FF), before any post-route repair. The finish step's repair then stopped in its
incremental detailed route:

.. code-block:: text

   [ERROR DRT-1231] Pin u_wait_queue.cov\[135\]$_DFF_P_/SE does not have access point

The pin belongs to a net that the repair did not touch, so ``flow/finish.tcl`` has to rip up the
wires of such nets as well and route again. This slice has no GDS and no sign-off run; the layout of
record r06 remains the routed slice of record.

Slice views from the routed slice
---------------------------------

``flow/abstract.tcl`` now writes the LEF and the three Liberty views from ``6_final`` with its
extracted wires and propagated clock, one session a corner, from the SDC without
``set_driving_cell``. On the layout of record r06 the views give:

.. csv-table::
   :header: Corner,clk to gnt_valid (ps),Clock tree path min / max (ps)

   SS,399.5,177.5 / 219.4
   TT,305.0,not read
   FF,252.0,109.6 / 140.2

Layout report
-------------

``scripts/layout_report.tcl`` (``make layout-report``) measures utilization, channels and the
threshold-voltage mix on a database and fails on a missed bar. On the routed slice of record r06 it
failed on utilization, with standard cells and macros at 57.7% of the core against the planned 52%
and a tolerance of 5 points. The plan sizes the core from the scan netlist, which gave 53.8% at
placement; repair and the clock tree then added 4,000 cells. Standard cells alone fill 51.3% of the
core outside the macros, and the SLVT share is 6.5% of cells. On the placed top it passed, with
column channels of 10.854 um and 0.3% SLVT. It was seen to fail on tighter bars, on an unplaced
database, on a database without macros and on a missing file.
