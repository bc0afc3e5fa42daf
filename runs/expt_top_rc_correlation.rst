Top parasitics against sign-off's extraction
============================================

After its second ECO the top misses the slew limit of 320 ps at SS on four pins in sign-off. All four are placement buffers that drive one bit of the slice bus into all four slices, over 204 to 266 um of wire that runs mostly on M4. This record compares the parasitics that the flow works with against sign-off's extraction on the same routed database, net by net, to find where the flow underestimates them and what setting or margin would close the gap. It is the correlation before any change to the flow.

.. code-block:: text

   Pin                                        Limit        Slew       Slack
   place2678/Y                             0.320000    0.350432   -0.030432 (VIOLATED)
   place2624/Y                             0.320000    0.338553   -0.018553 (VIOLATED)
   place2648/Y                             0.320000    0.320783   -0.000783 (VIOLATED)
   place2459/Y                             0.320000    0.320215   -0.000215 (VIOLATED)

Running the comparison
----------------------

``make rc-correlation`` reads the top's final database and times it at SS in OpenROAD, once for each source of parasitics, with two threads per session. The cells are the ASAP7 NLDM SS libraries of the releases that the flow reads, and the SEQ libraries are copied with the ``when`` condition of the ICG clock arcs dropped, as in flat timing. The partitions are timed through their SS views, and the constraints are ``constraints/expt_top_func.sdc``. Every signal and clock net of the top is measured. Nets inside the partitions are not in the top's database and are not compared.

.. list-table::
   :header-rows: 1

   * - Source
     - Parasitics
   * - ``signoff``
     - sign-off's SS extraction, the reference
   * - ``flow``
     - the flow's extraction after the ECO (``6_final.spef``)
   * - ``preeco``
     - the flow's extraction before the ECO (``6_final_preeco.spef``), which the ECO repairs against
   * - ``global_route``
     - ``estimate_parasitics -global_routing`` with the platform's ``setRC.tcl``
   * - ``placement``
     - ``estimate_parasitics -placement`` with ``setRC.tcl``
   * - ``global_route_fitted``, ``placement_fitted``
     - the same estimates with the fitted layer capacitance described below

For each net the script records the total capacitance, the driver's slew, the slew at the load that sign-off reads slowest and the wire delay to that load. Each figure is given as a ratio of sign-off's value over the source's, so a ratio above 1 means that sign-off reads the net heavier or slower than the flow did. Median, 90th percentile and maximum are given over all nets, by routed length, by the layer pair that carries most of the net's wire and for the 102 nets that sign-off reads above 240 ps, which is the ECO's repair target. Ratios of capacitances under 0.1 fF, slews under 1 ps and wire delays under 0.5 ps are left out, and the report counts them. Routed length per layer comes from ``report_wire_length -detailed_route`` on the same database.

The check passes when the flow's extraction agrees with sign-off's within 1% on every net, since both run OpenRCX with the kit's rules on one database. The other sources are reported and not judged. ``make rc-correlation-bad`` scales every capacitance of the flow's SPEF by 1.3 and must fail. You can point the target at other files with ``RC_FLOW`` (the prefix of the ``.odb``, ``.spef`` and ``_preeco.spef`` files, by default ``build/expt_top/6_final``), ``RC_SIGNOFF`` (the folder of ``SS.spef``, by default ``build/signoff/expt_top/parasitics``), ``RC_SLICE_VIEW`` and ``RC_UPDATE_VIEW``. The tables go to ``build/checks/rc_correlation/rc_correlation.txt``, the ratios of every net to ``net_ratios.tsv`` and the fitted layer RC, which the script writes, to ``layer_rc.tcl`` in the same folder.

The figures below come from the record run on copies of the top's second ECO (``expt_top_routed (second ECO)`` in the runs table), of its sign-off run and of the partitions' SS views that both used. The copies were taken into ``build/checks/rc_correlation/input`` before the partitions were run again.

.. code-block:: text

   make rc-correlation RC_FLOW=build/checks/rc_correlation/input/6_final \
     RC_SIGNOFF=build/checks/rc_correlation/input \
     RC_SLICE_VIEW=build/checks/rc_correlation/input/views/expt_slice_SS.lib \
     RC_UPDATE_VIEW=build/checks/rc_correlation/input/views/expt_update_SS.lib

The run took 2 minutes and passed. With the same variables, ``make rc-correlation-bad`` found 31,241 values off by more than 1% and failed, as it must.

The flow's extraction is sign-off's
-----------------------------------

