Clock tree arcs of the timing models
====================================

The partitions' views and the top's hand-off models were written again from the release 1.0 layouts (commit f335de8, the build of run record *Make signoff toward release 1.0*, read in place) with ``flow/scripts/views.tcl``, ``scripts/handoff.tcl`` and ``scripts/handoff_check.tcl`` of this commit, into a build folder of their own. The views were written by calling ``views.tcl`` with the environment of the flow's views target, at 2 threads, and the hand-offs with ``make handoff``'s and ``make handoff-b0``'s environment. Then ``make handoff-check`` and ``make handoff-check-b0`` ran on the new models, the same check ran on the release's own A0 models, and ``make handoff-check-arc-bad`` and ``make handoff-check-view-arc-bad`` ran on spoiled copies. The pins were traced in scratch sessions set up as the views' and the hand-off's, with ``report_clock_latency -include_internal_latency`` and the arrivals at every register and clock gate, before the scripts were changed. All figures below are from this run.

Cause
-----

``write_timing_model`` (OpenROAD 26Q2) takes its clock sinks from the clock pins of the registers and SRAMs, and a partition's ``clk`` pin counts as one of them. It chooses the earliest and latest sink by the whole insertion, the arcs of the partition's view included, but it writes only the arrival at the chosen pin. When a partition pin holds an extreme, the arc therefore ends at that partition's pin and leaves out the partition's own tree. ``report_clock_latency -include_internal_latency`` in the session of A0 at TT shows it:

.. code-block:: text

   rise -> rise
       min     max
    251.07         network latency u_slice2/clk
            284.09 network latency u_update/clk
    172.15  211.07 internal clock latency
   ---------------
    423.21  495.17 latency

The model got 251.07 and 284.09 ps. At SS the latest sink is the top's own ``key_data_1[25]`` register, so only the ``max_clock_tree_path`` of SS was right. The arcs of ``ring_clk`` reach only the top's registers and were right at every corner.

The pins that set each ``clk`` arc of the A0 model, before and after (rise and fall edges):

.. list-table::
   :header-rows: 1

   * - Corner
     - Arc
     - Release 1.0 model (ps)
     - Set by
     - New model (ps)
     - Set by
   * - SS
     - min
     - 334.8, 366.3
     - ``u_slice2/clk``, ``u_slice0/clk``
     - 556.1, 613.1
     - the same pins plus 221.3 and 246.8 ps of the slice view
   * - SS
     - max
     - 635.4, 712.2
     - ``key_data_1[25]``
     - 635.4, 712.2
     - ``key_data_1[25]``
   * - TT
     - min
     - 251.1, 266.7
     - ``u_slice2/clk``
     - 423.2, 452.0
     - ``u_slice2/clk`` plus 172.1 and 185.3 ps
   * - TT
     - max
     - 284.1, 304.6
     - ``u_update/clk``
     - 495.2, 532.3
     - ``u_update/clk`` plus 211.1 and 227.8 ps
   * - FF
     - min
     - 203.1, 209.6
     - ``u_slice2/clk``
     - 346.4, 359.6
     - ``u_slice2/clk`` plus 143.3 and 150.0 ps
   * - FF
     - max
     - 240.9, 256.3
     - ``u_update/clk``
     - 415.3, 438.7
     - ``u_update/clk`` plus 174.4 and 182.4 ps

B0's ``clk`` arcs were set by the same pins, with figures within 1.3 ps of A0's.

The partitions' views were right. Their sinks are registers and SRAMs, and the views' comment that the ``min_clock_tree_path`` reached the clock gates was wrong: the gates' ``CLK`` pins are reached at 103.9 to 137.3 ps in the slice and 92.6 to 160.6 ps in the update partition at SS, well before the earliest arc (221.3 and 214.8 ps). The sinks that set the views' arcs are the following:

