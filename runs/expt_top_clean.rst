Top rebuilt on the clean partitions
===================================

The clean slice and update partition (run record *Slice rebuilt from a clean checkout*) give the top new views, so the top was built again from its synthesis by ``make signoff`` in a clean clone of the project (commit d9c9ec7, started 19:19 on 2026-12-26, six threads), and B0 after it. This record covers that top. Figures come from the clean build's logs and reports (``build/expt_top/reports/final_summary.txt``, ``eco_summary.txt``, ``route_drc.rpt``, ``eco_route_drc.rpt``) and from one whole sign-off run of the top on it (``signoff run signoff/expt_top.toml -j 4``, run beside the B0 build).

Stages
------

The layout after the final stage, before the ECO, is runs/expt_top_clean_final.png (written by the final stage).

.. list-table:: Clean top, by stage
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - written at 17:34, run on its own beside the partitions' ECO
   * - Floorplan to global route
     - 19:25 (floorplan) to 19:51 (global route), the clock tree at 19:29
   * - Detailed route
     - ended 20:23, 30 min 40 s; 4,049 markers after the first iteration, 2 from iteration 11 on and 1 from iteration 48 on; the stage ended with that marker
   * - Final stage, before the ECO
     - setup +74.0 ps at SS, hold +2.2 ps at SS and FF; worst register clock pin slew 79.2 ps at SS
   * - Routed ECO
     - 275 cells new, resized or moved (217 hold buffers, 1 resized), 524 nets rerouted; setup +13.5 ps at SS, hold +20.2 ps at SS and +2.2 ps at FF; its two routes ended with 1 and 2 markers
   * - Partition clock pins by Vt
     - 8 delay buffers given another Vt; the partitions' registers sit -1.8 to +1.9 ps from the top's mean at SS

Sign-off
--------

The top's run ended SIGNOFF FAIL on three checks, each with one item; the rest passed, among them slack, IR, LVS, DRC, equiv and rtl.