The flow's ``6_final.spef`` and sign-off's ``SS.spef`` differ only in their ``*DATE`` line, and sign-off's ``TT.spef`` and ``FF.spef`` are the same file as its ``SS.spef``. Every ratio of the ``flow`` source is 1.000. The sign-off session of this script gives the same four pins and slews as sign-off's own report, and so does the flow's report after the ECO extraction (``eco_after_electrical.txt``). The miss is therefore not a difference between two extractions. The flow saw the four pins before sign-off did.

What the ECO repaired against
-----------------------------

The ECO reads the extraction of the final stage and repairs slew with ``repair_design -slew_margin 25``, which aims at 240 ps. It then reroutes the nets of every changed cell and extracts again. Of the 9,184 nets that the ECO did not add or reconnect, sign-off reads those above 240 ps up to 35% slower than the extraction that the ECO repaired against, with up to 37% more capacitance.

.. list-table::
   :header-rows: 1

   * - Group (sign-off over pre-ECO)
     - Nets
     - Capacitance med / p90 / max
     - Driver slew med / p90 / max
   * - All nets
     - 9,184
     - 1.000 / 1.050 / 1.970
     - 1.000 / 1.030 / 1.803
   * - Routed 200 um or more
     - 145
     - 0.995 / 1.167 / 1.365
     - 0.995 / 1.166 / 1.348
   * - Sign-off slew 240 ps or more
     - 102
     - 1.017 / 1.206 / 1.365
     - 1.017 / 1.209 / 1.348

The ten slowest drivers in sign-off each drive one ``bus_in`` bit of all four slices. The routes of the four failing nets changed by under 0.5 um in the ECO, and the grounded part of the capacitance of all ten fell by up to 5 fF, but their coupling capacitance grew by 10 to 17 fF.

.. list-table::
   :header-rows: 1

   * - Driver
     - Cell after the ECO
     - Length (um)
     - Slew before / after (ps)
     - Wire cap before / after (fF)
     - Coupling before / after (fF)
   * - ``place2678/Y``
     - BUFx2_ASAP7_75t_L
     - 205.2
     - 268.4 / 350.4
     - 36.9 / 49.2
     - 28.6 / 41.1
   * - ``place2624/Y``
     - BUFx3_ASAP7_75t_R
     - 265.7
     - 272.4 / 338.6
     - 46.3 / 58.6
     - 32.3 / 49.3
   * - ``place2648/Y``
     - BUFx2_ASAP7_75t_L
     - 204.0
     - 240.5 / 320.8
     - 32.3 / 44.5
     - 22.2 / 35.1
   * - ``place2459/Y``
     - BUFx3_ASAP7_75t_R
     - 208.0
     - 251.6 / 320.2
     - 38.5 / 50.8
     - 30.8 / 44.1
   * - ``place2668/Y``
     - BUFx3_ASAP7_75t_R
     - 223.5
     - 236.2 / 318.4
     - 37.6 / 53.0
     - 28.6 / 44.9

The slews before the ECO are timed with the cells after it. The coupling entries of the two SPEF files show the mechanism on ``net2678``. Before the ECO its trunk ran beside ``net2491`` (18.5 fF) and a short stretch of ``net2596`` (5.0 fF). The ECO resized ``place2491``, ``place2596`` and ``place2655``, cleared their nets and routed them again, and afterwards ``net2678`` runs beside ``net2455`` (18.4 fF) and ``net2655`` (14.5 fF) instead. A net that the ECO leaves alone can therefore gain a full-length neighbour from the reroute of the bus around it.

The repair also stops short of its own target. ``repair_design`` prints ``EST-0027`` (no estimated parasitics) in the ECO, and a trial of the repair on a copy of ``6_final_preeco.odb`` with the pre-ECO SPEF at SS found the same 193 slew violations as the ECO and left the drivers below, timed on that SPEF. Nets that it buffered have no parasitics in the trial, so their slews are not known.

.. list-table::
   :header-rows: 1

   * - Slew margin
     - Resized / buffers
     - Drivers over 240 ps
     - Worst driver (ps)
     - place2678 / 2624 / 2648 / 2459 (ps)
   * - 25%
     - 136 / 29
     - 104
     - 275.6 (``place2662/Y``)
     - 268.4 / 272.4 / 240.5 / 251.6
   * - 30%
     - 158 / 45
     - 47
     - 266.1 (``_8324_/Y``)
     - 224.9 / 214.2 / 218.2 / 251.6
   * - 35%
     - 183 / 83
     - 3
     - 266.1 (``_8324_/Y``)
     - 224.9 / 214.2 / 200.6 / 198.5

