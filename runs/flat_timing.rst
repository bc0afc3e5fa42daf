Flat timing of the routed levels
================================

On the rebuilt top
------------------

``make flat-timing`` read the sign-off outputs of the three levels: the slice's and the update partition's recorded runs (run record *Partitions after the clock pass*) and the whole sign-off run of the rebuilt top (run record *Top rebuilt with output repeaters, slew repeaters and the partition clock Vt stage*). The check passes at SS and FF in both modes. The table is in ``runs/flat_timing.txt``; the same check on the flow's own outputs (``FLAT_TIMING_OUTPUTS=build/checks/flat_flow``) gave the same figures.

.. code-block:: text

   Corner Mode     Setup (ps)       TNS (ps)    Hold (ps)       TNS (ps) Core skew (ps)    No RC   No load  Result
   SS     func           40.8            0.0         15.1            0.0           69.5        0      1976  PASS
   SS     shift         425.1            0.0         15.1            0.0           69.5        0      1976  PASS
   FF     func          245.2            0.0          0.6            0.0           66.7        0      1976  PASS
   FF     shift         586.8            0.0          0.6            0.0           66.7        0      1976  PASS
   PASS flat_timing: slack met, core skew within 100.0 ps and every loaded driver extracted at SS and FF in func and shift

The partitions' registers sit 6.6 to 10.8 ps after the top's own at SS, and 0.7 to 3.2 ps (slices) and 21.0 ps (update partition) at FF. The worst hold path at FF (+0.6 ps) lies inside slice 0, a scan shift path from ``lane_5[154]`` to ``epoch_4[4]/SI``, which the slice's own sign-off reads at the same margin. The update partition's ``op_data[137]`` to ``bus_fields[137]``, at -1.3 ps before, is no longer among the worst paths.

The first read of this top, before the partition clock Vt stage existed, failed with core skew 100.6 ps at SS and hold -5.6 ps at FF (``scan_in[8]`` into the update partition's chain), because the ECO's last route had moved the partitions' clock pins (run record above, section *Partition clocks after the ECO's route*).

After the ECO clock pass
------------------------

The same check on the levels after the routed ECO's clock pass (run records *Partitions after the clock pass* and *Top after the clock pass*), read through ``FLAT_TIMING_OUTPUTS=build/checks/flat_flow`` from the flow's final netlists and extraction. The table is in ``runs/flat_timing.txt``.

.. code-block:: text

   Corner Mode     Setup (ps)       TNS (ps)    Hold (ps)       TNS (ps) Core skew (ps)    No RC   No load  Result
   SS     func           41.1            0.0          3.7            0.0           67.2        0      1964  PASS
   SS     shift         418.5            0.0          3.7            0.0           67.2        0      1964  PASS
   FF     func          256.2            0.0         -1.3           -1.3           63.2        0      1964  FAIL
   FF     shift         579.9            0.0         -1.3           -1.3           63.2        0      1964  FAIL

   Level       Pins  Min (ps)  Max (ps)  Mean (ps)  Spread (ps)  Offset (ps)     (SS func)
   top         1163     669.0     709.1      689.3         40.1          0.0
   u_slice0    3650     655.5     721.5      691.7         66.0          2.4
   u_slice1    3650     655.5     721.5      691.6         66.0          2.4
   u_slice2    3650     656.4     721.8      692.4         65.4          3.2
   u_slice3    3650     655.3     721.3      691.4         66.0          2.1
   u_update    4603     665.5     722.5      697.4         57.0          8.1

Core skew passes at both corners: 67.2 ps at SS (115.7 ps before) and 63.2 ps at FF (93.8 ps before). The slices' own spread fell from 87 to 66 ps, and the partitions now sit 2 to 8 ps after the top's registers at SS (24 to 30 ps before). At FF, slices 1 and 3 sit 12 ps after the top's registers, because their trimmed delay buffers (``BUFx12f`` SLVT) were chosen at SS.

