=====================================
kosciuszko-rop interlock integration
=====================================

The interlock is one hard block, ``rop_top``, of 495.504 x 250.560 um on ASAP7, with eight copies of
the hardened slice ``rop_slice`` inside. It runs its core at 850 MHz on ``clk`` and its AHB-Lite
register block on ``hclk``. The GPU carries two blocks, one for each shader cluster. This note gives
what you need to place the block on a die, connect it and time it. The interface specification
gives the ports, registers and transfer rules, and the design specification explains how the block
works.

Every timing, power and IR figure here rests on the abstract SRAM models (typical views only,
derated by 10%) and is an estimate.

Views
-----

``make handoff`` builds the views of both levels from the parity ECO's routed databases
(``build/rop_slice_eco/8_eco.odb`` and ``build/rop_top_eco/8_eco.odb``) into
``build/handoff/rop_slice`` and ``build/handoff/rop_top``, with a ``MANIFEST`` that lists each file's
size and SHA-1. The layouts must be built first (``make layouts eco-layouts``); the hand-off never
starts a rebuild, and a missing database stops it. The source databases are make variables, so
``make handoff HANDOFF_SLICE_DB=build/rop_slice/7_eco.odb HANDOFF_TOP_DB=build/rop_top/7_eco.odb``
builds the views of the frozen layouts.

.. csv-table::
   :header: View,Files,Notes
   :widths: 18 34 48

   GDS,``LEVEL.gds``,"The top's GDS holds the slice's, merged"
   LEF,``LEVEL.lef``,"Abstract with the supply pins, the slice's straps in 5.4 um pieces"
   Liberty,"``LEVEL_ss.lib``, ``LEVEL_ff.lib``, ``LEVEL_tt.lib``","One OpenROAD session for each corner, from the extracted layout with propagated clocks. The slice's inputs carry a 320 ps slew limit, the top's carry none."
   Netlist,"``LEVEL.v``, ``LEVEL_pg.v``","Without supply pins and physical cells for timing and simulation, and with them for LVS"
   SPEF,"``LEVEL_ss.spef``, ``LEVEL_ff.spef``, ``LEVEL_tt.spef``","One extraction with the kit's rules and via resistances. The kit has one rule set, so the three files are equal."
   SDC,"``LEVEL_func.sdc``, ``LEVEL_shift.sdc``","The constraints as read on the final layout and written out, with the port budgets as plain delays"

Corners are SS (0.63 V, 100 C) for setup, power and the static IR drop, FF (0.77 V, 0 C) for
hold and TT (0.70 V, 25 C) for clock slew.

Clocks and resets
-----------------

.. csv-table::
   :header: Port,Period,Notes
   :widths: 15 15 70

   ``clk``,"1,176 ps",Core clock. Enters at the south edge centre and runs up the centre channel to a trunk along the spine.
   ``hclk``,"2,500 ps","AHB clock, asynchronous to ``clk``. The crossings are the block's own (two-flop synchronizers and a request and acknowledge handshake)."
   Both in shift mode,"10,000 ps","Scan shift at 100 MHz, with ``scan_en`` high"

Constrain the two clocks as asynchronous. The block's constraints use 8 ps of hold and 35 ps of
setup uncertainty on each.

``rst_n`` is the asynchronous core reset. Hold it low for at least 2 ``clk`` cycles. The block
synchronizes it, clears every slice's scoreboard and raises ``frag_ready`` about 136 cycles after
``rst_n`` rises (at most 160). A core reset cancels every fragment ID, so the rasterizer and the
shader cluster must follow the rules of the interface specification, section Core reset alone.
Software needs a way to drive ``rst_n``, because a core reset is the recovery from a release-table
parity error, and it is also needed before traffic after any scan operation.

``hresetn`` is the AHB reset, asserted asynchronously and released with ``hclk``.

Port timing
-----------

The block's port budgets count from the mean clock arrival at its registers. Drive the inputs with
the equivalent of ``BUFx4_ASAP7_75t_R`` and keep the load on each output at or below 5 fF, as the
sign-off assumes.

.. csv-table::
   :header: Ports,Outside the block,Mode
   :widths: 30 30 40

   ``frag_*`` (west),470 ps in and out,func
   "``rel_*``, ``wake_*`` (east)",765 ps in and out,func
   ``ahb_*`` (south),"1,250 ps in and out, of ``hclk``",func
   ``hresetn``,"1,250 ps",func
   ``scan_en``,235 ps,func
   Every port,"4,000 ps",shift

Per-slice budgets
-----------------

Each slice was hardened against these budgets, which split every path between a slice pin and the
top. They matter only if you reuse the slice elsewhere.

.. csv-table::
   :header: Slice ports,Outside the slice,Inside
   :widths: 40 30 30

   "``rls_*``, ``gnt_*``, ``rst_n``",823 ps,318 ps
   ``scan_in``,941 ps,200 ps
   "``in_*``, ``scan_en``",706 ps,435 ps
   "``err_*``, ``stat_*``, ``scan_out``",706 ps,435 ps

Pin order
---------

The pin order of both levels is the table in the pin order document, which ``make pin-table``
generates from the routed databases. The slice has its 115 signal and clock pins on the north edge
on M5. The top has the fragment ports on the west edge, the release and wake ports on the east edge,
and the clock, reset, AHB and scan ports on the south edge.

Supply
------

The top's supply pins are its M9 mesh straps, ``VDD`` and ``VSS`` at 0.7 V nominal. The top routes
signals on M2 to M7 and carries its mesh on M8 and M9, so the chip's grid joins the block on M9
only. Inside, the top's M6 straps join the slices' M5 straps.

The static IR drop limit of 3% of the supply is shared: 1.0% inside a slice and 2.0% in the top,
from the block's M9 pins. The chip's grid must hold the drop to the block's pins within its own
budget. At SS (0.63 V, 100 C) the block draws about 339.3 mW, of which each slice draws about
41.4 mW, and the static drop is 0.77% (4.84 mV) inside a slice and 0.71% (4.48 mV) in the top
(runs 53, 55, 57 and 59, estimates; 340.0 mW with the parity ECO).

Two blocks on one die
---------------------

The two blocks are independent, with their own ``clk``, ``hclk``, resets, AHB slave ports and
supply pins. Place each next to its shader cluster with the east edge toward it and the west edge
toward the rasterizer. Nothing is shared between them, so their clocks may be distinct or the same
net, and each must have its own AHB address range. Two blocks draw about 0.7 W at SS (estimate).

Release-table parity ECO
------------------------

After sign-off every release-table entry carries a parity bit, checked on every read. A failing
check holds the slice's ``err_parity`` high until the core reset, stops that slice's wakes and sets
``STATUS.parity_error``. The interface specification, section Release-table parity, gives the rule.
The ECO keeps the block's outline, pins and supply pins, so the views above keep their shape. Its
layout and sign-off figures are in the README.
