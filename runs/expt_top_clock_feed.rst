Top with a clock branch of its own for the partitions
=====================================================

This run rebuilt the top from its clock tree stage with the partition branch of ``top_cts.tcl`` (flow notes, section Clock tree). The slice's and the update partition's outputs of release 1.0 were copied from the clean build into a scratch build and taken as built (``make stamps-adopt LEVELS="expt_slice expt_update expt_top" FLOW_THREADS=4``), together with the top's stages up to ``7_scan_stitch.odb``. The stages then ran at four threads, beside two partition routes of another run, so their times are not those of a quiet machine:

.. code-block:: text

   nice -n 10 make build/expt_top/8_cts.odb FLOW_THREADS=4           # 14:24 to 14:29
   nice -n 10 make build/expt_top/9_global_route.odb FLOW_THREADS=4  # 14:31 to 14:58
   nice -n 10 make final-expt_top FLOW_THREADS=4                     # 14:58 to 16:08

The figures of this run come from the stage logs in ``build/expt_top/logs``. The picture beside this record (``expt_top_clock_feed.png``) is the routed top after the clock Vt stage, written by ``scripts/layout_picture.tcl``, whose output was renamed so that ``runs/expt_top_eco.png`` keeps the release's picture. The release figures come from the clean build's logs and from ``scripts/partition_clocks.tcl``, run on the clean build's databases with their parasitics (``CLOCK_DB``, ``CLOCK_SPEF``), or with placement estimates for ``8_cts.odb``.

Cause
-----

In the release the tree builder took the five partitions' ``clk`` pins as sinks and hung their delay chains on one leaf net, ``clknet_leaf_0_clk``. Its driver stands at x 152.6 um, and the net runs 255 um along the spine from the update partition's pin to slice 1's (48 fF at the clock tree stage). On placement estimates its wire took 37 ps at SS and 35 ps at FF to the update partition's chain, so that part of the delay did not scale with the corner as the partitions' own trees do. Every reroute near the net moved the pins, and the ECO's last route put the update partition's pin 13 ps later at SS than the clock pass had left it:

.. code-block:: text

   release, ECO clock pass:  u_update  clk pin 395.7 ps, insertion 265.1 ps, flops at 660.8 ps (+1.1 ps from the top mean)
   release, after the ECO:   u_update  clk pin SS 409.0 ps, flops 674.1 ps (+14.6); FF 264.5 ps, flops 424.6 ps (+21.2)

The clock Vt stage then set it back at SS only, and left it at +16.7 ps at FF on the top's own views (flat timing read 18.1 ps).

Fix
---

``top_cts.tcl`` now takes the partitions' pins off the clock net before the tree is built. Afterwards a ``BUFx12`` root (``partition_clock_root``) is placed beside the clk port's buffer ``wire3205`` on its output net, and a chain of ``BUFx12`` repeaters, one every 40 um, runs from there along the middle of the spine to each pin. At the pin, ``BUFx4`` delay buffers are added until the partition's registers reach the top's mean at SS, and their count and mix of RVT, LVT and SLVT twins are chosen for the least error at the worse of SS and FF. The partitions' insertion comes from their views' ``*_clock.txt`` files at each run.

Without the partitions as sinks, the top's own tree came out about 255 ps earlier than in the release (registers at 365.6 to 436.5 ps at SS before its leaves were padded, against 628.5 to 688.6 ps). The chains to slices 1 and 3 are 242 um long, so the top's tree is now delayed in front of its root until its mean lies 5 ps after every partition's at both corners. That took 10 ``BUFx12`` (237.8 ps at SS), which brought the top's mean to 647.0 ps at SS and 395.9 ps at FF, near the release's 654.3 ps and 402.5 ps.

.. code-block:: text

   Partition branch root partition_clock_root on net3205 (driven by wire3205) at 32.3 98.7 um
   u_update: 38.9 um from the branch root, 1 repeaters
   u_slice1: 242.0 um from the branch root, 7 repeaters
   Top tree delayed by 10 buffers, 237.8 ps at SS; partitions then lead the top's mean by -39.3 ps at SS and -18.2 ps at FF
   u_update: 10 delay buffers, 1 RVT, 0 LVT and 9 SLVT, registers from the top's mean SS +3.5 FF -1.4 ps
   u_slice0: 8 delay buffers, 0 RVT, 2 LVT and 6 SLVT, registers from the top's mean SS -2.2 FF +3.4 ps

The ECO's clock trim (``top_eco.tcl``) and the clock Vt stage now judge each partition at SS and FF against the top's mean, and keep one that is within 6 ps at both.

