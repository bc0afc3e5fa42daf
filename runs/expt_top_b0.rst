B0 interface ECO
================

The B0 stage moves the 164 command-link pins of the routed top from the north edge to the south edge and routes them again, as described in *B0 interface ECO* (``eco/README.rst``). This run started from an earlier routed A0 top, the database of the A0 ECO record (*Top ECO on the routed database*), with the partition views of that time. Every tool run used four threads. The picture beside this record (``expt_top_b0.png``) is written by the final step of ``flow/scripts/top_b0.tcl``; the command-link pins are the cluster on the south edge west of slice 2.

Running the stage
-----------------

.. code-block:: text

   make b0
   make signoff-b0
   make handoff-b0

The route step took 16.5 minutes and the final step 14.5 minutes, of which detailed routing took 12.5 minutes each. The GDS merge took one minute and the hand-off views one more.

What changed
------------

.. code-block:: text

   Command link: 164 ports, 304 port buffers, 136 north of the spine
   Command-link pins on M5 from 29.052 to 60.348 um
   pins moved     164 command-link pins to the south edge, M5 29.052 to 60.348 um
   route step     136 buffers moved, 300 nets rerouted, 0 more cleared for pin access
   Hold round 1: 122 link endpoints under 10 ps
   Hold round 2: 13 link endpoints under 10 ps
   final step     135 hold buffers added, 257 nets rerouted, 0 more cleared for pin access
   against A0     135 cells added, 136 moved, 0 resized, 0 removed
   clock tree     0 clock-tree cells changed

The pins stand on every fourth M5 track, in the order of the input and output buffers that they feed, between the south-west scan pins and 1 um short of slice 2. The 135 ``cmd_data`` hold buffers and one repeater (``wire4849``) that A0 had placed in the north channel were moved onto the new routes. The detailed router went from 857 markers after its first pass to none in the route step, and from 115 to none in the final step. The router did not stop on a pin without access in either step.

Results
-------

The link rows are OpenSTA on the flow's own extraction, before (A0) and after (B0), worst over all command-link paths. The other rows are sign-off figures, for A0 from the A0 ECO record and for B0 from this run.

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - B0
   * - Link inputs, setup at SS
     - +181.0 ps (``cpl_credit_1``)
     - +223.5 ps (``u_cmd_data_gate.u_icg/ENA``)
   * - Link outputs, setup at SS
     - +171.5 ps (``cpl_data[3]``)
     - +311.1 ps (``cpl_data[22]``)
   * - Link inputs, hold at FF
     - +11.8 ps
     - +10.5 ps
   * - Link inputs, hold at SS
     - +18.9 ps
     - +16.0 ps
   * - Link outputs, hold at FF
     - +81.0 ps
     - +58.1 ps
   * - Setup at SS, functional mode, on the flow's extraction
     - +135.2 ps
     - +136.2 ps
   * - Setup at SS, functional mode, sign-off
     - not recorded
     - +134.3 ps (``key_data[93]`` at the B0 budget of 520 ps)
   * - Hold at FF
     - -18.8 ps, 4 endpoints
     - -19.4 ps, 5 endpoints
   * - Hold at TT
     - -15.0 ps, 2 endpoints
     - -15.9 ps, 2 endpoints
   * - Slew over 320 ps at SS, TT, FF
     - 76, 10 and 7 pins
     - 49, 8 and 5 pins
   * - Static IR drop, VDD and VSS
     - 5.32% and 4.31%
     - 5.32% and 4.31%
   * - Cells without partitions and fill
     - 1,447 um2
     - 1,457 um2
   * - Router markers
     - 0
     - 0

The slew misses of 21 output buffers of ``cpl_data`` and ``cmd_credit`` (``output321`` to ``output345``) and of the input buffer of ``cpl_credit`` are gone, since these nets no longer climb to the north edge. Five input buffers of ring pins (``input264`` and four more) also came under the limit, most likely because the command-link wires that ran beside theirs in the north channel are gone. No new pin is over the limit. The hold misses at FF and TT are A0's (``bus_fields[17]`` and ``bus_fields[18]`` to ``bus_in`` of slices 0 and 2). The fifth endpoint at FF is new, ``u_slice0/bus_in[2]`` at -0.1 ps, on a spine net that the router touched beside the new routes.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 54 s
   PASS  frozen       8 of 8 items passed, 52 s
           note: netlist: frozen.except allows 257 changes
           note: placement: frozen.except allows 136 changes
           note: pins: frozen.except allows 164 changes
   PASS  rtl          6 of 6 items passed, 342 s
   PASS  gatesim      24 of 24 items passed, 353 s
   fail hold/func/FF: -0.019423 ns (at least 0), bus_fields[17]$_DFF_P_/QN to u_slice0/bus_in[17]; 5 of 4465 endpoints miss
   figures: cells_added=135 cells_removed=0 cells_resized=0 cells_moved=136 nets_rerouted=566 cells_added_or_moved=271

