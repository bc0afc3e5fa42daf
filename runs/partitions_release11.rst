Partitions of release 1.1 from an empty build
=============================================

Both partitions were built from synthesis of the RTL frozen at commit 8bae3b7, in a ``build/`` folder that started empty on a new machine, by ``make final-expt_slice`` and ``make final-expt_update`` at six threads each, side by side. The build started at commit d6074b2 on 2026-12-29 at 03:53 UTC. Synthesis, floorplan, scan and placement ran once; the clock tree stage was changed twice after reading its results (below), and both partitions were rerun from it each time, since its script is shared.

Clock tree stage
----------------

Figures from ``build/LEVEL/logs/cts.log``, on the stage's placement estimates at SS.

.. list-table::
   :header-rows: 1

   * - Slice, commit of ``cts.tcl``
     - Registers before balancing
     - Registers and SRAMs around their mean
     - Port register skew
     - Worst clock pin slew
   * - 3c2a8a0 (far registers on a leaf of their own)
     - 258.0 to 387.0 ps
     - -20.5 to +65.6 ps (mean 322.2 ps)
     - 84.8 ps
     - 42.4 ps
   * - e0c8916 (the builder's long-wire buffers taken out)
     - 258.0 to 322.8 ps
     - -19.7 to +13.3 ps (mean 321.3 ps)
     - 23.7 ps
     - 42.4 ps
   * - 2382dd3 (heavy leaves split)
     - 258.0 to 322.8 ps
     - -19.7 to +13.3 ps (mean 321.3 ps)
     - 23.8 ps
     - 38.0 ps (an SRAM clock pin; registers 27.9 ps)

- At 3c2a8a0 the stage gave 30 registers of the slice 17 new leaves, since legalization had left them more than 20 um from their leaf (3 registers on 3 leaves in the update partition). The 300 latest registers (387 ps) hung on 11 leaves at x 132 to 145 um, y 3 to 30 um, below ``clkbuf_5_20__f_clk_regs``, which stood at x 65.2 um, y 77.0 um. The tree builder's long-wire repair had put ``wire4472`` between that driver and its leaves, so the driver had one load and the upper-level move, which passes over single-load buffers, left it there.
- At e0c8916 the stage takes such buffers out before the move. The driver then moved to its leaves, and the latest registers came to 322.8 ps before balancing.
- The worst estimated clock pin slew was 42.4 ps, on the registers of hash-key word 3.1 around a leaf at x 58.0 um, y 34.6 um. The slice's first build had read 38.7 ps here and 68.4 ps at SS on the routed layout. At 2382dd3 a leaf whose registers see more than 30 ps is split: 12 splits in two rounds, all in hash-key words. Registers then read at most 27.9 ps; the four SRAM clock pins read 36.4 to 38.0 ps, as in earlier builds, whose routed SRAM pins passed sign-off's clock slew limit.
- The update partition's figures were the same at all three commits: registers -21.4 to +15.1 ps around their mean of 314.5 ps, port register skew 34.7 ps, worst clock pin slew 24.0 ps; no heavy leaf.
- The rail move found 33 clock drivers of the slice past the last via stack of a rail and moved 33 in one round; in the update partition 106 and 116 in three rounds, none left.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Overflow
     - Wire length
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - Slice, repaired
     - 0
     - 380,877 um
     - +3.0 ps
     - +10.0 ps
     - -4.3 ps
   * - Update partition, repaired
     - 0
     - 188,164 um
     - +0.5 ps
     - +16.8 ps
     - +5.8 ps

Both worst setup paths end at a clock gate's enable: the slice's at ``u_regs.g_hash_key[2].g_word[2].u_gate.u_icg``, the update partition's from ``cmd_valid`` at ``u_queue.g_entry[3].u_gate.u_icg``. The slice's hold miss at FF is a scan path from ``u_regs.g_mask[1].g_word[0].value[9]`` to ``u_regs.g_mask[1].g_word[2].value[9]``, whose capture clock is 33.8 ps later than its launch clock; the routed ECO mends hold by Vt.

Detailed route
--------------

Figures from ``build/LEVEL/logs/route.log``. Both partitions ended with no marker.

.. list-table::
   :header-rows: 1

   * - Level
     - Time
     - Markers after each iteration (0, 1, 2, ...)
   * - Update partition
     - 2 h 27 min (04:29 to 06:56), iterations 0 to 3 1 h 44 min
     - 9365, 1532, 1041, 57, 15, 13, 13, 0
   * - Slice
     - 4 h 5 min (04:31 to 08:36), iterations 0 to 3 2 h 11 min
     - 18576, 6277, 5176, 1113, 638, 418, 347, 208, 137, 136, 45, 26, 24, 24, 1, 1, 0

The slice missed the aim of no marker after its tenth iteration (136 after iteration 9, 45 after iteration 10). Its early iterations kept about six threads busy (iteration 0: 3 h 16 min of processor time in 33 min), its late ones about two. Iteration 14 took 31 minutes for 24 markers in the strip by the bus pins.

Routed ECO
----------

Figures from ``build/LEVEL/logs/eco.log``, on the routed parasitics.

.. list-table::
   :header-rows: 1

   * - Level, step
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - Update partition, before
     - -10.1 ps
     - +16.1 ps
     - +3.1 ps
   * - Update partition, after
     - +10.1 ps
     - +16.9 ps
     - +4.6 ps
   * - Slice, before
     - -24.1 ps
     - -12.6 ps
     - -7.0 ps
   * - Slice, after its clock pass
     - -23.5 ps
     - -5.0 ps
     - -6.1 ps

- Update partition: no leaf lost a delay buffer and the own window held without a swap (-26.2 to +19.0 ps at SS, -13.3 to +10.9 ps at FF around the means). The setup and hold passes swapped 17 cells to a slower Vt and 1 to a faster one (``command_class[0]`` to ``stash_match[3]``), and the slew pass split one net. Rerouting its 2 nets ran the whole block's detailed route again, 1 h 12 min (06:58 to 08:10). The GDS and the views followed. Its sign-off run (next section) passes every check but ``record``.
- Slice: the routed registers sat at 275.4 to 378.8 ps at SS around their mean of 305.2 ps. The leaves later than the window lost 34 delay buffers, all below the clock gates of hash-key words 2.0, 2.2, 2.3, 3.0 and 3.1 and mask words 1.2 and 1.3. Routing their 15 nets again ran the whole block's route: iteration 0 took 23 min (805 markers), iteration 1 24 min (411), and the route ended at 10:06, 85 minutes after it began. The own window pass then swapped 41 clock cells and left -26.7 to +42.8 ps at SS and -12.6 to +40.4 ps at FF, a miss of the 30 ps own window at both corners. The hold pass swapped 26 cells and the slew pass split one net, whose reroute began another whole-block route; the build's machine was stopped during it, so no slice layout of this build has a final database, views or a sign-off run.
- The slice's worst setup path before the ECO ends at the enable of ``u_regs.g_hash_key[2].g_word[2].u_gate.u_icg``, whose clock arrives at 147.4 ps against 301.6 ps at the launching register (the gate stands at the head of its word's tree).

