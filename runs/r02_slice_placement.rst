Slice placement at 850 MHz
==========================

The slice was taken through floorplan, power grid, global placement with scan stitching, repair and
detailed placement at SS 0.63 V 100 C, with ideal clocks, 35 ps of setup uncertainty, 5% derates on
cells and nets and 10% on the SRAM macros.

The first placement (``WQ_DEPTH`` 40, word write queues) missed by 244.8 ps with a TNS of -809.7 ns.
Every failing endpoint was the scan-enable pin of a scan flop. The placer's own repair had buffered
``scan_en`` with a chain of 22 buffers, which spent the 435 ps left inside the slice.

.. code-block:: text

   u_scoreboard.g_bank[2].u_write_queue.g_slot[0].clear_field[39]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L) 1088.20 1333.00 -244.80 (VIOLATED)

The repair stage was changed to rebuild every buffer tree from scratch under a fanout limit of 32,
which took the same netlist from -146 ps to -24 ps. The next worst paths ran from the grant
register into the release FIFO (``gnt_tile`` to ``u_release_fifo.column_storage``, -146 ps) and
through the grant loop. The release FIFO and the write queues were restructured in the RTL, and at
``WQ_DEPTH`` 40 the slice then placed at +6.0 ps.

At ``WQ_DEPTH`` 32 the slice first placed at -11.6 ps and then -14.4 ps, with the slice's port
budgets still at the starting 60% outside for ``rst_n`` and ``scan_in``. The budgets were then
derived from the top placement (``rst_n`` 70%, ``scan_in`` 80% outside), and the slice placed at
+6.9 ps with no failing endpoint.

.. csv-table::
   :header: Step,WNS (ps),TNS (ps),Worst hold at FF (ps),Cause of the worst path

   "First placement, WQ_DEPTH 40",-244.8,"-809,746",-1.1,scan_en tree of 22 buffers
   Rebuffered repair and RTL restructured,-146.2,"-56,188",0.1,grant register to the release FIFO
   "RTL fixed, WQ_DEPTH 40",+6.0,0,0.9,
   WQ_DEPTH 32,-14.4,-602,-1.6,grant register to the write-queue merge
   Budgets derived from the top,+6.9,0,-0.9,grant register to the write-queue merge

The remaining worst paths are the grant register into the write-queue merge compare (23 cells,
fanouts of 14 to 19), the release lanes into the retire mask through the 128-bit in-flight lookup, and
the ``scan_en`` tree. Global routing of the placed slice gives no overflow (M2 45%, M3 46%, M4 27%, M5
12%). Hold is not repaired at placement.