The sign-off counts 566 rerouted nets against the 557 that the stage cleared, because the router also moved some wires of neighbouring nets.

Problems met
------------

The first try kept the buffers where A0 had them apart from those in the north channel, and moved them to the midpoint of each new route. The ``cmd_data`` hold paths then came out 17 ps quicker than in A0 (worst -5.8 ps at FF, ``cmd_data_1[28]``), because the route from the south edge is shorter than the A0 route down the channel. The stage now times the routed result after extraction in a second session and buffers each command-link endpoint under 10 ps at SS or FF, as the A0 ECO did for its endpoints. That took 135 ``BUFx2_ASAP7_75t_R`` in two rounds, placed beside the port flops. Of the 1,500 cells that the ECO may add or move, it uses 271. A first threshold for the buffers to move (anything north of the spine's lower edge) also moved four input buffers in the spine's lowest rows, which the sign-off's ``frozen`` check caught; the stage now moves only buffers north of the spine.

The first final step stopped with a segmentation fault in its summary, after the database was written. It read the slack of a path after the next search had freed it. The summary now takes each slack at once. A clean run of the committed stage from the same A0 database then gave a DEF equal to this one byte for byte, and the same summary.

The hand-off script reads ``FLOW_DONT_USE`` through the common setup, which the A0 ``handoff`` target does not pass, so it stops at once there. ``handoff-b0`` passes it.

Sign-off
--------

The run covered the groups logic, timing, layout and project and the gate simulation. Passed: lock, size, structure, equiv, rtl, crossings, frozen, placement, grid, routing, power, parasitics, clocks, exceptions, sdc and gatesim. The failures are those of the A0 top on the same database, listed in its pending rows: hold at FF and TT as above, hold at SS (-115.5 ps on 243 endpoints) and ``corners``, ``macros`` and ``constrained`` because the partitions' slow views and abstracts were written again from their new placement, slew at SS on the ``scan_en`` buffers, and IR drop. ``levels`` fails because the partitions have no passing run of their own. ``record`` has no row for B0. A second run of ``design``, ``bench`` and ``goals`` passed, with 600 lookups per 1,000 cycles (at least 600) and 271 cells added or moved (at most 1,500).

The B0 configuration holds the ``key_`` and ``res_`` ports through the A0 constraints, which set them to 520 ps, and its ``sdc`` check passed. A tighter ``[[timing.port]]`` entry in the B0 configuration would come after the locked entries for these ports, which bind first, so it is not given.

``make handoff-b0`` wrote the abstract, the three timing views, the GDS, netlist, parasitics and constraints under ``build/handoff/B0/``. In the abstract the command-link pins are on M5 at the south edge (``cmd_data[0]`` at x = 35.952 um).

Decks
-----

``lvs`` passed (7 of 7 items). ``drc`` read 194 of the die's 968 windows and failed on one rule:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3868 s
           fail rule/V6.S.1-2-3: 14249 of 'Min. spacing between V6 : 45nm' at (54.61, 95.31) in expt_top, (54.81, 95.85) in expt_top, (54.61, 96.93) in expt_top and 14246 more
           note: 145638 markers lie in 20 rules that stock blocks break too, and are not judged

The V6 markers are at the top grid's via stacks from M2 to M7, which ``add_pdn_connect`` builds without a cut pitch, so they belong to A0. To see what the ECO itself changed, the same deck was run on two clips of the A0 and B0 GDS, the south strip under the new pins (x from 28 to 62 um, y up to 30 um) and the north channel that the old pins left (x from 49 to 62 um, y above 101 um). The V6 count is the same in both. The other rules differ only among those that the sign-off does not judge:

.. list-table::
   :header-rows: 1

   * - Clip
     - A0 markers
     - B0 markers
     - Rules that differ
   * - South strip
     - 17,254
     - 17,367
     - M4.S.5 (0 to 8, at three new pins just inside the die edge), V5.M6.AUX.2 (324 to 429)
   * - North channel
     - 23,269
     - 21,682
     - V5.M6.AUX.2 (5,377 to 3,949), M4.S.5 (238 to 128), M5.S.5 (154 to 106) and a few single markers

Not checked
-----------

The deck read 194 of the 968 windows that the sign-off draws. The coverage and mutant checks were not run for B0, since its RTL is A0's. The figures above come from the earlier A0 top and its partition views, so every figure across a partition pin at SS is not valid, and the stage must be run again on the rebuilt A0 top before B0 is signed off.

Run on the rebuilt A0 top
-------------------------

The stage was run again on the A0 top routed on the rebuilt partitions (``runs/expt_top_routed.rst``), from a copy of that top after its first ECO (``make b0 B0_SOURCE=build/b0src``), with sign-off's ``[frozen]`` comparison pointed at the same copy (``-D a0=build/b0src``). The rebuilt A0 places its south-west scan pins so that 24.0 um of the south edge is left between them, and 164 pins on every fourth M5 track needed 31.3 um, so the pins now stand on every third track (36.9 to 60.3 um).

.. code-block:: text

   pins moved     164 command-link pins to the south edge, M5 36.876 to 60.348 um
   route step     153 buffers moved, 317 nets rerouted, 0 more cleared for pin access
   final step     122 hold buffers added, 222 nets rerouted, 0 more cleared for pin access
   against A0     122 cells added, 153 moved, 0 resized, 0 removed
   clock tree     0 clock-tree cells changed
   setup at SS    worst slack    76.8 ps  TNS      0.0 ps
   hold  at FF    worst slack    10.0 ps  TNS      0.0 ps

In the whole sign-off run, slack, IR (1.30% and 0.90% on the A0 grid), frozen, rtl, lvs, routing, clocks, corners, constrained, macros, goals and the DRC deck (194 of 968 windows, no V6 marker) passed. Slew fails on the 22 pins that the A0 top had after its first ECO. The A0 top's second ECO took those to 4, and B0 has not been run again from it. In that run equiv, size and gatesim could not run, because ``-D a0=build/b0src`` also moved the synthesized netlist to a folder that did not hold it. They were run again on their own with the netlist copied there (``runs/expt_top_b0_synth.txt``).

Run on the A0 top of the balanced set
-------------------------------------

``make b0`` ran on the routed A0 top of the balanced set (``build/expt_top``, run record *Top on the balanced partitions*), with B0's own limits file (``key_`` and ``res_`` at 520 ps in ``func``). It used four threads.

.. code-block:: text

   pins moved     164 command-link pins to the south edge, M5 36.924 to 60.396 um
   route step     150 buffers moved, 314 nets rerouted, 0 more cleared for pin access
   final step     146 hold buffers added, 260 nets rerouted, 0 more cleared for pin access
   against A0     146 cells added, 150 moved, 0 resized, 0 removed
   clock tree     0 clock-tree cells changed
   setup at SS    worst slack    81.8 ps  TNS      0.0 ps
   hold  at FF    worst slack    10.3 ps  TNS      0.0 ps
   link setup at SS worst slack   120.5 ps
   link hold  at FF worst slack    10.3 ps

The south route is shorter than the north one, so 114 link endpoints came out under the 10 ps hold margin (-8.1 ps at FF at worst) and took 146 hold buffers in two rounds. The 296 cells added or moved are within the 1,500 of B0's goals. The whole sign-off run under B0's configuration (``-j 8 --record``, 30 minutes) ended SIGNOFF OPEN with 28 checks passed, frozen, slack, IR, DRC and LVS among them (setup +81.1 ps, hold +7.6 ps). Slew on one port-net pin inherited from A0 (``input267/A``, 345.7 ps at SS) and the levels check, which waits for the slice, stand in ``signoff/pending`` (runs/expt_top_b0_signoff.txt). B0's hand-off views were not rebuilt from it.

Run on the A0 top after the clock pass
--------------------------------------

``make b0`` ran again on the A0 top after its ECO clock pass (run record *Top after the clock pass*), whose partition clock pins were trimmed and which has 3 port repeaters on ``cpl_data``. It used four threads. The picture beside this record (``expt_top_b0.png``) is from this run.

.. code-block:: text

   Command link: 164 ports, 329 port buffers, 153 north of the spine
   pins moved     164 command-link pins to the south edge, M5 36.924 to 60.396 um
   route step     153 buffers moved, 317 nets rerouted, 0 more cleared for pin access
   final step     135 hold buffers added, 244 nets rerouted, 0 more cleared for pin access
   against A0     135 cells added, 153 moved, 0 resized, 0 removed
   clock tree     0 clock-tree cells changed
   setup at SS    worst slack    88.4 ps  TNS      0.0 ps
   hold  at FF    worst slack     7.3 ps  TNS      0.0 ps
   link setup at SS worst slack   114.1 ps
   link hold  at FF worst slack    10.1 ps

The 3 repeaters at the north ``cpl_data`` pins are buffers of the link's chains north of the spine, so they moved south with the rest (153 moved, against 150 before). The 288 cells added or moved are within the 1,500 of B0's goals.

The first whole sign-off run under B0's configuration (``-j 5 --record``, 51 minutes beside the top's run and the hand-off) passed 28 checks, slack at the 520 ps ``key_`` and ``res_`` budgets, IR (1.01%), DRC, LVS and ``levels`` among them (setup +82.3 ps, hold +7.3 ps), and left slew on ``input267/A`` (345.5 ps at SS) open under its pending row. It ended SIGNOFF FAIL on ``frozen``: the 3 port repeaters that the A0 ECO set at the north ``cpl_data`` pins are link buffers north of the spine, which the stage moves, and the configuration's exception list did not name them. The list now names ``port_repeater*`` with the link's other buffers, and ``--only frozen`` passes (runs/expt_top_b0_frozen.txt). The whole run was repeated with the new list (``-j 4 --record``, 79 minutes beside the top's): SIGNOFF OPEN, 29 checks passed, ``frozen`` among them, and the slew pin open under its pending row (runs/expt_top_b0_signoff.txt).

B0 from the rebuilt top
-----------------------

``make b0`` ran on the rebuilt A0 top (run record *Top rebuilt with output repeaters, slew repeaters and the partition clock Vt stage*), four threads. That top has a repeater at each north ``cpl_data``, ``cpl_valid`` and ``cmd_credit`` pin and slew repeaters on three of the link's north routes; as buffers of the link's chains north of the spine, they move south with the rest. The picture beside this record (``expt_top_b0.png``) is from this run.

.. code-block:: text

   pins moved     164 command-link pins to the south edge, M5 36.924 to 60.396 um
   route step     161 buffers moved, 325 nets rerouted, 0 more cleared for pin access
   final step     60 hold buffers added, 116 nets rerouted, 0 more cleared for pin access
   against A0     60 cells added, 161 moved, 0 resized, 0 removed
   clock tree     0 clock-tree cells changed
   setup at SS    worst slack    73.6 ps  TNS      0.0 ps
   hold  at SS    worst slack    12.7 ps  TNS      0.0 ps
   hold  at FF    worst slack     6.7 ps  TNS      0.0 ps
   link setup at SS worst slack   154.9 ps
   link hold  at FF worst slack    10.5 ps

The 221 cells added or moved are within the 1,500 of B0's goals. The first whole sign-off run failed ``frozen`` on three of the moved slew repeaters (``slew_repeater6`` to ``8``), which the exception list did not name; it was stopped, the list now names ``slew_repeater*`` beside ``port_repeater*``, and ``--only frozen`` passes (runs/expt_top_b0_frozen.txt). The whole run under B0's configuration (``signoff run signoff/expt_top_b0.toml -j 4 --record``, about 64 minutes beside the top's and the partitions' release runs) ended **SIGNOFF PASS**: 30 checks passed, ``frozen``, slack at the 520 ps ``key_`` and ``res_`` budgets, DRC and LVS among them (runs/expt_top_b0_signoff.txt).

.. list-table::
   :header-rows: 1

   * - Figure
     - B0
   * - Setup WNS at SS, hold WNS (worst corner)
     - +73.6 ps, +6.7 ps
   * - Port register skew
     - 19.5 ps
   * - IR drop (limit 1.6%)
     - 1.09%
   * - Power
     - 206.1 mW
   * - Top cell area without partitions and fill
     - 1,373 um2

``make handoff-b0`` and ``make handoff-check-b0`` on this B0 pass (run record *Hand-off views against the netlist and the layout*, section *On the rebuilt top*).

Release run
-----------

``make signoff`` at commit f335de8 built B0 by ``flow/scripts/top_b0.tcl`` from the release's A0 top (run record *Make signoff toward release 1.0*), at six threads. Its summary (build/expt_top_b0/reports/b0_summary.txt):

.. code-block:: text

   pins moved     164 command-link pins to the south edge, M5 36.924 to 60.396 um
   route step     210 buffers moved, 374 nets rerouted, 0 more cleared for pin access
   final step     123 hold buffers added, 223 nets rerouted, 0 more cleared for pin access
   against A0     123 cells added, 210 moved, 0 resized, 0 removed
   clock tree     0 clock-tree cells changed
   setup at SS    worst slack    58.8 ps  TNS      0.0 ps
   hold  at FF    worst slack     7.5 ps  TNS      0.0 ps
   link setup at SS worst slack   169.0 ps
   link hold  at SS worst slack    21.1 ps
   link hold  at FF worst slack    10.5 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - B0
   * - Sign-off
     - SIGNOFF PASS, 31 checks, and ``--release`` PASS (runs/expt_top_b0_release_f335de8.txt)
   * - Setup WNS at SS, hold WNS at FF
     - +52.9 ps, +7.5 ps
   * - Cells added or moved (goal at most 1,500)
     - 333
   * - Port register skew
     - 22.1 ps
   * - IR drop (limit 1.6%)
     - 1.14%
   * - Power
     - 205.8 mW
   * - Hand-off check
     - latest clock to out within 8.39 ps of the netlist

The picture beside this record (``expt_top_b0.png``) is from this run; the command-link pins are the cluster on the south edge west of slice 2, and runs/expt_top_eco.png shows the A0 top it started from, with those pins on the north edge.
