LVT clock gates and content-based stages
========================================

The clock gate that the flow maps ``rop_clock_gate`` to was changed from the RVT to the LVT
``ICGx1``, since LVT gives the flops and clock cells. Both levels were rebuilt from synthesis with
``make slice-place slice-abstract top-place pictures THREADS=8``, which also took the slice's port
budgets as derived from the top placement.

.. csv-table::
   :header: Level,Cells at synthesis,WNS (ps),TNS (ps),Hold at FF (ps),SLVT share,Utilization
   :widths: 15 15 12 12 15 12 15

   rop_slice,"29,416",-8.5,-46,-1.0,5.4%,53.8%
   rop_top,"16,215",+20.2,0,+1.1,0.3%,

The slice lost 15 ps against run 5. Its worst paths now end on the wait-queue valid flags, through the
age select and the grant decision:

.. code-block:: text

   u_wait_queue.valid[11]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1112.25 1120.72   -8.47 (VIOLATED)
   stat_waited$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1107.58 1110.05   -2.47 (VIOLATED)
   retire_mask[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1117.18 1119.62   -2.44 (VIOLATED)

Both levels are within 5% of the period (the bar is -59 ps). The three worst slice paths are the
candidates for RTL fixes before freeze: the grant decision into the wait-queue valid flags, the grant
register into the write-queue merge, and the release lanes into the retire mask through the in-flight
lookup. Hold is repaired only after the clock tree. Not run here: trial global route of this run.