Partition registers against the top's mean
------------------------------------------

Each cell gives the partition's registers (pin arrival plus the view's mean insertion) less the mean arrival at the top's own registers, at SS / FF, in ps. Release figures at the clock tree stage are on placement estimates, at the later stages on the extracted parasitics of the clean build. The release's global route stage printed no clock figures. The route stage extracts nothing, so the routed layout's figures are those of the final stage, which adds the fill to the routed database and extracts it.

.. list-table::
   :header-rows: 1

   * - Step
     - ``u_update``
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
   * - Release, clock tree
     - -5.7 / -4.8
     - -5.2 / -2.7
     - -1.9 / +1.4
     - -7.3 / -3.6
     - -1.7 / +1.6
   * - Release, final (routed)
     - +11.0 / +7.1
     - +5.6 / +2.7
     - +16.0 / +13.6
     - -7.1 / -2.6
     - +16.4 / +14.1
   * - Release, after the ECO
     - +14.6 / +21.2
     - -7.6 / +3.4
     - -23.5 / -7.5
     - -6.6 / -2.6
     - -23.1 / -7.8
   * - Release, after the clock Vt stage
     - -2.1 / +16.7
     - -7.6 / +3.4
     - -6.4 / -2.1
     - -6.6 / -2.6
     - -6.0 / -2.5
   * - This run, clock tree
     - +5.1 / -0.5
     - -0.3 / +4.6
     - +4.8 / +6.5
     - -1.1 / +4.0
     - +5.3 / +6.9
   * - This run, global route
     - +11.9 / +8.2
     - +4.8 / +12.0
     - +5.5 / +9.8
     - +4.2 / +11.9
     - +6.2 / +10.4
   * - This run, final (routed)
     - +8.8 / +3.7
     - +8.7 / +12.0
     - +31.8 / +24.0
     - +5.7 / +10.2
     - +29.3 / +22.6
   * - This run, ECO clock pass
     - -3.0 / -0.2
     - -4.4 / +5.1
     - -5.3 / +6.5
     - -0.8 / +3.7
     - -5.2 / +5.2
   * - This run, after the ECO
     - -3.5 / -0.5
     - -4.6 / +4.9
     - -5.6 / +6.2
     - -1.4 / +3.3
     - -5.6 / +4.9
   * - This run, after the clock Vt stage
     - -3.5 / -0.5
     - -4.6 / +4.9
     - -5.6 / +6.2
     - -1.4 / +3.3
     - -5.6 / +4.9

Pin arrivals in ps, SS / FF:

.. list-table::
   :header-rows: 1

   * - Step
     - ``u_update``
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
     - Top's mean
   * - Release, clock tree
     - 383.6 / 237.6
     - 374.2 / 224.7
     - 377.4 / 228.7
     - 372.0 / 223.7
     - 377.6 / 228.9
     - 654.3 / 402.5
   * - Release, final (routed)
     - 405.9 / 250.4
     - 390.6 / 231.1
     - 401.0 / 242.0
     - 377.9 / 225.8
     - 401.4 / 242.4
     - 660.0 / 403.5
   * - Release, after the ECO
     - 409.0 / 264.5
     - 376.9 / 231.7
     - 361.0 / 220.8
     - 377.9 / 225.8
     - 361.4 / 220.5
     - 659.5 / 403.4
   * - Release, after the clock Vt stage
     - 392.3 / 260.0
     - 376.9 / 231.7
     - 378.1 / 226.2
     - 377.9 / 225.8
     - 378.5 / 225.8
     - 659.5 / 403.4
   * - This run, clock tree
     - 384.4 / 232.9
     - 369.1 / 223.0
     - 374.2 / 225.0
     - 368.3 / 222.4
     - 374.7 / 225.3
     - 644.4 / 393.5
   * - This run, global route
     - 388.0 / 234.2
     - 371.0 / 223.0
     - 371.7 / 220.8
     - 370.3 / 222.8
     - 372.3 / 221.4
     - 641.1 / 386.1
   * - This run, final (routed)
     - 383.9 / 231.4
     - 374.0 / 224.7
     - 397.0 / 236.7
     - 371.0 / 222.9
     - 394.5 / 235.3
     - 640.3 / 387.8
   * - This run, ECO clock pass
     - 367.9 / 225.6
     - 356.6 / 215.8
     - 355.8 / 217.2
     - 360.2 / 214.5
     - 355.8 / 216.0
     - 636.1 / 385.8
   * - This run, after the ECO
     - 367.8 / 225.5
     - 356.7 / 215.9
     - 355.8 / 217.2
     - 359.9 / 214.3
     - 355.8 / 215.9
     - 636.4 / 386.1

