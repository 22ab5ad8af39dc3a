First synthesis and the wait-queue depth
========================================

The first synthesis of ``rop_slice`` with the flow's script (``make slice-synth``, LVT, 850 MHz target
for ABC) mapped the slice at ``WQ_DEPTH`` 40 to 46,654 cells, 7,485 um² with the five macros. The
scoreboard write queues then held one 64-bit word per slot, which cost 2,048 flops. At the planned 52%
utilization this gave a 124.3 um square core.

.. code-block:: text

   === rop_slice ===
       46654 7.49E+03 cells
   Chip area for module '\rop_slice': 7485.431240
     of which used for sequential elements: 2070.068400 (27.65%)

The write queues were changed to merge per pixel (a 10-bit key and 8-bit set and clear masks a slot,
four slots a bank), and the dependency row of each wait-queue entry to a dependency count. The slice
then mapped to 33,261 cells at ``WQ_DEPTH`` 40. The top mapped to 12,473 cells of its own with the
slices as black boxes, in a flat synthesis without the flow's ABC script.

``WQ_DEPTH`` was then set to 32, the value in the allowed range of 32 to 48 nearest the planned
23,000 cells. The flow's synthesis at 32 gives 29,416 cells for the slice (5,076 um² with macros,
3,374 flops, 80 clock gates) and 16,215 for the top (2,287 flops), so the block holds about 251,500
cells against the planned 200,000.

.. csv-table::
   :header: Revision,WQ_DEPTH,Slice cells,Top cells,Block cells

   Word write-queue slots,40,"46,654",,
   Pixel write-queue slots and dependency counts,40,"33,261","12,473 (quick flat synthesis)",
   Same RTL,32,"29,416","16,215","251,543"

The testbench's ``overlap`` run gives a stall rate of 0.563 at 32 entries and 0.537 at 40. The
``workload`` run sustains 8.0 fragments per cycle at both depths.

Not checked: the per-unit figures in the specification come from per-module syntheses and are
estimates.
