Partitions routed from the frozen RTL
=====================================

Both partitions were taken from their global route databases (``runs/partitions_rebuild.rst``) through detailed routing, the final stage, a routed ECO and their views, with six threads each. The update partition was synthesized once more before routing, as described below.

Slice
-----

Detailed routing took 147 minutes, 13 of them in a stubborn-tiles iteration that cleared the last 16 markers in a crowded corner of the interface strip (x 82 to 104 um, y 5 to 10 um). The first whole sign-off run of the routed slice passed every check but setup and the recorded run:

.. code-block:: text

   fail setup/func/SS: -0.001802 ns (at least 0), epoch_6[0]$_DFF_P_/QN to u_banks.g_bank[1].consumed[153]$_SDFFE_PP1P_/D; 3 of 7868 endpoints miss, by 0.003159 ns in all

The path runs through an ``AND3x1`` that drives 17.8 fF at 278 ps of slew. The new ECO stage (``flow/scripts/eco.tcl``, shared by every level) repairs setup by sizing only, adds hold buffers only where hold misses, and routes the changed nets incrementally. On the slice it resized two cells, added five and rerouted 18 nets, and the router ended with no marker. The second sign-off run passed every check. Its figures are in ``runs/signoff.csv`` once the recorded run has finished.

.. list-table::
   :header-rows: 1

   * - Item
     - Earlier routed slice
     - Routed, before the ECO
     - After the ECO
   * - Setup at SS
     - +30.9 ps
     - -1.8 ps
     - +9.5 ps
   * - Hold at FF
     - -11.8 ps
     - +0.8 ps
     - +0.5 ps
   * - Port register skew at SS
     - 54.0 ps
     - 40.8 ps
     - 40.8 ps
   * - Slew over 320 ps at SS
     - 70 pins
     - 0 (worst 284.2 ps)
     - 0
   * - Worst drop, VDD and VSS
     - 0.421% on VSS
     - 0.319% and 0.383%
     - 0.319% and 0.383%
   * - Router markers
     - 0
     - 0
     - 0

The worst hold path after the ECO is a scan shift path inside the hash key registers (``u_regs.g_hash_key[0].g_word[3].value[7]`` to ``g_word[0].value[8]/SI``), at +0.5 ps in sign-off. Flat timing reads a block's hold a few ps worse than the block alone, which is checked by the project's flat timing script.

Update partition
----------------

The first sign-off run of the rebuilt update partition passed every check but the RTL comparison, where 316 registers had no proved next state. Yosys had recoded the engine's 17-state machine and the answer tracking one-hot (``u_engine.state[16:0]``), so those registers and everything behind them had no partner in the RTL. Synthesis of the update partition and of the top now keeps the RTL's encodings (``SYNTH_ARGS = -nofsm``). The top's netlist came out identical, since it has no state machine that Yosys extracts, and the slice keeps its netlist.

The resynthesized partition is 48.38 um wide instead of 48.82 um. It routed with no marker, with setup at +32.8 ps and hold at -2.3 ps at FF on the flow's extraction. The ECO first swaps cells on short paths to their slower Vt twin, which keeps the footprint and wires. Two swaps took ``bus_q[33]`` from -2.3 to -0.3 ps and ``u_stash.g_entry[6].mask_q[50]/SI`` from -1.3 to +1.6 ps, and one hold buffer was left to route. The incremental route stopped twice on a pin without access point (``u_stash.g_entry[7].mask_q[13]/D``), on a net that the ECO had not touched. The stage now clears the wires of such a pin's cell and routes again.

Not checked
-----------

The top was floorplanned and placed while the update partition's ECO was still routing, on views written from the update partition's database before its ECO (``6_final_preeco``). The ECO changes two cells to their slower twin and adds one buffer inside the partition, so the views differ only in the arcs through those paths.
