Top after the clock pass
========================

The top's routed ECO (``eco.tcl`` with ``top_eco.tcl``) ran on the balanced set's routed top (``6_final_preeco``, run record *Top on the balanced partitions*) with the partitions' views after their clock pass (run record *Partitions after the clock pass*). The top's stages up to the final stage were adopted into the stamps on the new views (``make stamps-adopt LEVELS=expt_top``), as they had been built on the partitions' earlier views; the ECO stage read the new ones. The stage used six threads. The figures come from its output (``build/expt_top/logs/s4_final.txt``) and from the runs named below. The picture beside this record (``expt_top_eco.png``) is written by ``make pictures``.

Partition clock trim
--------------------

The top's tree stage had balanced each partition's ``clk`` pin with ``BUFx4`` delay buffers on placement estimates; routed, the partitions sat 19 to 31 ps after the top's own registers (flat timing read 24 to 30 ps). On the extracted parasitics, the first pass set each partition's registers (pin arrival plus the view's mean insertion) where the union of its range and the top's is narrowest: its range's middle on the top's range's middle. For each partition it compared taking out the nearest delay buffers (about 50 ps each) with resizing or changing the Vt of the nearest one or two, and took the option nearest the target.

.. code-block:: text

   Partition clock trim: top registers at SS 667.3 to 709.3 ps, mean 687.8 ps
   u_update  registers at 706.9 ps (+19.1), target 692.1 ps; last BUFx4 to BUFx16f (LVT), 14.2 ps earlier
   u_slice0  registers at 712.7 ps (+24.9), target 691.5 ps; last BUFx4 to BUFx16f (LVT), 21.6 ps earlier
   u_slice1  registers at 718.4 ps (+30.5), target 691.5 ps; last BUFx4 to BUFx12f (SLVT), 26.9 ps earlier
   u_slice2  registers at 689.4 ps (+1.5),  target 691.5 ps; kept
   u_slice3  registers at 718.4 ps (+30.6), target 691.5 ps; last BUFx4 to BUFx12f (SLVT), 26.8 ps earlier

After the pass was routed and extracted, the partitions' registers sat +1.6 to +6.4 ps from the top's mean at SS. Flat timing then read +2.1 to +8.1 ps at SS, and core skew of 67.2 ps at SS and 63.2 ps at FF (run record *Flat timing of the routed levels*).

Port repeaters
--------------

The north ports of the ring and the command link keep their port buffers beside their flops in the south-west region, so their nets run 115 to 145 um up the west channel. A first version set a ``BUFx4`` repeater at the pin of every port whose net reaches a cell more than 100 um away (119 ports): in a trial on the earlier views, the routed nets left about 300 router markers at the channel's mouth (x 45 to 55 um, y 110 um) after 5 passes. With a repeater only where the net's slew at SS also reached 240 ps (41 ports), 1 to 9 markers were left there after 20 to 64 passes, in the trial and in the first real run, which was stopped. The stage now sets a repeater only where the slew reaches the 320 ps limit. That gave 3 repeaters, on ``cpl_data[12]``, ``cpl_data[17]`` and ``cpl_data[23]`` (338.0 to 346.0 ps), whose 14 nets, with the trim's, were routed in 6 passes with no marker.

The two input pins that missed the limit in the balanced set (``input293/A`` and ``input267/A``) are not on port nets: a repair buffer (``wire5223``, ``BUFx16f``) drives ``input267/A`` over the channel, so the port rule does not reach them. After the ECO, ``input267/A`` is the one pin over the limit (346.3 ps in the flow's extraction); ``input293/A`` came under it.

Repair and route
----------------

The second pass repaired as before: 101 cells to a slower Vt, 59 slew buffers, 179 hold buffers, 413 nets routed in 10 passes with no marker.

.. list-table:: Flow's timing at each step
   :header-rows: 1

   * - Step
     - Setup WNS at SS
     - Hold WNS at FF
   * - Before (``6_final_preeco`` on the new views)
     - +72.8 ps
     - -1.0 ps
   * - After the clock and port pass
     - +81.1 ps
     - -1.0 ps
   * - After the repair
     - +88.5 ps
     - +6.2 ps (``bus_fields[137]``)

The stage took 32 minutes. The worst hold endpoint after the ECO, ``bus_fields[137]`` at 6.2 ps on the update partition's FF view, is the one that flat timing reads at -1.3 ps.

Sign-off
--------

A first ``signoff run signoff/expt_top.toml -j 5 --record`` (49 minutes, beside the B0 stage) read the pending list from before the slice's pass, whose row for ``levels`` no longer matched a miss, and ended SIGNOFF FAIL on that row alone. The whole run was repeated with the row removed (``-j 4 --record``, 79 minutes beside B0's run): SIGNOFF OPEN, 28 checks passed, DRC, LVS and ``levels`` among them, and ``electrical`` open on ``input267/A`` (346.3 ps at SS, 334.3 at TT, 328.3 at FF) under its pending row (runs/expt_top_signoff.txt). Its figures equal the first run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Balanced set
     - After the clock pass
   * - Setup WNS at SS, hold WNS (worst corner)
     - +80.9 ps, +9.0 ps
     - +85.4 ps, +6.2 ps (FF, ``u_update/op_data[137]`` to ``bus_fields[137]``)
   * - Port register skew
     - 16.8 ps
     - 20.3 ps
   * - Mean clock arrival at the port registers (``clk``, SS, TT, FF)
     - 647.8, 487.3, 396.4 ps
     - 649.1, 488.6, 397.7 ps
   * - IR drop (limit 1.6%)
     - 1.21%
     - 1.10% (VSS)
   * - Power
     - 206.4 mW
     - 206.2 mW
   * - Slew pins over 320 ps at SS
     - 6
     - 1

The scan flush through the chip top's 12 chains passed again on the new netlists (``make scan-shift``, 349 s for the top).
