Hand-off views against the netlist and the layout
=================================================

On the rebuilt top
------------------

``make handoff``, ``make handoff-b0``, ``make handoff-check`` and ``make handoff-check-b0`` on the rebuilt top and on B0 built from it (run record *Top rebuilt with output repeaters, slew repeaters and the partition clock Vt stage*, and run record *B0 interface ECO*, last section). With a repeater at the pin of every output whose driver was more than 50 um away, the models' clock to out agrees with the netlist within 2.2 ps in A0, and within 8.8 ps in B0, whose moved link outputs again have their last buffer along the route rather than at the pin. Both checks pass at SS, TT and FF, and both layout checks pass.

.. code-block:: text

   Rev Corner  clock_to_out (123), worst difference         Over
   A0  SS      2.21 ps  scan_out[3]                          0
   A0  TT      2.03 ps  scan_out[3]                          0
   A0  FF      2.01 ps  scan_out[3]                          0
   B0  SS      6.29 ps  cpl_valid                            0
   B0  TT      7.56 ps  cpl_data[11]                         0
   B0  FF      8.77 ps  cpl_data[11]                         0
   PASS handoff_check: the A0 models match the netlist within 10.0 ps at SS, TT, FF
   PASS handoff_check: the B0 models match the netlist within 10.0 ps at SS, TT, FF
   PASS handoff_layout: the 451 pins and the outline of the abstract match the layout (each revision)

Input setup and hold agree within 0.01 ps. The earliest clock to out, which the check lists but does not hold to the tolerance, is still up to 20.8 ps earlier in the A0 netlist than in the model (``cpl_data[0]`` at SS) and up to 19.3 ps in B0 (``scan_out[10]``): a chip's hold check on these outputs read from the model is that much optimistic.

After the ECO clock pass
------------------------

``make handoff`` rebuilt the A0 views from the top after the ECO clock pass (run record *Top after the clock pass*), and ``make handoff-check`` read them from ``build/handoff`` with the partitions' current views. Output in ``build/checks/handoff_check_s4.txt``.

.. code-block:: text

   Corner Figure             Count  Worst diff (ps)  At                          Over
   SS     setup                326             0.00  cmd_data[0] to clk             0
   SS     hold                 326             0.00  cmd_data[0] to clk             0
   SS     clock_to_out         123            19.43  ring_out_data[34] to ring_clk    19
   TT     clock_to_out         123            22.71  ring_out_data[34] to ring_clk    34
   FF     clock_to_out         123            25.07  ring_out_data[34] to ring_clk    50
   PASS handoff_layout: the 451 pins and the outline of the abstract match the layout

The layout part passes, and input setup and hold agree to 0.01 ps at every corner. The clock-to-out figures of 103 of 369 outputs (ring, completion and scan outputs behind long nets) are still 10 to 25 ps early in the model, as before; the 3 port repeaters did not change the worst. The check fails and stands in ``signoff/pending``. ``make handoff-b0`` and ``make handoff-check-b0`` on B0 built from this A0 (run record *B0 interface ECO*, last section) gave the same picture: layout and input figures agree, and clock-to-out is early by up to 19.5, 22.5 and 24.9 ps at SS, TT and FF on 15, 31 and 48 figures (``build/checks/handoff_check_b0_s4.txt``).

Earlier sets
------------

The hand-off check compares the views that chip integration receives for the top of each revision with the data they were written from. The timing part times every port of the Liberty model and of the routed netlist in OpenSTA and compares them port by port. The layout part matches every pin rectangle of the LEF abstract to a pin shape and label of the GDS top cell and compares the LEF size with the extent of the top cell.

The figures below are from the earlier routed set in ``build/checks/handoff_input``. That folder holds copies of the A0 and B0 hand-off folders and of the SS, TT and FF Liberty views of both partitions that the hand-off models were written with. The copies were taken before the partitions were rerun, so the figures do not describe the hand-off that follows that rerun.

Running the check
-----------------

.. code-block:: text

   make handoff-check HANDOFF_CHECK_INPUT=build/checks/handoff_input \
     HANDOFF_CHECK_SLICE_VIEWS=build/checks/handoff_input/views HANDOFF_CHECK_UPDATE_VIEWS=build/checks/handoff_input/views
   make handoff-check-b0 (same variables)
   make handoff-check-bad (same variables)

