Top power grid
==============

The first whole sign-off run of the top read a static drop of 5.32% on VDD and 4.31% on VSS, against 1.6%, with the supplies fed at the bumps. The average drop was only 2.1 mV, so the loss was local.

Cause
-----

The drop analysis represents a hardened partition by one node for each supply pin and joins it to the centre of every shape of that pin. The slices' abstracts gave each M6 strap as one rectangle 172 um long, so every strap's current entered at the block's centre line and ran along M6 from the nearest top M7 straps. The currents in sign-off's report show it on the strap at y = 114.16 um in ``u_slice1``:

.. code-block:: text

   M6,313.8800,114.1590,M6,324.6800,114.1590,7.986e-04
   M6,324.6800,114.1590,M6,327.9840,114.1590,3.173e-03
   M6,327.9840,114.1590,M6,335.4800,114.1590,1.808e-03

At 1.32 ohm/um, the last 3.3 um to the centre alone cost about 14 mV. The top's own cells beside that centre line, in the spine, read 22 mV, because each slice's 69 mA was drawn from the two M7 pairs nearest to its centre.

Fix
---

``flow/scripts/views.tcl`` now writes each M6 supply strap of an abstract as pieces 5.4 um long, overlapping by 0.3 um, which is the same metal. The top's drop estimate (``flow/scripts/top_ir.tcl``, OpenROAD's solver with the bump feed points of the sign-off configuration) was first run on the database of the earlier sign-off run, where it gave 5.31% and 4.31%, the same as sign-off. The estimate assumes an activity of 0.2 and clocks every register at full rate, so the top's own cells draw 24 mW in it, where sign-off's simulated activity gave them 4.5 mW.

A second cause appeared once the top's cells were placed. The flops at the west end of the spine and in the south-west region drew their current along the 0.544 um M7 straps from M8 straps 21.6 um apart. ``flow/scripts/top_grid.tcl`` therefore puts the M8 and M9 pairs every 10.8 um, which also puts two M9 straps of a rail under many bumps.

.. list-table::
   :header-rows: 1

   * - Database
     - Partition abstracts
     - M8 and M9 pitch
     - Worst VDD drop
     - Worst VSS drop
   * - Earlier routed top (sign-off run)
     - Whole straps
     - 21.6 um
     - 5.32%
     - 4.31%
   * - Earlier routed top (estimate)
     - Whole straps
     - 21.6 um
     - 5.31%
     - 4.31%
   * - New floorplan, grid stage, no cells (estimate)
     - Pieces
     - 21.6 um
     - 0.82%
     - 0.79%
   * - New floorplan, placed (estimate)
     - Pieces
     - 21.6 um
     - 4.34%
     - 5.39%
   * - New floorplan, placed (estimate)
     - Pieces
     - 10.8 um
     - 3.13%
     - 3.70%

In the placed estimates the worst drop is in the south-west region (around x = 50 um, y = 90 um), where 1,423 cells in 420 um2 draw 5.8 mW at the estimate's activity. Sign-off gave the same kind of flops 0.02 to 1.8 uW each against the estimate's 13 uW, so the placed figures overstate the top's own share several times over.

Not checked
-----------

The placed estimates used the partitions' views from their placed databases and were made before the top's clock tree existed. Sign-off has not judged the new grid. Its result is in the top's run record once the rebuilt top has been through sign-off.