Update partition sign-off
-------------------------

``signoff run signoff/expt_update.toml -j 4`` on this build's layout (2026-12-29, 14:53 to 15:42 UTC): 27 checks pass and ``record`` fails, because three figures moved from those recorded for release 1.0: setup slack 7.4 ps (recorded 28.8 ps), synthesized cells 17,960 (18,969; this is the RTL of 8bae3b7) and wire length 151,960 um (156,460 um). The run with ``--record`` (15:40 to 16:39) ended SIGNOFF PASS with 27 checks, and wrote the figures to ``runs/signoff.csv``: setup +7.4 ps (SS), hold +4.6 ps (FF, a scan path), worst slew 291.1 ps at FF, clock pin slew 21.7 ps at TT, port register skew 22.5 ps at SS, IR drop 0.238% on VDD and 0.270% on VSS (excerpt in ``runs/partitions_release11_update_signoff.txt``, picture ``runs/expt_update_eco.png``). ``make measure-slvt`` on its final database: 2,295 of 22,138 cells SLVT, 10.37% against the 28% limit.

Why the slice's gated words came out late
-----------------------------------------

The clock arrival at every clock cell's output was read three ways at SS: on the clock tree stage's placement estimates (``8_cts.odb``, clock wires at M5's resistance), on a global route of the same database (``estimate_parasitics -global_routing``) and on the routed database with its extracted parasitics (``6_final_preeco``). Over the 1,074 clock cell outputs the routed arrivals were 12.8 ps earlier than the estimates on average (standard deviation 17.1 ps). The late outliers, 44 to 52 ps after the average shift, were all the cells below the clock gates of hash-key words 2.0 and 3.0 and their delay buffers:

- ``clkbuf_leaf_3_clk`` at x 106 um clocked those two gates at x 65 um, on the other side of the middle SRAM pair. Its routed net ran 95 um (24 um on M3, 41 um on M4, 27 um on M5) for a 41 um span, and the gates' outputs came 52 ps later than estimated, 30 ps of it across that net. The leaf's own input net, from ``clkbuf_1_1__f_clk`` at x 65 um, crossed the pair too and added 28 ps.
- Every gate whose leaf stood on its own side came within 10 ps of its estimate.
- The global route read the same outliers (its arrivals against the routed ones: standard deviation 19.9 ps, the same cells latest), so balancing the tree at global route would not have found them.

The clock tree stage now moves a clock gate whose leaf lies across an SRAM to the nearest buffer of its tree that drives gates on its own side (commits a6e2cce and 538d192). On the update partition, which has no SRAM, the stage's output is unchanged (same ``8_cts.odb`` content), so its later stages stand. The slice's route and ECO stages now run at nine threads (commit 7f267b0), since its early route iterations kept all six busy.

Second slice build
------------------

The slice was run again from its clock tree stage at commit 538d192 (route and ECO at nine threads), in the same build folder, from 15:35 UTC.

- Clock tree: 4 clock gates moved to a leaf on their side of the SRAM pair; registers and SRAMs -19.8 to +13.3 ps around their mean of 321.4 ps at SS on the stage's estimates, port register skew 23.7 ps, worst clock pin slew 38.0 ps (an SRAM clock pin). After repair: setup +11.2 ps, hold +9.0 ps at SS and +5.1 ps at FF.
- Global route: no overflow, 392,447 um; repaired setup +7.7 ps, hold +12.7 ps at SS and +6.0 ps at FF (the first tree: +3.0, +10.0 and -4.3 ps).
- Detailed route at nine threads: 2 h 0 min (15:51 to 17:51), no marker after iteration 9 (markers after iterations 0 to 9: 18597, 5205, 3842, 446, 150, 38, 3, 2, 2, 0), so the aim of none after the tenth iteration is met. Iterations 0 to 3 took 91 minutes (131 at six threads in the first build; CI ran beside this one for part of the time). Wire length 334,357 um.
- Routed ECO, before: setup -24.5 ps at SS, hold -9.3 ps at SS and -7.5 ps at FF. Registers at SS 269.2 to 347.4 ps around their mean of 299.1 ps (-29.9 to +48.3 ps; the first tree: -29.8 to +73.6 ps). The latest leaves, ``clock_slew_split_4``, ``_10`` and ``_11`` and ``clock_split_16`` at 346.4 to 347.3 ps, lost their delay buffers (about 28 ps each), so the clock pass reroutes 4 nets, which runs the whole block's detailed route again. The four leaves are below the clock gates of hash-key word 3.1 (``clock_slew_split_4``, ``_10``, ``_11``) and mask word 1.1 (``clock_split_16``). Word 3.1's gate is one of the two east of the SRAM pair that the new step moved onto ``clkbuf_leaf_3_clk``, whose own input net from ``clkbuf_1_1__f_clk`` at x 65 um crosses the pair and had added 28 ps in the first build; mask word 1.1's gate stands west of the pair and its tree's first net crosses it. So the step took the west gates' crossing away and gave the east gates the one above them. A tree for the gates east of the pair that does not cross it below the SRAMs' bottom edge is the next step.
- Clock pass: its route of the 4 nets ran the whole block again, 52 minutes (18:07 to 18:59; markers 222, 219, 219, 6, 4, 4, 0). Registers at SS then 268.7 to 331.2 ps; setup -24.3 ps, hold -10.1 ps at SS and -8.1 ps at FF. The own window pass swapped 22 clock cells to another Vt in one round and left -21.0 to +26.9 ps at SS and -12.1 to +22.9 ps at FF around the means, inside the 30 ps own window at both corners. The hold and setup passes swapped 23 cells to a slower Vt and 4 to a faster one; the slew pass split ``net4005`` (``eco_slew_1`` takes 6 of its 11 loads), whose 2 nets start another whole-block route at 19:01.
- That route ended with no marker after 6 iterations (1134, 88, 38, 12, 12, 0) and the ECO at 20:05: setup +5.5 ps at SS, hold +13.8 ps at SS and +2.7 ps at FF on the routed parasitics, wire length 334,378 um. The GDS and the views of the three corners followed by 20:08. The ECO took 2 h 1 min, almost all of it in its two whole-block routes.
- ``make measure-slvt`` on its final database: 5,294 of 31,818 cells SLVT, 16.64% against the 28% limit. Picture: ``runs/expt_slice_eco.png``.
- Its sign-off run (``signoff run signoff/expt_slice.toml --record -j 6``, 20:22 to 21:12) ended SIGNOFF FAIL: 27 checks pass, among them ``slack`` (setup +5.5 ps at SS, hold +2.7 ps at FF), ``clocks`` (port register skew 19.7 ps, clock pin slew 30.4 ps at TT), ``ir`` (0.151% VDD, 0.150% VSS, against 0.41% and 0.47% in this RTL's first slice), ``routing`` and ``drc``; ``electrical`` fails on one pin, ``u_regs.g_mask[1].g_word[3].u_gate.u_icg/ENA`` at 323.2 ps against 320 ps at SS. The ECO's slew pass splits only nets with two loads or more, and this enable net has one, the clock gate across the SRAM pair from its driver. Excerpt in ``runs/partitions_release11_slice_signoff.txt``; the figures that the run wrote to ``runs/signoff.csv`` are not committed, since the layout is not signed off.

A scratch copy of this slice, from the same clock tree database, was routed with the clock nets kept to M5 and M6 (``set_routing_layers -clock M5-M6`` in its global and detailed route), to see whether a crossing of the middle SRAM pair then follows its estimate; its global route had no overflow (repaired setup +10.5 ps, hold +22.0 ps at SS and +5.4 ps at FF). It is not part of the build; at the session's end it had run 2 iterations (19021 and 6350 markers, against 18597 and 5205 in the build), with the machine shared, and was stopped.

Third build, from empty, with the split of every slow net
---------------------------------------------------------

Both partitions were built again from synthesis of the RTL of 8bae3b7, in an empty ``build/`` folder on a new machine (the earlier build was lost with its machine), by ``make route-expt_slice`` and ``make route-expt_update`` side by side from 2026-12-30 22:22 UTC, then ``make final-expt_slice`` and ``make final-expt_update``. The build started at commit 2291c0c; the stage scripts that it read are those of commit 00a2929, whose only change to them is the header comment of ``slew_split.tcl``, made before the ECO stages started. Thread counts as in the second slice build (slice route and ECO nine, the rest six). CI ran at low priority beside the routes until 23:27.

- Global route: the same figures as the second build, to the tenth of a picosecond. Slice: repaired setup +7.7 ps, hold +12.7 ps at SS and +6.0 ps at FF. Update partition: setup +0.5 ps, hold +16.8 ps at SS and +5.8 ps at FF.
- Detailed route: the same marker counts in every iteration as the second build. Slice: 22:52 to 00:58 (2 h 6 min), markers after iterations 0 to 9: 18597, 5205, 3842, 446, 150, 38, 3, 2, 2, 0. Update partition: 22:45 to 01:25 (2 h 40 min at six threads), 9365, 1532, 1041, 57, 15, 13, 13, 0; wire length 151,934 um.
- Slice ECO (01:02 to 03:06, 2 h 4 min): before it, the same figures as the second build (setup -24.5 ps, hold -9.3 ps at SS and -7.5 ps at FF). The clock pass rerouted the same 4 nets (markers 222, 219, 219, 6, 4, 4, 0), and the own window pass swapped the same 22 clock cells and left -21.0 to +26.9 ps at SS and -12.1 to +22.9 ps at FF around the means. The slew split at 304 ps, with one-load nets now included, split 2 nets: ``u_regs.g_mask[1].g_word[3].u_gate.open_gate``, the one-load enable net of the clock gate that failed the second build's sign-off (``eco_slew_15990`` takes its one load, moved to 0.20 of the way from the driver to the load, the nearest clear point on that line beside the middle SRAM pair), and ``net4005`` (``eco_slew_25991`` takes 6 of its 11 loads, at 0.65 of the way). The route of their 4 nets ran the whole block again and ended with no marker after 6 iterations (1016, 76, 30, 11, 11, 0). After the route: setup +7.0 ps, hold +13.9 ps at SS and +2.8 ps at FF on the routed parasitics; no pin at 304 ps or more, so the second split round did not run (``eco_summary.txt``: "2 nets split before the route, 0 after it (0 pins at the threshold on its parasitics)").
- Update partition ECO (01:27 to 02:53, 1 h 26 min): the clock pass rerouted no net and swapped no cell; the slew split took ``net1716`` (``eco_slew_14462`` takes 49 of its 97 loads), as in the first build. After its route: setup +10.1 ps, hold +16.9 ps at SS and +4.6 ps at FF, no pin at 304 ps, no second round.
- ``make measure-slvt`` on both final databases: slice 5,294 of 31,819 cells SLVT, 16.64%; update partition 2,295 of 22,138, 10.37%; both against the 28% limit. Pictures: ``runs/expt_slice_eco.png`` and ``runs/expt_update_eco.png``.
- Slice sign-off: ``signoff run signoff/expt_slice.toml --record -j 10`` (2026-12-31, 03:09 to 03:32 UTC) ended SIGNOFF PASS with 28 checks: setup +7.0 ps at SS (into the enable of hash-key word 3.1's clock gate), hold +13.9 ps at SS and +2.8 ps at FF (scan paths), worst slew 290.7 ps at SS (``electrical`` passes; the clock gate enable is no longer among the worst), clock pin slew 30.4 ps at TT, port register skew 19.7 ps at SS, IR drop 0.151% on VDD and 0.151% on VSS; ``routing``, ``drc``, ``lvs``, ``equiv``, ``bench``, ``gatesim``, ``mutants`` and ``coverage`` pass (excerpt in ``runs/partitions_release11_slice_signoff.txt``).
- Update partition sign-off: ``signoff run signoff/expt_update.toml --record -j 4`` (02:55 to 03:42) ended SIGNOFF PASS with 27 checks: setup +9.7 ps at SS, hold +16.9 ps at SS and +4.6 ps at FF, worst slew 291.1 ps at FF, clock pin slew 21.7 ps at TT, port register skew 22.5 ps at SS, IR drop 0.238% on VDD and 0.270% on VSS (excerpt in ``runs/partitions_release11_update_signoff.txt``).
- Both runs wrote their figures to ``runs/signoff.csv``; they are committed with this record, as the partitions of release 1.1 are signed off.
- The ECO's incremental global route writes its congestion report to a file with an unreadable name in the folder where the stage runs (the repository's root), instead of ``reports/congestion_eco.rpt``: a 556-byte list of congestion markers appeared there at 01:28, when the update partition's ECO route began. The file was deleted by hand; the named report is not written. The stage passes the name through ``global_route -end_incremental -congestion_report_file``, and the cause was not traced further in this build.
