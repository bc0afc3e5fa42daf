Scan shift through the chip top
===============================

The scan flush now runs on the routed netlists after the ECO (``6_final.v``) of every level. The top is simulated with its partitions loaded under ``u_slice0`` to ``u_slice3`` and ``u_update``, so the pattern on chains 0 to 9 enters at the top's ``scan_in`` pins, runs through the partitions' own chains and leaves at the top's ``scan_out`` pins. Chains 10 (``clk``) and 11 (``ring_clk``) stay in the top. ``scan_en`` is held high and both clocks run together at 10 ns, as in the ``shift`` mode. Every other input is left undriven.

The figures below are from the earlier routed set kept in ``build/prev_s2``, because the partitions were being rebuilt during the work. The chain lists are the ones that the stitch of that set wrote to ``reports/scan_chains.txt`` at each level, copied to ``build/checks/scan_top/`` before the rebuild could rewrite them.

Running the check
-----------------

On the current build, ``make scan-shift`` runs the slice, the update partition and the top on ``6_final.v``. ``SCAN_STAGE=7_scan_stitch`` still runs the stitched databases. The runs below pointed the script at the copies:

.. code-block:: text

   W=build/checks/scan_top
   SCAN_SLICE_NETLIST=build/prev_s2/expt_slice/6_final.v SCAN_UPDATE_NETLIST=build/prev_s2/expt_update/6_final.v \
   SCAN_SLICE_CHAINS=$W/expt_slice.scan_chains.txt SCAN_UPDATE_CHAINS=$W/expt_update.scan_chains.txt \
     bash scripts/scan_shift.sh expt_top build/prev_s2/expt_top/6_final.v $W/expt_top.scan_chains.txt $W/expt_top
   bash scripts/scan_shift.sh expt_slice build/prev_s2/expt_slice/6_final.v $W/expt_slice.scan_chains.txt $W/expt_slice
   bash scripts/scan_shift.sh expt_update build/prev_s2/expt_update/6_final.v $W/expt_update.scan_chains.txt $W/expt_update

The bad case was run with the same environment and ``make scan-shift-top-bad SCAN_TOP_NETLIST=build/prev_s2/expt_top/6_final.v SCAN_TOP_CHAINS=$W/expt_top.scan_chains.txt SCAN_TOP_BAD=$W/top_bad``.

Changes to the check
--------------------

The top target already existed, but it read the partitions' databases of the same stage and checked only the chain lengths at ``scan_out``. A chain that kept its length could still have lost or reordered flops. The script now matches every listed flop with a scan flop of its netlist and fails on a listed flop that is missing or on a scan flop that no chain lists. The testbench then reads every listed flop on the last 16 edges of the flush and compares it with the bit that its index in the chain gives, so a broken or reordered link is reported at the first flop it affects.

The routed netlists carry 757,390 fill and tap cells with no connections over the three levels, which the script drops before compiling. Links between flops pass through hold buffers in places, and the flush goes through them like any other cell. The partitions' netlists and chain lists can be replaced through ``SCAN_SLICE_NETLIST``, ``SCAN_UPDATE_NETLIST``, ``SCAN_SLICE_CHAINS`` and ``SCAN_UPDATE_CHAINS``.

Results
-------

All 20,991 listed flops were found as scan flops of their netlists, and every chain passed.

.. code-block:: text

   Listed flops: 20991, every one a scan flop of its netlist
   chain 2: 1823 flops, inverted, 64 of 64 bits out after 1823 edges, 29168 flop states right
   chain 8: 2302 flops, true, 64 of 64 bits out after 2302 edges, 36832 flop states right
   chain 10: 1163 flops, inverted, 64 of 64 bits out after 1163 edges, 18608 flop states right
   PASS scan_shift expt_top: every listed chain shifts its length through its listed flops

.. list-table::
   :header-rows: 1

   * - Top chains
     - Through
     - Flops
     - Output
     - Result
   * - 0 to 7
     - ``u_slice0`` to ``u_slice3``, chains 0 and 1 of each
     - 1,823 each
     - inverted
     - pass
   * - 8
     - ``u_update``, chain 0
     - 2,302
     - true
     - pass
   * - 9
     - ``u_update``, chain 1
     - 2,301
     - inverted
     - pass
   * - 10
     - top, ``clk``
     - 1,163
     - inverted
     - pass
   * - 11
     - top, ``ring_clk``
     - 641
     - inverted
     - pass

.. list-table::
   :header-rows: 1

   * - Run
     - Edges
     - Result
     - Time
   * - ``expt_top``
     - 2,366
     - pass
     - 380 s (about 30 s to compile)
   * - ``expt_slice``
     - 1,887
     - pass
     - 44 s
   * - ``expt_update``
     - 2,366
     - pass
     - 41 s
   * - ``scan-shift-top-bad``
     - 2,366
     - fails as required
     - 373 s

Every run used one thread, with two runs at a time on a shared machine.

The bad case feeds flop 600 of chain 10 (``key_data_1[90]$_DFF_P_``) from the scan input net of flop 599, so the chain bypasses one flop. The check fails on that chain alone and names the flop:

.. code-block:: text

   chain 10: 4364 of 18608 flop states wrong, the first at index 600 (key_data_1[90]$_DFF_P_)
   chain 10: 1163 flops, 30 of 64 bits right, first bits out 1000101100101100
   chain 10: the pattern comes out after 1162 edges, true, not 1163
   SHIFT FAIL

``make ci-checks`` passes with the changed script and testbench. In ``scan-shift-bad`` the small netlist's broken chain is now also reported at its first wrong flop, index 5.

On the final netlists
---------------------

``make scan-shift`` then ran on the balanced set's routed levels (``build/LEVEL/6_final.v`` after the ECO stage, and each level's chain list). Every listed chain shifted its length through its listed flops.

.. code-block:: text

   PASS scan_shift expt_slice: every listed chain shifts its length through its listed flops
   PASS scan_shift expt_update: every listed chain shifts its length through its listed flops
   Chains: 0 (1823 flops) 1 (1823 flops) 2 (1823 flops) 3 (1823 flops) 4 (1823 flops) 5 (1823 flops) 6 (1823 flops) 7 (1823 flops) 8 (2302 flops) 9 (2301 flops) 10 (1163 flops) 11 (641 flops)
   Listed flops: 20991, every one a scan flop of its netlist
   Took 320 s
   PASS scan_shift expt_top: every listed chain shifts its length through its listed flops

Not checked
-----------

- The simulation has no delays, so it checks connections and order only. Setup and hold on the scan paths are left to timing in the ``shift`` mode, which sign-off and flat timing judge.

After the ECO clock pass
------------------------

``make scan-shift`` ran again on the top's netlist after the ECO clock pass (its 3 port repeaters, 59 slew and 179 hold buffers) and on the slice's netlist after its pass: every chain of the chip top shifted its length through its listed flops (20,991 flops, 349 s for the top), and the partitions' own chains passed.

On the rebuilt top
------------------

``make scan-shift-expt_top`` on the final netlist of the rebuilt top (run record *Top rebuilt with output repeaters, slew repeaters and the partition clock Vt stage*) with the partitions' current netlists: every listed chain shifts its length through its listed flops (435 s).