Without the variables, the targets read ``build/handoff`` and the views in the partition folders. The timing part takes about 20 s per corner and revision, and the layout part 4 s per revision.

Every corner is timed in two sessions, one on the model wrapped in a top of the same ports and one on ``expt_top.v`` with the hand-off SPEF, the ASAP7 cells of that corner, the SRAM and the partition models. The SEQ Liberty is read from a copy without the ICG ``when`` condition, as in the flat timing check. Both sessions read the hand-off functional SDC without its port delays, driving cell and derating, then free ``scan_en`` and propagate the clocks. These are the conditions under which the hand-off script writes the model. The SDC's 10 fF load stays on every output in both sessions.

The figures are the following:

- The setup of an input is the data arrival minus the capture clock latency plus the setup time, with the input at 0 ps. It is the largest over the registers that the input reaches, per capturing clock.
- The hold of an input is the capture clock latency minus the data arrival plus the hold time, taken the same way.
- The clock to out is the latest arrival at an output after the launching clock edge.
- The earliest clock to out is the earliest arrival at an output after the launching clock edge. It is listed but not held to the tolerance, because the model writer keeps only one table per output.

Every figure must agree within 10 ps, which is 1% of the ``clk`` period. A port that is in one view only, a figure that is in one view only, a line of a session's output that does not parse, a failed session and a missing input all fail the check.

Results
-------

Differences are netlist minus model, worst over the ports. Both revisions have 449 ports in each view. ``clk``, ``ring_clk`` and ``ring_out_data[47]`` have no timing in either view, because the last is driven from a tie cell. The netlist sessions found 148 drivers without parasitics among 492,280 instances (A0) and 492,192 (B0). These drivers were not traced.

.. code-block:: text

   Rev Corner  Setup (326)  Hold (326)  Clock to out (123)         Over  Earliest clock to out
   A0  SS      0.00 ps      0.00 ps     -28.0 to -15.7 ps          123   -43.7 to -21.4 ps
   A0  TT      0.01 ps      0.00 ps     -18.2 to -10.2 ps          123   -30.5 to -16.7 ps
   A0  FF      0.00 ps      0.00 ps     -12.5 to  -7.7 ps          114   -22.8 to -12.1 ps
   B0  SS      0.00 ps      0.01 ps     -28.0 to -15.7 ps          123   -43.6 to -21.7 ps
   B0  TT      0.00 ps      0.00 ps     -18.2 to -10.2 ps          123   -30.4 to -16.8 ps
   B0  FF      0.00 ps      0.00 ps     -12.5 to  -7.7 ps          120   -22.8 to -12.1 ps

The timing part fails for both revisions at every corner, with 360 problems in A0 and 366 in B0, all of them on clock to out. The layout part passes for both. Each matched 529 of 529 pin rectangles (449 signal pins and 80 supply stripes on M9) and read 451 labels. The outline of 433.458 x 214.11 um equals the extent of the top cell.

.. code-block:: text

   SS: 449 ports, 3 without timing in the netlist (clk, ring_clk, ring_out_data[47]), FAIL
   FAIL SS: res_hit clock_to_out to clk differs by -26.8 ps (model 708.7 ps, netlist 681.9 ps)
   FAIL handoff_check: 360 problems in A0
   PASS handoff_layout: the 451 pins and the outline of the abstract match the layout

Setup and hold agree to 0.01 ps. The model writer takes the same sums from the same timing graph, so this agreement mostly shows that the model, netlist, SPEF and partition views belong to one routed set.

Clock to out
------------

The model reads every output late, by 15.7 to 28.0 ps at SS (``res_hit`` 26.8 ps). The hand-off script drops ``set_driving_cell`` from its copy of the SDC but keeps ``set_load 10 [all_outputs]``. ``write_timing_model`` therefore builds each clock-to-out table on an arrival that already carries 10 fF at the pin, and the chip's load is then added on top. To confirm this, the SS model was written again into ``build/checks/handoff/regen`` by a copy of the hand-off script. Unchanged, the copy reproduced the hand-off SS Liberty byte for byte. With ``set_load`` dropped as well, it changed only the 246 delay tables of the 123 outputs, whose entries fell by 16.5 to 47.1 ps. The TT and FF models were not written again.