.. list-table:: Clean top, sign-off misses
   :header-rows: 1

   * - Check
     - Tool's line
     - Cause, as read in the layout
   * - routing
     - ``fail rules/Short/M6: 1 ... _0818_ and inst:u_slice0 at 62.099 123.280 um``
     - Net ``_0818_`` (from ``cmd_data_1[67]`` in the spine to ``hold5017`` in the west channel) runs on M7 at x 62.096 um, 0.6 um inside slice 0's west edge (x 61.5 um), from y 111.9 to 123.3 um, and drops a via to M6 there. The slice's abstract blocks M6 from 0.54 um inside its outline, so the via lands in the obstruction. The global router blocks M7 over the partitions, but its gcells at a partition's edge reach over the outline. The detailed route left this marker from its 48th iteration on, and the ECO's two routes, which routed the net again, ended with the same short (2 markers on it after the last). The route stages check only that every net is routed, so the flow went on with it.
   * - electrical
     - ``fail slew/func/SS: 1 pins over; worst slew_repeater6/A 0.4191 ns (at most 0.32)``, and the same pin at TT and FF in both modes
     - ``slew_repeater6`` was set by the ECO's slew pass on net ``net5123`` (from ``wire5123`` at x 17.8, y 101.8 um to ``wire5122`` at x 51.0, y 182.2 um, 309.9 ps at SS before) at the Manhattan midpoint, x 51.0, y 142.0 um, in the channel west of slice 0. The routed net ``net5123`` does not take that way: it runs west to x 1.1 um, up the die's west edge on M3 to y 213 um, east along the top edge and down the channel on M5 to the repeater, several times the 73 um between its pins. The ECO reads this pin at 419.1 ps after its route (``eco_after_electrical.txt``) and does not act on it. The channel at x 50 to 61.5 um, where the ring and command-link nets run north, is where the ECO's earlier port repeaters did not converge either (top_eco.tcl).
   * - clocks
     - ``fail slew/func/TT: 65.987 ps (at most 60), line_valid[6]$_SDFF_PN0_/CLK; 1 of 1804 pins over``, and the same in shift
     - The clock tree put ``line_valid[6]`` (x 323.9, y 104.5 um) on leaf ``clkbuf_leaf_54_clk_regs`` (``BUFx8``, x 404.7 um), whose other five registers (``u_merge.candidate[*]``) sit at x 420 to 421 um: 81 um from its driver. At SS the pin reads 79.2 ps, the only register pin over 60 ps (the final stage's summary gives that worst figure). The flow times SS and FF only, and nothing in it limits a clock pin's slew.

Setup at SS read +74.0 ps before the ECO, -1.9 ps after its clock pass (partition clock trim, port and slew repeaters) and +13.5 ps after its setup repair; which path moved was not read. The earlier top passed at +72.8 ps.

Fixes, and a first run of them
------------------------------

The flow was changed at each cause (``top_route_block.tcl``, ``top_route.tcl``, ``eco.tcl``, ``top_eco.tcl``):

- The detailed router gets an M7 obstruction over each partition's outline while it runs, at the route stage and in every ECO route, as the global router already blocks M7 there. The obstructions are taken out before the database is saved. The top's route stage, and every ECO route, now stop when the router leaves a marker; an ECO route first routes the signal nets named in the markers again, twice at most.
- After the ECO's clock pass is routed and extracted, a slew repeater whose input or loads see more slew at SS than its net did before is taken out again, and the net joined up as it was.
- The clock pass moves a register whose clock pin exceeds 60 ps of slew at SS onto the nearest other leaf that clocks the top's own registers. SS is the slowest corner, so a pin within 60 ps there is within sign-off's 60 ps at TT.

These ran once, in a scratch copy of the clean build (the partitions' stages taken as built, since their ECO has no route and the changed ``eco.tcl`` does not act there; the top's stages from the detailed route on, six threads):

.. list-table:: Scratch run of the fixes on the clean top
   :header-rows: 1

   * - Stage
     - Before the fixes
     - With the fixes
   * - Detailed route
     - 30 min 40 s; 4,049 markers after the first iteration, the ``_0818_`` short left at the end
     - 18 min 58 s; 5,008, 832, 583, 103, 19, 16, 15, 15, then 0 markers
   * - Final stage
     - setup +74.0 ps, hold +2.2 ps
     - setup +62.4 ps, hold +2.2 ps
   * - Clock pass
     - route ended with 1 marker
     - ``line_tag[18]`` (65.3 ps at SS) moved to a leaf 4.4 um away; ``line_valid[6]`` (79.2 ps at SS) not moved, since no leaf's output arrived within 10 ps of its own leaf's; 15 slew repeaters set; route ended with 0 markers
   * - Slew repeaters taken out
     - (none checked)
     - 0 of 15
   * - ECO route
     - ended with 2 markers
     - first run: 3,455 markers after the first iteration, 1 from the 13th on (a short on M3 between ``net3870`` and VDD at x 33.0, y 108.3 um); it was stopped there, and the retry of marked nets was added. Second run, the same route: the marker held from iteration 19 to 34 and cleared at the last, 0 markers, so no retry was needed
   * - After the ECO and the Vt stage
     - setup +13.5 ps, hold +2.2 ps at FF
     - setup +66.5 ps, hold +22.4 ps at SS and +5.7 ps at FF; 223 hold buffers, 536 nets rerouted

``signoff run signoff/expt_top.toml --only routing,electrical,clocks,slack`` on the scratch top (a partial run, not a sign-off): routing, electrical and slack passed (setup +61.0 ps, hold +5.7 ps); clocks failed on the same pin, ``line_valid[6]`` at 65.9 ps at TT. The ECO's log says why: ``line_valid[6]$_SDFF_PN0_/CLK: 79.2 ps, no leaf within 10.0 ps``. That first version of the sink move took only leaves whose output arrives within 10 ps of the register's own leaf's. It now takes the nearest other leaf that clocks the top's own registers, so the register arrives inside the range of the top's registers. The partial run's output is runs/expt_top_scratch_partial.txt. The scratch ECO was then run again with the committed scripts of commit f8c40a1: it moved ``line_tag[18]`` (65.3 ps at SS) to a leaf 4.4 um away and ``line_valid[6]`` (79.2 ps at SS) from ``clkbuf_leaf_54_clk_regs`` to ``clkbuf_leaf_73_clk_regs``, 1.9 um away, took out no slew repeater, and its routes ended with 0 markers; after the Vt stage, setup +58.0 ps, hold +23.6 ps at SS and +7.2 ps at FF in the flow. The same partial run then passed all four checks: routing, electrical, clocks (16 of 16) and slack, with setup +52.6 ps and hold +7.3 ps (runs/expt_top_scratch_partial2.txt). This is not a sign-off: the other checks, B0 on this top, and the record were not run. The scratch top's folder, stamps included, was copied into the clean build for the next ``make signoff``, which takes it as built, since its stamps match the committed scripts and the partitions' views.

B0, the sign-off runs, the hand-offs and the project's checks on this top are in the run record *Clean make signoff*.
