Flat timing against the levels' own runs
========================================

The flat timing check was run on the routed levels kept in ``build/prev_s2``. The partitions are read from their flow outputs ``6_final.v`` and ``6_final.spef``, the top from its sign-off ``final.v`` and ``SS.spef`` of the same routing, whose body is the flow's SPEF. The flow writes one SPEF per level, so the same file was read at SS and at FF. The check now takes core skew on the late clock arrival, reports it by level, and traces every driver without parasitics. Sessions used two threads.

.. code-block:: text

   FLAT_TIMING_OUTPUTS=build/checks/flat_dev FLAT_TIMING_WORK=build/checks/flat_dev/work \
     sta -exit -no_init -no_splash scripts/flat_timing.tcl

``build/checks/flat_dev`` holds ``LEVEL/layout/final.v`` and ``LEVEL/parasitics/{SS,FF}.spef`` as links to those files.

.. code-block:: text

   Corner Mode     Setup (ps)       TNS (ps)    Hold (ps)       TNS (ps) Core skew (ps)    No RC   No load  Result
   SS     func          -44.5          -44.5         -6.7           -6.7          181.8        0      1959  FAIL
   SS     shift         392.3            0.0         -6.7           -6.7          181.8        0      1959  FAIL
   FF     func          221.0            0.0         -2.0           -4.8          118.5        0      1959  FAIL
   FF     shift         570.3            0.0         -2.0           -4.8          118.5        0      1959  FAIL

Drivers without parasitics
--------------------------

All 1,959 drivers without parasitics have no load, and every loaded driver of the flat design has its RC. The six SPEF reads gave no warning, so every net and pin name was found in the netlist, and no driver's parasitics leave out a load. A partition's net to one of its pins joins the top's net of that pin. For example, ``net2606`` from the top's ``place2606`` to ``bus_in[88]`` of the four slices has 60.9 fF in the top's SPEF and 0.62 fF in each slice, and the flat session reports 63.4 fF of wire on it.

.. list-table::
   :header-rows: 1

   * - Level
     - Drivers
     - Cause
   * - ``u_slice0`` to ``u_slice3``
     - 350 each
     - ``clkloadN/Y``, the tree builder's dummy loads, whose outputs are unconnected
   * - ``u_update``
     - 407
     - ``clkloadN/Y``, as above
   * - top
     - 148
     - ``clkloadN/Y``, as above
   * - ``u_slice0`` to ``u_slice3``
     - 1 each
     - ``clkbuf_4_10_0_clk_regs/Y``, whose net ``clknet_4_10_0_clk_regs`` has no load

These drivers have no wire to extract, so the check now leaves out a leaf driver without parasitics whose output has no net or whose net has no load pin. It prints this rule and the count in every session's log, with the list in ``build/checks/flat_dev/work/CORNER_MODE_no_rc.txt``. Any other driver without parasitics, a driver whose parasitics leave out a load, a warning from ``read_spef`` and an instance without a Liberty cell other than a fill or tap cell each fail the check. The earlier run on the sign-off outputs counted the same 1,959, but those files were not traced again.

The slice's ``clkbuf_4_10_0_clk_regs`` is a ``BUFx12`` on ``clknet_2_2_0_clk_regs`` that drives nothing, so it adds load and power to the tree for no sink.

Core skew
---------

The earlier figure was the skew line of ``report_clock_latency``, which set the early-derated minimum against the late-derated maximum. It counted 10% of about 600 ps of insertion as skew. The check now takes the late arrival of the rising ``clk`` edge at every clock pin that ``all_registers -clock clk -clock_pins`` returns, which is 20,350 flops and the 16 SRAM ``clk`` pins. None of the 167 clock gates is among them.

.. list-table::
   :header-rows: 1

   * - Core skew
     - ``report_clock_latency``
     - Late arrival
   * - SS
     - 241.7 ps
     - 181.8 ps, 508.6 ps at ``u_slice1/lane_4[120]`` to 690.3 ps at ``u_slice3/lane_4[184]``
   * - FF
     - 156.4 ps
     - 118.5 ps

.. code-block:: text

   Corner Mode   Level       Pins  Min (ps)  Max (ps)  Mean (ps)  Spread (ps)  Offset (ps)
   SS     func   top         1163     585.3     639.3      619.0         54.0          0.0
   SS     func   u_slice0    3650     552.1     656.1      598.2        104.0        -20.8
   SS     func   u_slice1    3650     508.6     612.6      554.6        104.0        -64.4
   SS     func   u_slice2    3650     551.4     655.4      597.5        104.0        -21.5
   SS     func   u_slice3    3650     586.3     690.3      632.4        104.0         13.4
   SS     func   u_update    4603     604.5     636.9      621.1         32.4          2.1

Against the budget in *Minelauva-EXPT specification*, section Timing targets, the slice's own spread of 104.0 ps is above 60 ps, and ``u_slice1`` sits 64.4 ps before the top's registers where 15 ps are allowed. The top (54.0 ps) and the update partition (32.4 ps, offset 2.1 ps) are within their shares.

Flat against block timing
-------------------------

