Top on the balanced partitions
==============================

The top was placed, given its clock tree and routed on the views of the balanced partitions, and finished by the routed ECO. Each stage used six threads. The stages up to detailed routing ran in a scratch folder while the slice's ECO was still routing, on slice views written from the slice's database before its ECO; the abstract was byte for byte the final one and the clock arrivals the same, and the timing views differed on 198 arcs by the ECO's Vt swaps. The final and ECO stages read the final views, and the earlier stages were adopted into the build's stamps (``make stamps-adopt``), so a clean ``make`` redoes them on the final views.

Clock tree
----------

``top_cts.tcl`` balances the top's own registers and the partitions to one target at SS, the later of the 95th percentile of the top's leaves and each partition's registers (its pin's arrival plus the mean arrival that its view session measured). Early top leaves get delay buffers in front of their drivers (109, and 20 more after legalization), and early partitions get ``BUFx4`` delay buffers at their ``clk`` pins, placed in the spine just outside the pin's edge.

.. code-block:: text

   Top registers at SS 639.9 to 706.5 ps before balancing, target 680.0 ps
   Top clk registers: 1163, arrival at SS 667.3 to 699.1 ps, mean 680.3 ps
   u_update  clk pin 417.1 ps, insertion 265.1 ps, flops at 682.2 ps (+1.9 ps from the top mean)
   u_slice0  clk pin 413.1 ps, insertion 275.6 ps, flops at 688.7 ps (+8.4 ps from the top mean)
   u_slice1  clk pin 418.1 ps, insertion 275.6 ps, flops at 693.7 ps (+13.4 ps from the top mean)
   u_slice2  clk pin 397.5 ps, insertion 275.6 ps, flops at 673.1 ps (-7.2 ps from the top mean)
   u_slice3  clk pin 418.3 ps, insertion 275.6 ps, flops at 693.9 ps (+13.6 ps from the top mean)

Flat timing read the partitions 24 to 30 ps later than the top's mean (run record *Flat timing of the routed levels*).

Global route
------------

The frozen outline leaves 11.59 um of channel west of the slices, since the update partition is 48.82 um wide. The first global route overflowed there by one track in five gcells (x 52 to 62 um, y 113 um, where the command link, ring and stash response nets cross) and stopped with GRT-0116. With a fifth of each layer held back instead of a quarter it routed without overflow.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
   * - Clock tree
     - +49.2 ps
     - +8.7 ps
   * - Global route, repaired
     - +86.1 ps
     - +10.0 ps
   * - Final (routed, no marker)
     - +77.1 ps
     - -1.0 ps
   * - ECO
     - +79.8 ps
     - +11.0 ps

Routed ECO
----------

The first ECO run repaired slew with ``repair_design`` after the route was opened, where it has no parasitics and falls back on wire load models (EST-0027). It added 110 buffers and left a repeater 30 um from its driver, with 958 ps at its input and setup at -10.0 ps. The stage now repairs the top's slew on placement estimates and reads the extracted parasitics again before the setup repair. The second run swapped 101 cells to a slower Vt, added 59 slew buffers and 174 hold buffers, and rerouted 403 nets with no marker.

Six pins stay over the 320 ps limit in the flow's extraction, all on port nets:

.. code-block:: text

   input293/A                            320.00  372.85  -52.85 (VIOLATED)
   input267/A                            320.00  356.10  -36.10 (VIOLATED)
   output337/Y                           320.00  345.94  -25.94 (VIOLATED)
   output330/Y                           320.00  338.72  -18.72 (VIOLATED)
   output325/Y                           320.00  337.87  -17.87 (VIOLATED)
   input273/A                            320.00  321.47   -1.47 (VIOLATED)

The port buffers of these pins sit away from their pins, so the net between pin and buffer is long, and ``repair_design`` buffers only the nets behind them. The four long placement-buffer nets of the earlier set are gone. Moving these port buffers to their pins is the next change.

Sign-off
--------

``signoff run signoff/expt_top.toml -j 8 --record`` took 31 minutes and ended SIGNOFF OPEN (runs/expt_top_signoff.txt): 27 checks pass, DRC and LVS among them, and the two open checks stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, hold WNS (worst corner)
     - +80.9 ps, +9.0 ps
   * - Port register skew
     - 16.8 ps
   * - Mean clock arrival at the port registers (``clk``, SS, TT, FF)
     - 647.8, 487.3, 396.4 ps
   * - IR drop (limit 1.6%)
     - 1.21%
   * - Power
     - 206.4 mW
   * - Open
     - ``electrical`` (slew on the 6 port-net pins above, at SS; 2 at TT and FF), ``levels`` (the slice's VSS drop)