.. list-table::
   :header-rows: 1

   * - View
     - Corner
     - min, rise and fall
     - max, rise and fall
   * - ``expt_slice``
     - SS
     - 221.3 ``resp_out[28]``, 246.8 ``index_3[2]``
     - 287.0, 315.3 ``u_regs.g_hash_key[1].g_word[2].value[26]``
   * - ``expt_slice``
     - TT
     - 172.1, 185.3 ``lane_4[61]``
     - 219.6, 236.0 ``word_6[361]``
   * - ``expt_slice``
     - FF
     - 143.3, 150.0 ``lane_4[61]``
     - 184.2, 195.4 ``word_6[361]``
   * - ``expt_update``
     - SS
     - 214.8 ``u_regs.read_e5[1]``, 238.3 ``u_queue.g_entry[1].value[64]``
     - 276.0, 311.6 ``u_regs.read_e4[20]``
   * - ``expt_update``
     - TT
     - 162.1 ``u_regs.read_e5[1]``, 174.0 ``u_stash.g_entry[2].mask_q[16]``
     - 211.1, 227.8 ``u_regs.read_e4[20]``
   * - ``expt_update``
     - FF
     - 133.0 ``u_regs.read_e5[1]``, 137.2 ``u_stash.g_entry[2].mask_q[16]``
     - 174.4, 182.4 ``u_regs.read_e4[20]``

Fix
---

Both scripts measure the arrival of each clock edge at the clock pins of the registers and SRAMs (``all_registers -clock_pins``, which leaves out the clock gates) with the derating removed, as the model is written. At the top a partition's pin adds the arc of its view, so the partition's registers are sinks of ``clk`` too. An arc that differs from the arrivals by 0.01 ps or more is rewritten, and the library's comment then names the script (``flow/scripts/clock_arcs.tcl``). The partitions' views came out byte for byte as the release's, with their ``_clock.txt`` files and abstracts. In the top's models only the ``clk`` arcs changed: 2 at SS and 4 at TT and FF.

Check
-----

``make handoff-check`` now also times the clock of the full netlist, with each partition's own netlist and parasitics linked in as in the flat timing check, and of each partition alone, and compares every arc with the earliest or latest arrival. The tolerance is 1% of the mean ``clk`` insertion: 6 ps at SS, 5 ps at TT and 4 ps at FF.

.. code-block:: text

   make handoff-check (A0, new models)
   Corner Model       Pin       Arcs (ps)            Worst diff (ps)  Tolerance (ps)  Result
   SS     expt_top    clk       556.1 to 712.2                  3.20             6.0  PASS
   SS     expt_top    ring_clk  187.7 to 224.2                 -0.00             6.0  PASS
   SS     expt_slice  clk       221.3 to 315.3                 -0.00             6.0  PASS
   SS     expt_update clk       214.8 to 311.6                 -0.00             6.0  PASS
   TT     expt_top    clk       423.2 to 532.3                  3.45             5.0  PASS
   TT     expt_top    ring_clk  145.7 to 170.1                  0.00             5.0  PASS
   TT     expt_slice  clk       172.1 to 236.0                  0.00             5.0  PASS
   TT     expt_update clk       162.1 to 227.8                  0.00             5.0  PASS
   FF     expt_top    clk       346.4 to 438.7                  2.78             4.0  PASS
   FF     expt_top    ring_clk  121.7 to 139.8                 -0.00             4.0  PASS
   FF     expt_slice  clk       143.3 to 195.4                 -0.00             4.0  PASS
   FF     expt_update clk       133.0 to 182.4                  0.00             4.0  PASS
   PASS handoff_check: the A0 models match the netlist within 10.0 ps, and their and the partition views' clock tree arcs within 6.0 ps at SS, 5.0 ps at TT, 4.0 ps at FF

``make handoff-check-b0`` passed the same way, with the ``clk`` arcs within 3.97 ps at SS (``u_update/u_regs.read_e4[20]``), 3.45 ps at TT and 2.79 ps at FF. The port figures of both revisions are unchanged from the release run (A0 clock to out within 1.98 ps, B0 within 8.39 ps). The difference left at the top comes from the partition pins: in the full netlist the top's driver also carries the partition's own clock wire and gives the pin its slew, while the view was written with an ideal clock at the pin.