Each level was also timed alone in OpenROAD, as sign-off times it, from its ``6_final.odb`` and ``6_final.spef`` with its own functional SDC. The top was timed with the partitions' views of the same corner and gives the figures of its sign-off report. These sessions are not part of the repository.

.. list-table::
   :header-rows: 1

   * - Path
     - Check
     - Alone (ps)
     - Flat (ps)
   * - ``bus_fields[19]`` to ``u_slice1/payload_3[19]``, rising
     - SS setup
     - +109.5 (top), +93.9 (slice from ``bus_in[19]``)
     - -44.5
   * - ``cmd_data[84]`` to ``cmd_data_1[84]``
     - SS hold
     - +13.3 (top)
     - -6.7
   * - ``cmd_data[126]`` to ``cmd_data_1[126]``
     - FF hold
     - +9.3 (top)
     - -2.0
   * - ``u_update/op_data[129]`` to ``bus_fields[129]``
     - FF hold
     - +17.4 (top)
     - +0.7
   * - ``epoch_6[0]`` to ``u_banks.g_bank[1].consumed[153]``
     - SS setup
     - +9.5 (slice)
     - +9.5 in each copy
   * - ``payload_3[78]`` to ``u_regs.g_hash_key[1].g_word[2].value[30]`` (SI)
     - SS hold
     - +5.4 (slice)
     - +7.9 to +8.0
   * - ``u_regs.g_hash_key[0].g_word[3].value[7]`` to ``value[8]`` (SI)
     - FF hold
     - +0.5 (slice)
     - +0.5 in each copy
   * - ``u_engine.chain_index[14][0]`` to ``u_stash.g_entry[7].key_q[95]`` (SI)
     - SS hold
     - +11.3 (update)
     - +13.9

Paths inside a partition time the same flat as alone, or up to 2.6 ps better. The flat failures all cross a boundary, for three causes.

The setup failure is a bus bit from the top to the slices. ``place2485`` (``BUFx4``) drives 66.5 fF across the spine to ``bus_in[19]`` of all four slices, and the far copies ``u_slice1`` and ``u_slice3`` see 893 ps of slew at their first buffer, where the slice was timed alone with 14 ps from its ``BUFx4`` driving cell. Against the top's own run the 154.0 ps are made up as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Data at the pin, 1182.8 ps with 892.6 ps slew in both runs
     - 0.0
   * - ``hold5343`` at 892.6 ps input slew, 149.2 ps against 25.9 ps alone
     - -123.3
   * - ``hold4042`` after it (44.0 ps slew), 36.3 ps against 24.7 ps
     - -11.6
   * - The four buffers after those
     - -0.4
   * - ``clk`` at the slice's root buffer, 1287.9 ps flat against 1281.2 ps at the view's pin
     - +6.7
   * - Slice insertion to the flop, 179.0 ps flat against 180.0 ps alone
     - -1.0
   * - The view's setup for ``bus_in[19]`` rising (-36.7 ps) against the slice's own timing (-12.3 ps)
     - -24.4

The view is written without a driving cell and holds one setup value per pin, whatever the slew, so neither level sees the slow edge. The views also carry no ``max_transition`` on their inputs, so the top's slew repair does not see it either. A flat session at SS lists 332 ``max_slew`` violations against the 320 ps limit, 273 of them at pins inside ``u_slice1`` and ``u_slice3``, where the top alone lists 4. At FF the flat session lists 204 and the top alone none.

Both hold failures are on command-link input ports, and the paths are the same as in the top's own run. Only the reference pin of the input delay moves. In the flat session, ``at_mean_arrival`` takes the mean over the ``clk`` sinks of every level and picks a partition register. The top's own session leaves out the partitions' views and picks one of the top's registers.

.. list-table::
   :header-rows: 1

   * - Corner
     - Reference, top alone
     - Reference, flat
     - Slack
   * - SS
     - ``bus_fields[99]``, 546.3 ps
     - ``u_slice2/u_regs.g_hash_key[2].g_word[2].value[16]``, 526.4 ps
     - +13.3 to -6.7
   * - FF
     - ``u_reply_fifo.wr_bin[1]``, 337.3 ps
     - ``u_update/u_stash.g_entry[0].mask_q[66]``, 326.0 ps
     - +9.3 to -2.0

The update partition's output ``op_data[129]`` reaches ``bus_fields[129]`` 16.7 ps sooner flat than through the view at FF. The view's clock-to-output arc gives 208.9 ps from the ``clk`` pin, longer than the partition's own minimum path, so its hold slack reads 17.4 ps at the top and 0.7 ps flat.

Not checked
-----------

- The same SPEF was read at SS and FF, so FF wires carry SS extraction.
- The slew at ``bus_in[19]`` and the other far-slice pins was not repaired, and the views were not changed. These are flow changes.
- The flat check still refers the top's port delays to the register nearest the mean of every level. Whether it should use the top's own registers, as sign-off does, is open, and the two hold failures above depend on it.
- The leaf-balanced trees now being built were not timed. Every figure here is from the routed set in ``build/prev_s2``.
- ``make flat-timing`` was not run on ``build/signoff``, which was being rebuilt.