The trial ran ``repair_design -slew_margin N -cap_margin 10 -max_utilization 90`` with the flow's dont-use list, after the libraries, database, constraints (``scan_en`` freed) and ``6_final_preeco.spef`` had been read as in the ECO. It had no Vt swaps and no incremental global route, and it was not kept in the repository. ``_8324_`` drives the ``ring_out_data[47]`` port and reads 266.0 ps in sign-off, so it is not at risk.

The flow's estimates
--------------------

The estimates drive every repair before the ECO, and the top's own ``repair_design`` after placement and after global routing runs with no ``-slew_margin`` option. Against sign-off, both estimates read short nets heavier and long nets lighter.

.. list-table::
   :header-rows: 1

   * - Group (sign-off over estimate)
     - Global route, cap
     - Global route, driver slew
     - Placement, cap
     - Placement, driver slew
   * - All nets, med / p90 / max
     - 0.890 / 1.098 / 1.879
     - 0.950 / 1.101 / 1.750
     - 0.974 / 1.174 / 1.857
     - 0.995 / 1.169 / 2.204
   * - Routed under 10 um (7,092 nets)
     - 0.869 / 0.989 / 1.475
     - 0.942 / 1.016 / 1.293
     - 0.964 / 1.069 / 1.654
     - 0.989 / 1.066 / 1.394
   * - Routed 50 to 100 um (595 nets)
     - 1.092 / 1.424 / 1.796
     - 1.114 / 1.402 / 1.747
     - 1.158 / 1.429 / 1.773
     - 1.172 / 1.410 / 2.068
   * - Mostly M6-M7 (1,268 nets)
     - 1.022 / 1.359 / 1.879
     - 1.027 / 1.343 / 1.750
     - 1.067 / 1.374 / 1.773
     - 1.055 / 1.387 / 2.204
   * - Sign-off slew 240 ps or more (102 nets)
     - 1.121 / 1.267 / 1.420
     - 1.143 / 1.293 / 1.429
     - 1.193 / 1.328 / 1.418
     - 1.242 / 1.395 / 1.600

The report lists the 20 worst nets of each source by driver slew ratio, with driver cell, fanout, length and layers. For the global-route estimate they are the ``ring_in_data`` and ``cmd_data`` port nets and long buffered nets on M6-M7, which sign-off reads 1.6 to 1.75 times slower, at slews under 160 ps. For the placement estimate they begin with clock nets on M6-M7 that sign-off reads up to 2.2 times slower, at slews under 85 ps.

Layer RC
--------

The flow sets its wire RC in one place. Every stage sources the platform's ``setRC.tcl`` (``setup.tcl``, ``corners.tcl``, ``top_corners.tcl``, ``audit.tcl`` and ``top_b0.tcl``), and the clock tree stages add ``set_wire_rc -clock -layer M5`` (``cts.tcl``, ``top_cts.tcl``). ``top_ir.tcl`` sets cut-layer resistances for the drop estimate alone. The flow's extractions run OpenRCX with ``rcx_patterns.rules`` from the platform and one process corner. Sign-off extracts with the same rules and one corner for SS, TT and FF, since ASAP7 has one rule set. Before extracting, it sets the cut resistances to the kit's (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9), which the database already holds from ``setRC.tcl`` up to V8.

The script fits sign-off's wire capacitance and resistance of each net to its routed length on each layer by least squares (resistance with a term per via), over all 9,594 routed nets. M1, M8 and M9 carry under 1% of the wire and are left out. The rules' resistance is the zero-spacing entry of each layer's ``RESOVER`` table.

.. list-table::
   :header-rows: 1

   * - Layer
     - Wire (um)
     - R setRC / rules / fit (ohm/um)
     - R fit over setRC
     - C setRC / fit (fF/um)
     - C fit over setRC
   * - M2
     - 41,667
     - 46.23 / 29.71 / 29.91
     - 0.647
     - 0.1845 / 0.1628
     - 0.882
   * - M3
     - 23,620
     - 36.33 / 31.29 / 31.75
     - 0.874
     - 0.1540 / 0.1264
     - 0.821
   * - M4
     - 49,886
     - 20.31 / 18.04 / 18.08
     - 0.890
     - 0.1894 / 0.1979
     - 1.045
   * - M5
     - 21,428
     - 19.30 / 18.99 / 18.59
     - 0.963
     - 0.1716 / 0.1923
     - 1.121
   * - M6
     - 29,319
     - 11.86 / 11.88 / 10.62
     - 0.895
     - 0.1761 / 0.1946
     - 1.105
   * - M7
     - 19,166
     - 12.53 / 12.51 / 11.57
     - 0.923
     - 0.1470 / 0.2129
     - 1.448

