Partitions after the clock pass
===============================

The routed ECO of each partition (``eco.tcl``) now opens with a clock pass on the extracted parasitics of the balanced set's routed database (``6_final_preeco``, run record *Partitions with balanced clock leaves*), and only then mends hold and setup by Vt. Both partitions ran with six threads. The figures come from the stage's output (``build/LEVEL/logs/s4_final.txt``) and from the sign-off runs named below.

Why
---

The balanced set missed two items that both come from clock cells placed on placement estimates:

- The slice spread its registers over 87.2 ps at SS once routed (47 ps on the estimates its tree was balanced on), which set the flat core skew (115.7 ps against 100 ps). The registers' arrivals at SS, read on the routed slice, were 276.9 to 364.1 ps with a median of 310.6 ps. 142 registers on 15 leaves and 2 gated leaves were later than 338 ps. Each of those leaves had a delay pad (``clock_pad*``) in front of it that the tree stage had added for an early leaf on estimates; once routed, the level 5 wires to them (up to 66 um from the column of level 5 drivers) made them the latest.
- The slice's VSS drop was 0.410% (2.87 mV against 2.8) at ``clkbuf_5_21__f_clk_regs``. The tree builder had set the level 2 to 5 drivers (``BUFx12``) in a column at x 67.0 um, right beside bank 1's halo. The rows end there at x 68.0 um, and the last rail via stack is at x 65.6 um, 2.4 um from the rail's end, where elsewhere no cell is more than 1.35 um from a stack: the strap pair at x 68.3 um lies over the halo and has no rail under it. The drop along that column was 1.5 to 2.9 mV, against 0.4 to 0.8 mV in the rest of the block.

The clock pass
--------------

``clock_trim.tcl`` takes out the pad in front of each leaf whose registers arrive more than 25 ps after the block's median at SS, unless its delay would take them more than 10 ps before the median. The delay is read before any edit, from the pad's input to its output. ``rail_relief.tcl`` finds, in a block with SRAMs, the clock cells whose supply pins lie farther from a via stack than half their rail's via pitch, moves each to straddle its last stack, blocks the rail's end while they are legalized, and fails the stage if one is left. The nets of both edits are routed, the block is extracted again (``6_final_clock.spef``), and the Vt repair reads that.

.. list-table:: Slice, clock pass
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Registers at SS (flow's extraction, sign-off SDC)
     - 276.9 to 364.1 ps (87.2 ps), median 310.6 ps
     - 281.2 to 346.5 ps (65.3 ps), median 313.3 ps
   * - Registers at SS, view session (no driving cell at ``clk``)
     - 239.0 to 326.1 ps, mean 275.6 ps
     - 240.8 to 306.6 ps (65.8 ps), mean 276.9 ps
   * - Registers at FF, view session
     - 154.0 to 225.1 ps, mean 175.5 ps
     - 155.3 to 206.5 ps (51.2 ps), mean 176.9 ps
   * - Pads taken out
     - 
     - 17 (15 leaves, 2 gated leaves), 27 to 56 ps each as read before the edit
   * - Clock cells moved off rail ends
     - 
     - 25 (the root, level 2 to 5 drivers, 2 SRAM clock buffers, 3 pads), 0.02 to 1.6 um beyond half the via pitch
   * - Nets routed again
     - 
     - 39, in 8 router passes, ending with no marker

The pads in front of the latest leaves were read at 56 ps each, but their leaves came in by only 17 ps, because the leaf buffer then takes the slow slew of the long level 5 wire itself. The latest register after the pass is at 346.5 ps.

The timing that the pass left was repaired as before: 74 cells went to a slower Vt for hold, 29 to a faster Vt for setup, and one hold buffer was added, whose two nets were routed in 7 passes with no marker left.

.. list-table:: Slice, flow's timing at each step of the ECO
   :header-rows: 1

   * - Step
     - Setup WNS at SS
     - Hold WNS at FF
   * - Before (``6_final_preeco``)
     - -14.6 ps
     - -2.3 ps
   * - After the clock pass
     - -24.2 ps
     - -7.6 ps
   * - After the Vt repair and the hold buffer
     - +1.9 ps
     - +0.6 ps

The ECO stage took 111 minutes, most of it in the two incremental detailed routes (the router's passes over the slice take 5 to 8 minutes each however few nets change).

The update partition has no SRAM and no leaf more than 25 ps after its median (267.1 to 324.1 ps, median 299.5 ps), so its pass changed nothing. Its ECO wrote the same DEF as before, so its GDS, its sign-off run and its record stand (runs/expt_update_signoff.txt). A first version of the rail rule, with a fixed reach of 1.35 um, moved 443 of its clock cells, and after a second version limited to half the rail's pitch moved 9 gated-clock buffers at its east edge, their route had 288 markers after 4 passes; the rule was then limited to blocks with SRAMs, whose rows end at a halo, and that run was stopped.

Sign-off
--------

``signoff run signoff/expt_slice.toml -j 4 --record`` ended SIGNOFF PASS with 28 checks passed (runs/expt_slice_signoff.txt), after the pending row of the VSS drop was removed: a first run failed only that row, since nothing fails under it any more.

.. list-table:: Slice, sign-off
   :header-rows: 1

   * - Figure
     - Balanced set
     - After the clock pass
   * - VSS drop (limit 0.4%)
     - 0.410% at ``clkbuf_5_21__f_clk_regs``
     - 0.175% (1.23 mV at ``wire5439``)
   * - VDD drop
     - 0.349%
     - 0.194% (1.35 mV at ``clkbuf_4_13_0_clk_regs``)
   * - Setup WNS, hold WNS
     - +4.9 ps, +2.6 ps
     - +1.6 ps (``bus_in[102]``), +0.6 ps
   * - Port register skew at SS (limit 50 ps)
     - 46.2 ps
     - 33.5 ps
   * - Power
     - 49.2 mW
     - 49.1 mW
   * - Cell area
     - 4,273 um2
     - 4,271 um2

The setup and hold margins are thin: 1.6 ps on a ``bus_in`` input path and 0.6 ps at FF. The flat check reads a block's inner hold paths a few ps worse than the block alone, so the flat hold figure of the new set is the one to watch (run record *Flat timing of the routed levels*).
