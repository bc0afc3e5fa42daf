Partitions with balanced clock leaves
=====================================

Both partitions were rebuilt from their scan-stitched databases with leaf-balanced clock trees, and the update partition from its floorplan in its frozen outline (48.82 x 100 um). Each run used six threads (``FLOW_THREADS`` = 6). The figures come from the stage logs of this run and from the whole sign-off runs named below.

Clock leaves
------------

Flat timing of the earlier routed set read 242 ps of core skew, and each slice spread its own registers over 104 ps at SS. Most of that spread came from the tree builder (266.5 to 347.2 ps before any change, long wires to some leaf buffers beyond the SRAM columns), and the rest from the earlier script, which moved the subtrees of late port registers one level up and so clocked them about 100 ps before the rest.

``cts.tcl`` now leaves the tree builder's levels as they are. Every register and SRAM is fed from a leaf driver (a leaf buffer, an SRAM's own buffer or a clock gate). A leaf whose latest register is more than 6 ps before the 95th percentile of the leaves gets a ``BUFx4`` in front of its driver, round by round, and a late ``BUFx4`` or ``BUFx8`` leaf becomes a ``BUFx12``. Registers fed from an input port aim 20 ps earlier. Their hold buffers cost about three times at SS what they give at FF, so an early capture clock gains setup on the bus inputs. The procedures are in ``clock_balance.tcl``, which the top's tree stage uses too.

.. list-table:: Register clock arrival at SS after the tree stage (placement estimates)
   :header-rows: 1

   * - Figure
     - Slice
     - Update partition
   * - Before balancing
     - 266.5 to 347.2 ps (80.7 ps)
     - 269.1 to 306.7 ps (37.6 ps)
   * - After balancing
     - 310.0 to 357.2 ps (47.2 ps)
     - 281.1 to 325.7 ps (44.7 ps)
   * - Input port registers
     - 310.0 to 348.8 ps
     - 281.1 to 296.6 ps
   * - Delay buffers, stronger leaves
     - 697, 4
     - 300, 0
   * - Port register skew (sign-off limit 50 ps)
     - 31.0 ps
     - 32.9 ps
   * - Hold buffers at the tree stage
     - 1,411
     - 1,751
   * - Setup WNS at SS, hold WNS at FF
     - +51.7 ps, +4.3 ps
     - +34.1 ps, +3.8 ps

A first slice run that padded the input port registers to the common target had +16.9 ps of setup at the tree stage and 1,746 hold buffers, and its global route ended at -10.6 ps on ``bus_in[91]``, behind seven hold buffers. A trial that balanced the leaves again on global-route parasitics made the spread worse (42 to 82 ps, since the reroute of the upper tree nets moved the unpadded leaves) and stopped with EST-0104; it was dropped.

Hold margins
------------

The update partition missed hold at sign-off by 0.3 ps on ``bus_in[33]``. It now keeps no extra port hold margin before routing (6 ps had cost 40 ps of setup on ``bus_in[49]``, behind four hold buffers), and the routed ECO keeps 5 ps of hold at every partition by Vt swaps, since flat timing reads a block's inner hold paths 4 to 6 ps worse than the block alone. The slice's port hold margin went from 16 to 8 ps.

Slice
-----

Detailed routing took 148 minutes and ended with no marker. The last markers sat in the crowded interface strip (x 76 to 104 um, y 3 to 13 um), as in the earlier routed set. The final stage read setup -14.6 ps at SS on ``bus_in`` paths and hold -2.3 ps at FF on a scan input.

The ECO needed three tries.

- The first run undid every hold swap, because it judged a swap by the design's worst setup slack, which was already negative. Its setup repair then resized 15 cells and added 3 slew buffers (from wire load models, since the opened route gives ``repair_design`` no parasitics), and the incremental route of their 29 nets in the interface strip had not ended after 50 minutes. It was stopped.
- ``repair_timing`` restricted to the cells' footprints, run before the route is opened, stops on a signal 11 (``swapMaster`` calls the global router, which has not started).
- The stage now judges each swap by the slack through the swapped cell, and a partition closes setup by swapping the cells of each missing path to their faster twin, undoing a swap that takes the FF hold slack through the cell under 5 ps. The slice's ECO swapped 46 cells to a slower Vt for hold and 10 to a faster Vt for setup, and rerouted nothing.