Flat hold misses at FF by 1.3 ps on one path, from the update partition's ``op_data[137]`` register to the top's ``bus_fields[137]`` (through ``hold3619``). The top's own ECO read that endpoint on the update partition's FF view with 6.2 ps of hold, so flat timing reads this boundary path 7.5 ps worse than the view does, about the 4 to 6 ps that a block's inner paths lose flat. The top's trim took 14 ps out of the update partition's pin (a ``BUFx16f`` for its last ``BUFx4``), which launched its outputs earlier. Setup passes flat (+41.1 ps). The miss stands in ``signoff/pending`` as ``flat_timing``.

Balanced set
------------

``make flat-timing`` timed the whole hierarchy flat in OpenSTA, with the four slice copies and the update partition linked into the top and each copy given its level's parasitics by ``read_spef -path``. It read the final netlists and the flow's extraction of the balanced set's routed levels through ``FLAT_TIMING_OUTPUTS=build/checks/flat_flow``, a folder of links to ``build/LEVEL/6_final.v`` and ``6_final.spef``, because the top's whole sign-off run was still going. The flow's extraction and sign-off's are the same file (run record *Top RC correlation*). The table is in ``runs/flat_timing.txt``.

.. code-block:: text

   Corner Mode     Setup (ps)       TNS (ps)    Hold (ps)       TNS (ps) Core skew (ps)    No RC   No load  Result
   SS     func           45.5            0.0         15.3            0.0          115.7        0      1964  FAIL
   SS     shift         421.0            0.0         15.3            0.0          115.7        0      1964  FAIL
   FF     func          251.0            0.0          2.6            0.0           93.8        0      1964  PASS
   FF     shift         582.5            0.0          2.6            0.0           93.8        0      1964  PASS

.. list-table:: Against the earlier routed set
   :header-rows: 1

   * - Figure
     - Earlier set
     - This set
   * - Setup at SS
     - -2.6 ps
     - +45.5 ps
   * - Hold at SS and FF
     - -5.1 and -3.4 ps
     - +15.3 and +2.6 ps
   * - Core skew at SS (late arrival spread)
     - 181.8 ps (242.1 ps by the earlier early-against-late figure)
     - 115.7 ps (196.3 ps by that figure)
   * - Core skew at FF
     - 118.5 ps
     - 93.8 ps
   * - Loaded drivers without RC
     - 0 (the 1,959 were unloaded)
     - 0

Setup and hold now pass flat. The partitions' views limit their input slew to 320 ps, so the top buffered the spine nets that had reached the far slices at 893 ps, and the partitions keep 5 ps of hold for the flat read.

Core skew still misses at SS by 15.7 ps. By level at SS:

.. code-block:: text

   Level       Pins  Min (ps)  Max (ps)  Mean (ps)  Spread (ps)  Offset (ps)
   top         1163     667.5     709.2      687.8         41.7          0.0
   u_slice0    3650     674.7     761.8      711.4         87.1         23.6
   u_slice1    3650     681.1     768.3      717.8         87.2         30.0
   u_slice2    3650     652.7     739.8      689.4         87.1          1.5
   u_slice3    3650     681.2     768.3      717.9         87.1         30.0
   u_update    4603     683.2     740.2      714.3         57.0         26.5

Two causes add up, and both are over the shares in the specification (section Core skew budget).

- Each slice spreads its own registers over 87 ps routed, against 47 ps on the placement estimates on which its tree was balanced (run record *Partitions with balanced clock leaves*). The far leaves beyond the SRAM columns came out later once routed, and the port registers aim early.
- The top balanced each partition by its pin's arrival plus the mean that the partition's view session measured with an ideal edge at ``clk``. In context the partitions' means land 24 to 30 ps after the top's own registers (u_slice2 at 1.5 ps), so the balance lacks the slew of the top's delay buffers at the pins and the routed top wires.

The next attempt balances on routed parasitics: the partitions' leaves by Vt and delay cells in the routed ECO, which keeps their wires, and the top's delay buffers against the partitions' in-context means. The check stands in ``signoff/pending`` as ``flat_timing``.