The ECO's repair and its last route (119 hold buffers, 331 nets rerouted) moved no partition pin by more than 0.3 ps at either corner, against 13.3 ps (the update partition at SS) in the release. Every partition's registers then lie within 6.2 ps of the top's mean at both corners.

Note that the detailed route put slices 1 and 3 22 to 25 ps later at SS and 14 to 16 ps later at FF than global route had estimated, on their 242 um chains, while the three short chains moved by 4.1 ps at most. The ECO's trim took that out by resizing the two buffers nearest each pin.

Timing and the top's own window
-------------------------------

.. list-table:: Worst slack in ps, setup at SS, hold at SS and FF
   :header-rows: 1

   * - Step
     - Release
     - This run
   * - Clock tree, after repair
     - +57.1, +22.8, +7.5
     - +68.8, +13.2, +7.5
   * - Global route, after repair
     - +12.1, +25.2, +10.0
     - +3.6, +12.0, +6.6
   * - Final (routed)
     - +62.4, +2.2, +2.2
     - -11.2, +3.5, +2.8
   * - ECO clock pass
     - +90.0, +2.2, +2.1
     - -57.0, +3.5, +2.8
   * - After the ECO
     - +58.0, +15.6, +6.9
     - +75.4, +20.7, +9.8
   * - After the clock Vt stage
     - +58.0, +23.6, +7.2
     - +75.4, +20.7, +9.8

The setup misses of this run are on port paths whose hold buffers or slew repeaters drive long wires, not on paths through a partition clock: at the final stage, ``cmd_data[119]`` into ``cmd_data_1[119]`` through ``hold3692`` (45 fF, 370 ps of slew at global route), and after the clock pass ``cpl_data[4]`` through ``slew_repeater5`` (374 ps of delay), which the ECO's pass took out again with three others, since they made their nets worse.

The top's own registers lie within 30 ps of their mean at SS and FF only in part. At the clock tree stage they span -27.0 to +25.6 ps at SS and -16.3 to +32.0 ps at FF, over the window at FF. Routed, they span -26.6 to +17.3 ps at SS and -15.7 to +23.7 ps at FF. After the ECO they span -39.2 to +19.8 ps at SS and -18.6 to +23.6 ps at FF, so the window is missed at SS. The earliest are the ``u_merge.candidate`` registers on ``clkbuf_leaf_54_clk_regs`` (-39.1 ps at SS): the ECO's clock pass moved ``line_valid[6]`` (78.3 ps of slew at SS) off that leaf, whose shorter net then clocks its other registers earlier. The release shows the same after its ECO (-40.8 to +24.3 ps at SS, with -28.6 to +19.5 ps before it), which points to the ECO's far-sink move rather than the partition branch. It is not fixed here.

Clock Vt stage
--------------

The clock Vt stage kept every chain and found no data cell to swap for hold into a partition:

.. code-block:: text

   u_update: registers at SS -3.5 ps and FF -0.5 ps from the top's mean, 12 delay buffers; kept; now SS -3.5 ps and FF -0.5 ps
   u_slice1: registers at SS -5.6 ps and FF +6.2 ps from the top's mean, 9 delay buffers; kept; now SS -5.6 ps and FF +6.2 ps
   0 delay buffers given another Vt, 0 data cells a slower Vt for hold into the partitions

In the release the same stage gave 8 delay buffers another Vt and 2 data cells (``input319``, ``input320``) a slower one. Its before and after figures are the last two rows of each table above. The stage stays in the flow as a guard, since it costs a few minutes.

Sign-off
--------

``signoff run signoff/expt_top.toml --only slack,clocks -j 4 --out build/signoff/expt_top.feed`` ran on the rebuilt top after its clock Vt stage (16:08 to 16:13). Both checks passed, and the run ends SIGNOFF PARTIAL, since the other checks were left out. The ``levels`` check, flat timing and the rest of the sign-off were not run, because they need the partitions' own runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This run
   * - Setup slack at SS
     - +52.6 ps
     - +72.5 ps
   * - Hold slack at FF
     - +7.3 ps
     - +9.4 ps
   * - Port skew
     - 23.2 ps
     - 23.6 ps
   * - Clock skew
     - not recorded here
     - 55.1 ps
   * - Mean clk arrival at SS
     - not recorded here
     - 599.3 ps

What was not checked
--------------------

- Flat timing across the levels, so the partitions' offsets above are on their views' mean insertion, not on their netlists.
- The hand-off models, B0 and the whole sign-off of the rebuilt top.
- The ring_clk tree, which the change does not touch, was not compared with the release's.
