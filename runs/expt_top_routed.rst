Top routed on the rebuilt partitions
====================================

The top was taken from floorplan to GDS on the abstracts and views of the routed partitions (``runs/partitions_routed.rst``), with eight threads. The update partition is 0.43 um narrower after its second synthesis, so the die is now 433.458 x 214.110 um (2.02:1). The grid is the one of ``runs/expt_top_power_grid.rst``, with the rail stacks at an 80 nm cut pitch, since the default V6 arrays broke V6.S.1-2-3 in the earlier top's DRC.

Clock tree
----------

Each partition's ``clk`` pin is now delayed only until its flops, at the pin's arrival plus the insertion delay of its view, are clocked no earlier than the top's registers. Before, the pins were held 150 ps ahead of the top's registers, which put the partitions' flops 72 to 175 ps after them. On the final stage's extraction at SS:

.. code-block:: text

   Top clk registers: 1163, arrival at SS 585.4 to 640.1 ps, mean 618.8 ps
   u_update  clk pin 359.6 ps, insertion 252.1 ps, flops at 611.7 ps (-7.1 ps from the top mean)
   u_slice0  clk pin 355.4 ps, insertion 279.2 ps, flops at 634.6 ps (+15.8 ps from the top mean)
   u_slice1  clk pin 310.8 ps, insertion 279.2 ps, flops at 590.0 ps (-28.7 ps from the top mean)
   u_slice2  clk pin 355.2 ps, insertion 279.2 ps, flops at 634.4 ps (+15.6 ps from the top mean)
   u_slice3  clk pin 388.5 ps, insertion 279.2 ps, flops at 667.7 ps (+49.0 ps from the top mean)

These are mean figures from the views. The flat skew over every register pair is measured by ``make flat-timing``, which has not been run on this set.

Routing and ECO
---------------

Global routing had no overflow, and detailed routing ended with no marker after 16 minutes (3,524 markers after the first pass). The final stage read setup at +81.4 ps at SS and hold at -3.5 ps at FF (14.3 ps in all). The ECO stage swapped 136 cells on short paths to their slower Vt twin, resized 53 and added 180 hold buffers for a 12 ps margin. Its route stopped once on a pin without access point and routed clean after the stage cleared that cell's nets.

.. code-block:: text

   eco_after SS setup: worst slack 77.1 ps, TNS 0.0 ps
   eco_after SS hold: worst slack 12.8 ps, TNS 0.0 ps
   eco_after FF hold: worst slack 9.9 ps, TNS 0.0 ps
   242 cells new or resized (53 resized, 180 hold buffers), 487 nets rerouted

Sign-off
--------

The whole sign-off run passed slack, IR, clocks, corners, macros, constrained, crossings, rtl, equiv, lvs, routing, bench, coverage and gatesim. The drop is 1.25% on VDD and 0.85% on VSS against 1.6%, down from 5.32% and 4.31%. Slew fails on 22 pins:

.. code-block:: text

   fail slew/func/SS: 22 pins over; worst place2622/Y 0.3896 ns (at most 0.32), place2572/Y 0.3867 ns (at most 0.32)

They are placement buffers on long top nets, which the ECO's ``repair_design`` with a 10% margin on the flow's own extraction did not see. The ECO was run again from ``6_final_preeco`` with a 25% margin for the top and with the Vt swaps ahead of the incremental global route. It swapped 132 cells, resized 137, added 180 hold buffers and rerouted 690 nets, again after one stop on a pin without access point. The second sign-off run passed every check that the first passed, with the drop at 1.30% on VDD and 0.90% on VSS, and slew failing on 4 pins:

.. code-block:: text

   eco_after SS setup: worst slack 75.1 ps, TNS 0.0 ps
   eco_after FF hold: worst slack 9.0 ps, TNS 0.0 ps
   fail slew/func/SS: 4 pins over; worst place2678/Y 0.3504 ns (at most 0.32), place2624/Y 0.3386 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Item
     - Earlier top
     - This top
   * - Setup at SS
     - +57.1 ps before its ECO
     - +81.4 ps before its ECO, passes after it
   * - Hold at FF
     - -18.8 ps on 4 endpoints
     - passes
   * - Slew over 320 ps at SS
     - 76 pins
     - 22 pins after the first ECO, 4 after the second
   * - Worst drop, VDD and VSS
     - 5.32% and 4.31%
     - 1.25% and 0.85% (first ECO), 1.30% and 0.90% (second)
   * - Router markers
     - 0
     - 0

Not checked
-----------

The top was placed and routed on the update partition's views from its database before its ECO. The sign-off run read the views written after it, which differ by two cells swapped to their slower Vt twin inside the partition. In the second sign-off run the DRC deck passed on 194 of the die's 968 windows, with none of the V6 markers that the earlier top's rail stacks had. ``levels`` fails because the update partition's own run fails, and the run is not recorded yet (``runs/expt_top_signoff.txt``).