.. list-table:: Slice, sign-off (``signoff run signoff/expt_slice.toml --record``)
   :header-rows: 1

   * - Figure
     - Value
   * - Verdict
     - SIGNOFF FAIL on ``ir`` alone, 27 checks pass
   * - Setup WNS at SS, hold WNS at FF
     - +4.9 ps, +2.6 ps
   * - Port register skew (limit 50 ps)
     - 46.2 ps
   * - Clock pin slew
     - 50.2 ps
   * - IR drop (limit 0.4%)
     - VDD 0.349%, VSS 0.410% (2.87 mV) at ``clkbuf_5_21__f_clk_regs`` (67.4, 67.2 um)
   * - Power
     - 49.2 mW (47.9 mW in the earlier passing run), clock 5.3 mW
   * - Utilization routed
     - 58.1%

The VSS drop misses by 0.01 points. The grid is the one on which the earlier slice passed at 0.383%, and the 697 delay buffers of the balanced tree switch with the clock beside the tree's central buffers. It stands in ``signoff/pending``.

The balance held less well once routed. The view session, on the routed parasitics and with an ideal edge at ``clk``, reads the slice's registers at 239.0 to 326.1 ps (mean 275.6 ps), a spread of 87 ps against 47 ps on placement estimates at the tree stage. The latest registers are on the same far leaves as before (``lane_4`` to ``lane_6`` near bit 184), whose long leaf wires grew more than the estimate gave them, and the earliest are the port registers (``resp_out``, ``payload_3``), which aim early on purpose. The update partition reads 232.8 to 289.8 ps (mean 265.1 ps).

Update partition
----------------

The update partition routed with no marker. The ECO swapped 9 cells to a slower Vt and added no hold buffer, so no net was rerouted.

.. list-table:: Update partition, sign-off (``signoff run signoff/expt_update.toml --record``, then ``--release``)
   :header-rows: 1

   * - Figure
     - Value
   * - Verdict
     - SIGNOFF PASS, also with ``--release`` (runs/expt_update_signoff.txt)
   * - Setup WNS at SS
     - +28.8 ps
   * - Hold WNS at FF
     - +5.0 ps
   * - Clock arrival at SS (mean), port skew
     - 277.7 ps, 27.1 ps
   * - Clock pin slew
     - 22.2 ps
   * - IR drop
     - 0.33% (2.3 mV)
   * - Utilization routed
     - 74.1%

The cell area grows from 2,749 um2 (58.0%) at the floorplan to 3,514 um2 (74.1%) once routed, and the stages add it as follows (from the stage databases, fill excluded).

.. list-table:: Update partition cell area by stage
   :header-rows: 1

   * - Stage
     - Area (um2)
     - Utilization
     - Added by
   * - Floorplan
     - 2,749
     - 58.0%
     - synthesized cells and tap cells
   * - Scan
     - 3,085
     - 65.0%
     - 4,603 flops swapped for scan flops (+335 um2)
   * - Detail placement, scan stitch
     - 3,147
     - 66.4%
     - port and placement buffers, ``scan_en`` tree
   * - Clock tree
     - 3,494
     - 73.7%
     - clock buffers 139 um2, dummy loads 47 um2, delay buffers 31 um2, 1,751 hold buffers 128 um2
   * - Global route
     - 3,514
     - 74.1%
     - 263 more hold buffers (19 um2)

So the 700 um2 between placement and routing are the clock tree (217 um2 with its dummy loads and delay buffers) and the hold repair (147 um2), on top of the scan flops (335 um2) that the placed figure already held.