On the release's own A0 models the check fails on every ``clk`` arc but the two of ``max_clock_tree_path`` at SS. Its ``ring_clk`` arcs and the partition views pass:

.. code-block:: text

   Corner Model       Pin       Arcs (ps)            Worst diff (ps)  Tolerance (ps)  Result
   SS     expt_top    clk       334.8 to 712.2                250.04             6.0  FAIL
   TT     expt_top    clk       251.1 to 304.6                231.21             5.0  FAIL
   FF     expt_top    clk       203.1 to 256.3                185.17             4.0  FAIL
   FAIL SS: expt_top clk min_clock_tree_path rise differs by 224.3 ps (model 334.8 ps, netlist 559.1 ps at u_slice2/resp_out[28]$_SDFF_PP0_/CLK)
   FAIL TT: expt_top clk max_clock_tree_path rise differs by 214.0 ps (model 284.1 ps, netlist 498.1 ps at u_update/u_regs.read_e4[20]$_SDFF_PN0_/CLK)
   FAIL FF: expt_top clk min_clock_tree_path rise differs by 141.6 ps (model 203.1 ps, netlist 344.7 ps at u_slice2/lane_4[61]$_DFF_P_/CLK)
   ...
   FAIL handoff_check: 10 problems in A0

Bad cases
---------

``make handoff-check-arc-bad`` moves the rising ``max_clock_tree_path`` of ``clk`` in the A0 model at SS 30 ps early, and ``make handoff-check-view-arc-bad`` moves the rising ``min_clock_tree_path`` of the slice view at SS 30 ps late. Each target runs the check at SS and passes only when the check fails on that arc and on nothing else. Both passed, and ``make handoff-check-bad`` still passed with the longer check.

.. code-block:: text

   FAIL SS: expt_top clk max_clock_tree_path rise differs by 33.2 ps (model 605.4 ps, netlist 638.5 ps at u_update/u_regs.read_e4[20]$_SDFF_PN0_/CLK)
   FAIL handoff_check: 1 problem in arc_bad
   PASS handoff-check-arc-bad: the check rejected the model's max_clock_tree_path of clk and nothing else

   FAIL SS: expt_slice clk min_clock_tree_path rise differs by -30.0 ps (model 251.3 ps, netlist 221.3 ps at resp_out[28]$_SDFF_PP0_/CLK)
   FAIL handoff_check: 1 problem in A0
   PASS handoff-check-view-arc-bad: the check rejected the slice view's min_clock_tree_path and nothing else

Effect on the top's flow
------------------------

The top reads the partitions' SS and FF views in every stage, and its clock tree builder takes the mean of the SS view's rising and falling ``max_clock_tree_path`` as the insertion delay of each partition, its default for a macro sink. Its balance and the ECO's clock trim read each partition's insertion from ``LEVEL_CORNER_clock.txt`` instead. The partitions' views, their abstracts and those files came out unchanged, so the top's flow reads the same data as before and only the hand-off models change. A ``make signoff`` will rerun the views stage, whose stamp now differs because ``views.tcl`` changed, and should then find the top's inputs as they were. That was not run.

Not checked
-----------

- The arcs are measured without derating and with an ideal clock at the block's pins, as the models are written. Sign-off's mean arrivals in doc/integration.rst include the driving cell that the constraints put on the clock ports, so they are not comparable figure for figure. A separate session on the A0 top at SS, with the partitions' views and the functional SDC, gave a mean arrival of 240.3 ps at the 641 ``ring_clk`` registers without derating, and 202.4 ps with the driving cell left out of the SDC. Sign-off's mean is 235.8 ps, after the latest ``ring_clk`` arc (207.0 ps).
- No chip-level tool was run on the new models, and sign-off, which links the partitions' views at the top, was not run again. Whether sign-off reads the views' clock tree arcs was not looked at.
- The views were written by calling ``views.tcl`` directly, not through ``make views-LEVEL``, so the stage stamps were not exercised.
