Slice rebuilt from a clean checkout
===================================

The signed-off slice's clock-tree database was not made by the committed files (README, Open items). A clean clone of the project (commit bc4c796, later pulled to the commits named below), with an empty ``build/`` of its own, rebuilt both partitions at six threads. Its update partition came out identical to the signed-off one. Its slice differs from the clock tree on, so it has to be closed and signed off as a layout of its own. This record covers that slice. The figures come from the clean build's logs (``build/expt_slice/logs/*.log``) and reports. Where a figure is from the signed-off build, the record says so.

Detailed routing stalled
------------------------

With the committed scripts as they stood (commit 5d0c199), the clean slice's detailed route ran for 6 h 35 min at six threads and did not finish. It was stopped at iteration 41. The router's own reports read:

.. list-table:: Router markers, by iteration
   :header-rows: 1

   * - Iteration
     - Signed-off build (route.log)
     - Clean, as committed
     - Clean, clock cells one site apart
     - Clean, two sites apart (stopped)
   * - 0
     - 19,896
     - 19,252
     - 19,121
     - 20,361
   * - 5
     - 724
     - 333
     - 292
     - 921
   * - 10
     - 30
     - 95
     - 40
     - 240
   * - 15
     - 9
     - 17
     - 1
     - 
   * - 16
     - 0 (done, 2 h 28 min)
     - 
     - 0 (done, 3 h 25 min)
     - 
   * - 20, 25, 30
     - 
     - 16, 12, 5
     - 
     - 
   * - 35, 40
     - 
     - 4, 4
     - 
     - 

The clean build's last markers were all at x 100 to 105 um, y 7 to 8.4 um, among the nets of the gated register words' clock subtrees (``clknet_0_u_regs.g_mask[0].g_word[2].gated_clk``, ``clknet_0_u_regs.g_hash_key[1].g_word[0].gated_clk`` against ``clock_padnet330``, and the like). From iteration 11 on, single iterations took 25 to 50 minutes, with CPU time equal to elapsed time: one worker on that spot, and the other threads idle.

Cause
-----

The slice's configuration words (``u_regs``: hash keys and masks) load from the bus pins on the south edge, so their registers sit in the interface strip. Each word's gated clock has its own subtree. The tree builder put the subtrees' leaf drivers (``BUFx12``) at the corners of their sink groups, and the balancing step put its delay buffers (``clock_pad*``, ``BUFx4``) at each early leaf's own location. In the box x 100 to 107 um, y 5 to 11 um, the clock-tree database held 61 clock cells: 16 leaf drivers of gated subtrees, about 30 delay buffers and the tree builder's dummy loads. In the 5 um bin at x 100 to 105 um, y 5 to 10 um, clock buffers take 20% of the area, and the bin is 75% full. The signed-off build's clock-tree database has the same crowd (62 clock cells in the box, same bin figures). Its router cleared the spot at iteration 16, and an earlier routed slice needed a 13-minute iteration there for its last 16 markers (run record *Partitions routed from the frozen RTL*). So the spot is marginal, and whether the router clears it is a matter of chance in its order of work.

A second crowded spot, at x 84 um, y 8 um, holds little but ``XNOR2x2``, ``XOR2x2`` and ``OR3x1`` cells, at about 78% of its area. In the run with padding, the iteration 10 report has markers at both spots; the one marker left at iteration 15 was at this one (a short on M2 between ``_07823_`` and ``_07825_``), and iteration 16 cleared it.

Fix
---

``cts.tcl`` now legalizes the clock cells (buffers and inverters that drive a clock net, and the tree builder's dummy loads) with a level's ``clock_cell_padding`` in sites on each side, during both of its legalizations. Only the slice sets it, at one site (``flow/expt_slice/settings.tcl``). The update partition's clock-tree stage ran again for the changed script and wrote the same database byte for byte, so nothing after it changed.

.. list-table:: Slice clock-tree stage
   :header-rows: 1

   * - Figure
     - Clean, as committed (same as the signed-off build's stage log)
     - Clock cells one site apart
   * - Register arrivals at SS after balancing
     - 310.0 to 357.2 ps (47.2 ps)
     - 310.1 to 356.9 ps (46.8 ps)
   * - Delay buffers in the tree
     - 697
     - 695
   * - Port register skew at SS
     - 31.0 ps
     - 31.0 ps
   * - Setup at SS, hold at SS and FF (flow's estimate)
     - +51.7, +7.9, +4.3 ps
     - +46.6, +7.6, +4.2 ps
   * - Worst clock pin slew at SS
     - 44.7 ps
     - 45.2 ps

The padding spaced the clock cells but kept them in the same bin (clock share 19%, bin 75% full). The route then cleared the spot at iteration 16. A second run with two sites of padding was run beside it, as a hedge. It had 240 markers at iteration 10, against 40, and was stopped.

The clean slice's global route gave setup +34.7 ps at SS and hold +5.5 ps at FF after its repair. The signed-off build's gave -0.5 ps and +5.9 ps. Detailed routing took 3 h 25 min, with the hedge run beside it for about 2.5 hours of that time. After routing and the final stage, setup is +12.3 ps at SS and hold -3.9 ps at FF, 5.6 ps in all, before the ECO. The signed-off build had -14.6 ps and -2.3 ps there.

Weakness
--------

The spot is still crowded: the padding changed which way the router's work went, and nothing shows that it removes the chance of a stall. A fallback was drafted and its mechanics tried on the clock-tree database. It stops the router after 12 iterations, reads the markers, legalizes the cells within 1 um of each marker two sites apart, and clears and routes again every net on a moved cell. It is not in the flow, because the route converged without it, and it was not run through a route. A real cure would lower the strip's density before the tree is built (the configuration words' registers and the compare logic), which means placing the slice again.

ECO
---

The routed ECO (``eco.tcl``) started at 13:26 on 2026-12-26. Its clock pass took out 8 delay pads in front of late leaves (all in the gated configuration words' subtrees, in the crowded strip) and moved 5 clock cells onto the rails' last via stacks, and routed the 15 nets that changed. That incremental route met the strip again, since the pads taken out sat in front of leaf drivers there. 39 of the 79 markers of its 10th iteration name one net that the pass did not change, ``clknet_0_u_regs.g_hash_key[0].g_word[1].gated_clk``, the root net of a gated subtree, which carries the tree builder's non-default rule ``CTS_NDR_24`` (double spacing) across the strip. All 79 lie in x 85 to 100 um, y 5 to 10 um.

.. list-table:: Clock pass route of the ECO
   :header-rows: 1

   * - Iterations
     - Markers
     - Minutes each
   * - 0 to 4
     - 276, 281, 326, 116, 112
     - 7, 10, 4, 8.5, 7
   * - 5 to 9
     - 109, 108, 108, 108, 101
     - 8, 6, 7, 6, 7
   * - 10 to 12
     - 79, 69, 45
     - 6, 24, 20
   * - 13 to 15
     - 33, 28, 26
     - about 20 each

At 17:08 the route was in its 16th iteration with 26 markers, and it was stopped there. The stage leaves an empty record, so the next ``make`` runs the ECO again from ``6_final_preeco.odb``. The flow's stages have repeated exactly at six threads wherever that was tried (the update partition, the clock-tree stage), so that run is likely to meet the same route unless the flow changes. The slice's views, its sign-off, and the top and B0 built on it were not run.

Three ideas were tried beside it, and none is in the flow:

- ``XNOR2x2``, ``XOR2x2`` and ``OR3x1`` cells kept one site from their neighbours from detailed placement on, and through the clock-tree stage (a scratch copy, eight threads): the strip's cell area stayed 213 um2 of 360, and the run was stopped in its first routing iteration to free the cores, so it says nothing about routing.
- Opening up the markers' spots (the fallback above, with the non-default rule dropped on the cleared nets), tried on the routed database before the ECO with the 79 marker boxes of the clock pass's 10th iteration: the legalization moved cells by 1.2 um at most, but the incremental global route of the cleared nets then ran on one thread for over 30 minutes, disabling the non-default rule on the gated root nets one by one, and had not finished when it was stopped after 50 minutes.
- The clock pass dropping the non-default rule on the nets it routes again (a scratch copy of the ECO at six threads): only 1 of the 15 nets had the rule, and the route's first iteration left 230 markers against 276. That is no clear gain, and the copy was stopped after that iteration.

ECO again, without a reroute
----------------------------

Two changes to the routed ECO (commits b5ac87e and d9c9ec7) took every reroute out of the clean slice's ECO.

- **Clock trim.** It had taken out the pad in front of each leaf whose registers arrived more than 25 ps after the block's median at SS. The clean slice's registers sit at 279.0 to 339.7 ps, with a median of 310.4 ps and a mean of 313.4 ps. The 8 trimmed leaves were at 336.1 to 337.9 ps, 22.7 to 24.5 ps after the mean, inside the own window of the specification's core skew budget (30 ps on either side of a level's mean). The trim now takes only leaves past that window, and it took none here.
- **Rail-end clock cells.** The ECO had moved the clock cells whose supply pins lie beyond half a rail's via pitch onto the last via stack, and routed their nets again. With the trim changed, that left 5 cells (``sram_clock_buffer1`` and ``clock_pad40``, ``clock_pad319``, ``clock_pad419``, ``clock_pad603``, 0.08 to 0.40 um beyond) and 7 nets near x 67 um. The incremental route of those 7 nets had 293 markers after its first iteration, which took 8.8 minutes with six threads, as long as the full route's first iteration. The router went through the whole block again. Where those markers lay was not read: the run was stopped in its second iteration, before its first marker report. The ECO now lists these cells and leaves them in place. Sign-off's IR check judges the drop. On the routed database before the ECO, run with ``--only power,ir,slack,clocks,electrical``, it passed: 0.384% on VDD and 0.364% on VSS against 0.4%, both at ``clkbuf_5_21__f_clk_regs``, which is not one of the 5.

The search for those cells had also taken 1,423 s per call: for each via of the supply nets it called ``getName`` on the NULL that the wrong getter returns, and each failed call went through Tcl's unknown-command search. The ECO calls it twice. It now tests for NULL. On the clean slice's database, the new search took 0.8 s and found the same 5 cells with the same figures.

The ECO then ran in a few minutes (``make signoff`` from the clean clone at commit d9c9ec7, started 19:19):

.. list-table:: Clean slice, routed ECO (``reports/eco_summary.txt``)
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - Setup at SS
     - +12.3 ps
     - +12.3 ps
   * - Hold at SS
     - +6.3 ps
     - +14.7 ps
   * - Hold at FF
     - -3.9 ps (TNS -5.6 ps)
     - +3.1 ps
   * - Edits
     - 
     - 35 cells to a slower Vt, no hold buffer, no net rerouted

Sign-off
--------

``signoff run signoff/expt_slice.toml -j 4`` ran on the clean build from a clone of commit d9c9ec7 placed where the project's own checkout sits, so that ``lock`` applied and passed. It ended SIGNOFF PASS: 29 checks passed, and frozen, antenna, rebuilt, levels and faults did not apply (runs/expt_slice_clean_signoff.txt). Figures: setup +12.3 ps (SS), hold +3.1 ps (FF), IR drop 0.384% on VDD and 0.364% on VSS (the same as before the ECO; the Vt swaps did not move it), port register skew 32.0 ps at SS, power 49.08 mW, cell area 4,248.7 um2, wire length 274 mm. The ``record`` check passed against the earlier slice's row of runs/signoff.csv (within 2%). The slice's views for the top were written from this database, and the same ``make signoff`` went on to the top.