The resistance fit agrees with the rules within 2.1% on M2 to M5 and comes out 7 to 11% lower on M6 and M7. Four in five nets of 10 um or more lie within 4.3% of it. The capacitance fit is looser (sign-off over fit 0.754 at the 10th percentile, 1.229 at the 90th and 1.601 at most), because coupling depends on the neighbours. ``setRC.tcl`` reads M2 and M3 heavier than sign-off and M4 to M7 lighter, M7 by 31%.

Sign-off's SPEF also holds long straight wires as few, large segments. The 180 um M4 trunk of ``net2678`` is one resistor of 3,235 ohm, with at least 26.7 fF of the net's capacitance at its far node, and sign-off reads 150.5 ps of wire delay to the far slices where the global-route estimate reads 76.0 ps. After the fit below, sign-off's median wire delay on nets over 100 um is still 1.15 to 1.22 times the estimate's, and the 90th percentile 1.56 to 1.62 times. This was not examined further.

Recommendation
--------------

The four pins are a matter of the ECO and not of layer RC, since the ECO repairs on an extraction and is judged on the same extraction after its own reroute. Two changes are proposed for the next ECO run of the top.

- Raise the top's slew margin in ``eco.tcl`` from 25% to 35%. In the trial the four drivers then read 198.5 to 224.9 ps before the reroute, and the largest growth seen on a slow net (1.348) takes the worst to 303 ps, under 320 ps. The cost is 183 resized cells and 83 buffers where 25% gave 136 and 29, so more nets are rerouted and the growth must be measured again after the run.
- Read the flow's own slew report after the ECO extraction, which listed the same four pins as sign-off, and run a second repair pass from the ECO's database when it is not empty.

For the estimates, scale the layer capacitance of ``setRC.tcl`` by the fitted factors and keep its resistance. The values are in ``layer_rc.tcl`` and can be sourced after ``setRC.tcl``.

.. code-block:: text

   set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.62780E-01
   set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.26375E-01
   set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.97946E-01
   set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.92298E-01
   set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.94608E-01
   set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 2.12878E-01
   set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.81259E-01

An earlier run of the script also took the rules' resistance into ``layer_rc.tcl``. That took the global-route estimate's wire delay further below sign-off's (median ratio 1.233 against 1.090), so only the capacitance is changed. On the same database the fitted capacitance brings the global-route estimate closer to sign-off, most for the slow nets.

.. list-table::
   :header-rows: 1

   * - Global-route estimate, sign-off over estimate
     - setRC.tcl
     - Fitted capacitance
   * - All nets, cap med / p90 / max
     - 0.890 / 1.098 / 1.879
     - 0.913 / 1.080 / 1.659
   * - All nets, driver slew med / p90 / max
     - 0.950 / 1.101 / 1.750
     - 0.960 / 1.078 / 1.523
   * - All nets, wire delay med / p90 / max
     - 1.090 / 1.583 / 3.126
     - 1.068 / 1.478 / 3.111
   * - Slew 240 ps or more, cap med / p90 / max
     - 1.121 / 1.267 / 1.420
     - 1.058 / 1.175 / 1.227
   * - Slew 240 ps or more, driver slew med / p90 / max
     - 1.143 / 1.293 / 1.429
     - 1.064 / 1.178 / 1.259

After the fit, sign-off still reads the slow nets up to 26% slower than the global-route estimate, so the top's ``repair_design`` after global routing needs a slew margin of about 20% (1 - 1/1.259) to land under the limit. The placement estimate has no layers and gains less (slow nets 1.200 / 1.347 / 1.539), so a repair on it needs about 35%.

Not checked
-----------

- The fitted capacitance and the margins were not run through the flow or sign-off. The fit was made on this database and judged on the same one, so a run on another layout will read less well.
- The margin trial was a single SS session without the ECO's Vt swaps, incremental routing or hold buffers, and without the reroute that follows. Its figures for nets that it buffered are not known.
- The coupling growth was traced on ``net2678`` alone. The other slow nets were not traced to their new neighbours.
- Only the functional mode at SS was timed. The TT and FF extractions are the same file as SS, so capacitance and wire RC do not change with the corner.
- Nets inside the partitions are not compared. The partitions' own flows were not part of this run.
