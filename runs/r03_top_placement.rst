Top floorplan and placement
===========================

The top places the slice as a hard macro from its abstract, with Liberty views written from the placed
slice in one session a corner. The die is 490.3 x 248.4 um: eight slices of 105.8 um in two rows of
four, channels of 10.85 um, a 30.24 um spine, a 21.6 um west strip and an east strip of about 13 um.

The first placement missed by 191.3 ps on the path from ``hresetn`` into the first stage of its
synchronizer in the ``clk`` domain. The functional constraints had bounded every path between the two
clocks to one ``clk`` cycle, while ``hresetn`` already spends the 1.25 ns bus budget outside.

.. code-block:: text

   u_status_sync.u_hresetn_sync.first_stage$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1147.51 1287.53 -140.03 (VIOLATED)

The bound on that path was set to one ``hclk`` cycle, which it reaches through the synchronizer, and
``scan_en`` was given 20% of the cycle outside so that the top can spread it to every slice. The top
then placed at +24.6 ps with no failing endpoint. The worst path runs from the credit return in a
dispatch unit to ``wake_valid``. Global routing gives about 5% use of M2 to M7 and no overflow. The
clock net is not buffered before clock tree synthesis.