.. code-block:: text

   SS, A0 netlist against         Clock to out         Over 10 ps   Earliest clock to out
   hand-off model                 -28.0 to -15.7 ps    123          -43.7 to -21.4 ps
   model without set_load         +0.4 to +21.6 ps     21           -19.4 to +12.4 ps

The fix is to drop ``set_load`` in the hand-off script along with ``set_driving_cell``. It is not made in this change.

The 21 outputs that still miss are ones whose output buffer stands far from the pin. Their netlist arrival is later than the model's. ``ring_out_data[31]`` is the worst at 21.6 ps: ``output408`` (BUFx2) drives 28.8 fF, and the wire to the pin adds 82.8 ps and leaves a 305 ps transition at the pin with the 10 fF load. The model treats the load as lumped at the buffer, so it can't carry the wire resistance in front of the chip's load. These outputs pass only once their buffers are moved next to their pins.

.. code-block:: text

   ring_out_data[31] 21.6   ring_out_data[43] 17.7   ring_out_data[44] 16.9   ring_out_data[5] 16.8
   ring_out_data[7] 16.5    cpl_valid 15.2           cpl_data[4] 15.0         ring_out_data[8] 14.4
   cpl_data[13] 14.0        ring_out_data[6] 13.8    cpl_data[1] 13.1         cpl_data[14] 11.3
   cpl_data[6] 11.0         cpl_data[2] 11.0         cpl_data[12] 10.9        ring_out_data[29] 10.8
   cpl_data[11] 10.8        scan_out[9] 10.5         scan_out[8] 10.5         ring_out_data[4] 10.4
   ring_out_data[0] 10.1

The earliest clock to out is not checked, but note that the chip's hold checks read the model's single table as the earliest arrival too. Against the hand-off models they are optimistic by up to 43.7 ps at SS (``scan_out[10]``), and by up to 19.4 ps with the model written without ``set_load``.

Bad case
--------

``make handoff-check-bad`` spoils a copy of the A0 views with ``tests/cases/handoff_bad.sh``, which moves ``res_hit`` 0.96 um north in the LEF and raises the SS setup of ``key_valid`` to ``clk`` by 50 ps on both edges. The check must fail on both changes, and it does. Only SS is timed in this case.

.. code-block:: text

   SS     setup                326           -50.00  key_valid to clk               1
   FAIL SS: key_valid setup to clk differs by -50.0 ps (model -323.0 ps, netlist -373.0 ps)
   FAIL pin res_hit M4 (433.374 100.08 433.458 100.104) has no pin shape in the layout
   FAIL pin res_hit has no label on its rectangles in the layout
   FAIL M4 pin shape (433.374,99.12;433.458,99.144) is in no pin of the abstract
   PASS handoff-check-bad: the check rejected the key_valid arc and the moved res_hit pin

Not checked
-----------

- The check was not run on ``build/handoff``, which is written again after the partitions are rerun.
- Only the functional SDC is used, since the models are written in that mode. The shift SDC is not read.
- The model session stops on any arc other than setup, hold, clock to out and clock tree path, because no figure covers it. The current models have no input-to-output arc.
- The clock tree path arcs of ``clk`` and ``ring_clk`` are not compared with the netlist's clock latency.
- The layout part checks the pins and labels of the GDS top cell only, not those inside the partitions.

On the balanced set
----------------------------

``make handoff`` wrote A0's views from the balanced set's routed top, with models written without the SDC's output load, and ``make handoff-check`` compared them (commit of this record). The abstract and the layout agree on all 451 pins and the outline. Setup and hold at the inputs agree within 0.01 ps at every corner. Clock-to-out misses the 10 ps tolerance on 109 of 369 output figures.

.. code-block:: text

   Corner Figure             Count  Worst diff (ps)  At                          Over
   SS     clock_to_out         123            19.45  ring_out_data[34] to ring_clk    20
   TT     clock_to_out         123            22.73  ring_out_data[34] to ring_clk    36
   FF     clock_to_out         123            25.07  ring_out_data[34] to ring_clk    53

The model reads these outputs 10 to 25 ps early. They are the command-link completion, ring and scan outputs, whose buffers sit in the south-west region and drive long nets to the north and east pins. A single table per arc can't carry that wire's resistive delay, so the fix is in the layout: the output buffers go next to their pins, as for the six slew pins of the top (run record *Top on the balanced partitions*). The check stands in ``signoff/pending`` as ``handoff_check``.
