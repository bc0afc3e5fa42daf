Top rebuilt with output repeaters, slew repeaters and the partition clock Vt stage
===================================================================================

The whole top was run again from its floorplan (``make final-expt_top``, six threads) on the partitions' current views (run record *Partitions after the clock pass*), so that none of its stages is an adopted one any more. Three flow changes went into the run, each aimed at one open item of the earlier top:

- Hand-off clock to out (10 to 25 ps early on 103 of 369 figures): the placement stage sets a ``BUFx4`` repeater (``port_repeater_outN``) at the pin of every output whose driver lies more than 50 um from it.
- Slew on ``input267/A`` (346.3 ps against 320 ps): the ECO's first pass sets a ``BUFx4`` repeater (``slew_repeaterN``) halfway along every other signal net whose loads lie more than 50 um from the driver and whose slew at SS reaches 300 ps.
- Flat hold at FF (-1.3 ps on the update partition's ``op_data[137]`` to ``bus_fields[137]``): the ECO buffers paths that a partition launches up to 20 ps of hold, the others up to 12 ps.

A fourth change came out of this run: a stage after the ECO that sets the partition clocks back on the clock pass's target by Vt (below). The stage outputs are in ``build/expt_top/logs`` and ``build/expt_top/reports``; the picture beside this record (``expt_top_eco.png``) is from ``make pictures``.

Placement to route
------------------

Placement set 79 output repeaters (the 75 north outputs of the ring and the completion link, ``cmd_credit``, and 4 ``scan_out`` pins in the south). Global routing had no overflow. The detailed route ended with no marker after 26 passes (4,086 markers after the first, 26 minutes).

.. list-table:: Flow's timing at each stage (ps)
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at SS
     - Hold WNS at FF
   * - Clock tree, after repair
     - +75.6
     - +13.4
     - +7.7
   * - Global route, after repair
     - +117.7
     - +11.4
     - +7.6
   * - Final (routed, extracted)
     - +98.2
     - -1.7
     - -5.5

ECO
---

The first pass read the extracted route. Its partition trim resized the update partition's last delay buffer (``BUFx4`` to ``BUFx12f``, 15.8 ps earlier) and gave slices 1, 2 and 3 an SLVT last buffer (3.9 to 8.4 ps earlier); slice 0 was kept. The port rule set one repeater (``ring_in_data[11]``, 342.5 ps), and the new slew rule nine:

.. code-block:: text

   slew_repeater0 on _4636_ from _8323_ (216.6 um to the farthest load, 314.7 ps slew at SS), 4 loads
   slew_repeater1 on net2909 from place2909 (127.8 um, 300.8 ps), 1 load
   slew_repeater2 on port_repeater_out_net71 from output428 (142.2 um, 309.7 ps), 1 load
   slew_repeater3 on port_repeater_out_net43 from output401 (140.9 um, 311.3 ps), 1 load
   slew_repeater4 on net5084 from wire5084 (92.2 um, 337.6 ps), 1 load
   slew_repeater5 on net5086 from wire5086 (116.7 um, 304.1 ps), 1 load
   slew_repeater6 on net5093 from wire5093 (86.4 um, 363.7 ps), 1 load
   slew_repeater7 on net5099 from wire5099 (74.4 um, 371.4 ps), 1 load
   slew_repeater8 on net5102 from wire5102 (86.0 um, 300.8 ps), 1 load

Two of them sit on the long nets between a north output's buffer and its new pin repeater, which ``repair_design`` at placement had not split. The pass rerouted 28 nets, with no marker after 6 router passes, and then read the partitions at -0.8 to +5.6 ps from the top's mean at SS, slice 0 at -7.7 ps.

The second pass swapped 129 cells to a slower Vt, added 53 slew buffers and 272 hold buffers in four rounds (155, 102, 14 and 1 endpoints; 35 of them only under the 20 ps of paths from a partition), and rerouted 625 nets (4,102 markers after the first pass, none after the tenth). No pin was over the slew limit afterwards. The stage took 39 minutes.

Partition clocks after the ECO's route
--------------------------------------

Flat timing on the ECO's output (``FLAT_TIMING_OUTPUTS=build/checks/flat_flow make flat-timing``) failed: core skew 100.6 ps at SS (limit 100 ps) and hold -5.6 ps at FF, from ``scan_in[8]`` into the update partition's chain. It read the update partition's registers 29.8 ps after the top's at SS, where the ECO's first pass had left them at +5.6 ps. Reading the ECO's database with the first pass's parasitics and with the final ones showed why: all five delay chains hang on one leaf net, ``clkbuf_leaf_0_clk`` (``BUFx8``, 57 fF, 100 to 122 ps of slew at SS), and the last incremental route had rebuilt parts of it. At SS the update partition's pin went from 414.8 to 435.3 ps, slices 1 and 3 from 400.5 and 400.9 to 384.6 and 385.1 ps.

The ECO now keeps its outputs as ``6_final_eco.*``, and a new stage, ``top_clock_vt.tcl``, sets each partition back on the first pass's target by the Vt of its delay buffers alone, which keeps every wire, then refills and writes ``6_final.*``. It swapped 13 buffers:

.. code-block:: text

   u_update: registers at 700.4 ps (+26.3 from the top's mean), target 680.1 ps; 5 buffers LVT to SLVT; now at 680.2 ps (+6.1)
   u_slice0: registers at 669.3 ps (-4.8), target 679.5 ps; 1 to RVT, 1 to SLVT; now at 679.7 ps (+5.6)
   u_slice1: registers at 661.5 ps (-12.6), target 679.5 ps; 1 to RVT, 1 SLVT back to LVT; now at 679.6 ps (+5.5)
   u_slice2: registers at 674.7 ps (+0.6), target 679.5 ps; 1 SLVT back to LVT, 1 to SLVT; now at 677.8 ps (+3.7)
   u_slice3: registers at 662.0 ps (-12.1), target 679.5 ps; 1 to RVT, 1 SLVT back to LVT; now at 680.2 ps (+6.1)
   setup at SS +73.2 ps, hold at SS +15.8 ps, hold at FF +6.8 ps (before: +70.0, +15.9, +1.3)

The ECO was not run again for this: its outputs were renamed to ``6_final_eco.*`` by hand, as the new rule would have written them, and ``make final-expt_top`` then ran only the new stage and the GDS.

Flat timing
-----------

``FLAT_TIMING_OUTPUTS=build/checks/flat_flow make flat-timing`` on the final netlists and the flow's extraction of the three levels (the slice and update partition unchanged since the run record *Partitions after the clock pass*):

.. code-block:: text

   Corner Mode     Setup (ps)       TNS (ps)    Hold (ps)       TNS (ps) Core skew (ps)    No RC   No load  Result
   SS     func           40.8            0.0         15.1            0.0           69.5        0      1976  PASS
   SS     shift         425.1            0.0         15.1            0.0           69.5        0      1976  PASS
   FF     func          245.2            0.0          0.6            0.0           66.7        0      1976  PASS
   FF     shift         586.8            0.0          0.6            0.0           66.7        0      1976  PASS

The partitions' registers sit 6.6 to 10.8 ps after the top's at SS and 0.7 to 21.0 ps at FF (the update partition). The worst hold path at FF (+0.6 ps) is inside slice 0, a scan shift path from ``lane_5[154]`` to ``epoch_4[4]/SI``, which the slice's own sign-off reads at the same margin. The table is in ``runs/flat_timing.txt``.

Hand-off check
--------------

``make handoff`` and ``make handoff-check`` on the final top: clock to out now agrees within 2.2 ps at every corner (worst ``scan_out[3]``), and input setup and hold within 0.01 ps, so the check passes at SS, TT and FF. The layout part passes (451 pins, 529 rectangles, outline). The earliest clock to out, which the check lists but does not hold to the tolerance, is still up to 20.8 ps earlier in the netlist than in the model (``cpl_data[0]`` at SS).

.. code-block:: text

   SS     clock_to_out         123             2.21  scan_out[3] to clk             0
   TT     clock_to_out         123             2.03  scan_out[3] to clk             0
   FF     clock_to_out         123             2.01  scan_out[3] to clk             0
   PASS handoff_check: the A0 models match the netlist within 10.0 ps at SS, TT, FF
   PASS handoff_layout: the 451 pins and the outline of the abstract match the layout

Sign-off
--------

``signoff run signoff/expt_top.toml -j 4 --record`` on the final top, with no row left in ``signoff/pending`` for the top, ended **SIGNOFF PASS**: 29 checks passed, DRC (194 of 968 windows) and LVS among them, in about 73 minutes beside B0's stages and the partitions' clean rebuild (runs/expt_top_signoff.txt). A first whole run on the ECO's output before the partition clock Vt stage was stopped once that stage was written.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top after the clock pass
     - Rebuilt top
   * - Setup WNS at SS, hold WNS (worst corner)
     - +85.4 ps, +6.2 ps
     - +72.8 ps, +6.8 ps (FF)
   * - Slew pins over 320 ps
     - 1 (``input267/A``, 346.3 ps)
     - 0
   * - Port register skew
     - 20.3 ps
     - 20.1 ps
   * - Mean clock arrival (``clk``, SS, TT, FF)
     - 649.1, 488.6, 397.7 ps
     - 634.6, 478.9, 390.5 ps
   * - Mean clock arrival (``ring_clk``, SS, TT, FF)
     - 229.4, 169.7, 137.4 ps
     - 229.2, 168.3, 135.4 ps
   * - IR drop (limit 1.6%)
     - 1.10%
     - 1.09%
   * - Power
     - 206.2 mW
     - 206.2 mW
   * - Top cell area without partitions and fill
     - 1,360 um2
     - 1,369 um2

The scan flush through the chip top's 12 chains passed on the final netlists (``make scan-shift-expt_top``, 435 s), and ``make measure`` passed its 23 items.

Release bars
------------

``signoff run signoff/LEVEL.toml --release`` on the same layouts, each into its own folder, ended SIGNOFF PASS at every level and for B0: the slice (29 checks) and the update partition (28) with three threads each, the top (30) and B0 (31) with four threads each, side by side, in about 66 minutes (runs/expt_slice_release.txt, runs/expt_update_release.txt, runs/expt_top_release.txt, runs/expt_top_b0_release.txt). These are not the runs of a clean ``make signoff``, and release 1.0 is not declared on them.
