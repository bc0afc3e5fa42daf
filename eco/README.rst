B0 interface ECO
================

B0 is the second revision of the ``expt_top`` block. For the B0 stepping the chip top moves the command link from the north edge to the south edge, while the ring stays north, and the ``key_`` and ``res_`` budgets tighten from 400 to 520 ps. B0 is built by a script on the routed A0 top, so both revisions come from the same frozen RTL and the same partitions.

What changes
------------

The command link has 164 pins, all timed on ``clk`` with 450 ps each way:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``cmd_valid``
     - input
     - 1
   * - ``cmd_data``
     - input
     - 136
   * - ``cmd_credit``
     - output
     - 1
   * - ``cpl_valid``
     - output
     - 1
   * - ``cpl_data``
     - output
     - 24
   * - ``cpl_credit``
     - input
     - 1

In A0 these pins are on the north edge over the channel between the update partition and slice 0. In B0 they are on M5 on the south edge under the south-west top region, on every fourth track, in the order of the port buffers that they feed, so that no two routes cross. The command-link port flops and their input and output buffers sit at mid-height beside the update partition and stay where they are.

A0 placed the hold buffers of the ``cmd_data`` inputs, and a repeater on one of them, in the north channel. The ECO moves every such buffer north of the spine onto the new route, spread evenly between the new pin and the buffer beside the port flop. The nets of the moved pins and buffers lose their wires and are routed again by the incremental global and detailed router.

The route from the south edge is shorter than the A0 route down the channel, so some ``cmd_data`` hold paths come out under the margin of 10 ps. After extraction the ECO adds a hold buffer (``b0_hold_*``) before each such port flop, in rounds, and routes them. Only paths from the command-link inputs are repaired. No cell of the clock tree or of the partitions changes, and no cell is removed or resized. Fill is placed again at the end.

The ``key_`` and ``res_`` budgets need no change to the layout. A0 is already closed with these ports at 520 ps (``constraints/expt_top_func.sdc``), because the ECO may not touch the clock tree, so B0 uses the A0 constraint files unchanged.

Why no RTL patch is needed
--------------------------

The B0 change moves pins, buffers and wires and adds buffers. The logic, the registers and the latency of 11 cycles are the same as in A0, so the frozen RTL describes both revisions and there is no patch in this folder. The sign-off of B0 compares its final netlist with the A0 synthesized netlist (``equiv``) and with the RTL (``rtl``), and its ``frozen`` check proves that the logic and the clock tree are those of A0 and that the netlist differs from A0's only by the added hold buffers.

If a later revision needs a logic change, its RTL or test change goes into this folder as a patch, and make applies it to a copy of the sources, so that the frozen RTL and the A0 scripts stay as they are.

Building B0
-----------

``flow/b0.mk`` holds the targets, and the top Makefile includes it. The ECO reads the routed A0 top from ``build/expt_top/``, and make rebuilds A0 first if its database is out of date.

.. code-block:: text

   make b0
   make signoff-b0
   make handoff-b0

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``b0``
     - ``build/expt_top_b0/6_final.{odb,def,v,spef}`` from the ECO script, then ``6_final.gds`` with the partitions merged
   * - ``signoff-b0``
     - The sign-off run of ``signoff/expt_top_b0.toml`` into ``build/signoff/expt_top_b0/``
   * - ``handoff-b0``
     - The abstract, the timing views of SS, TT and FF, the GDS, netlist, parasitics and constraints of B0 in ``build/handoff/B0/``, with the file names of A0
   * - ``clean-b0``
     - Removes the B0 databases, GDS and reports

The script is ``flow/scripts/top_b0.tcl``, run in two sessions. The route step reads A0's ``6_final.odb`` with the parasitics extracted from it (``6_final.spef``), moves the pins and buffers, routes and writes ``b0_route.odb`` with its parasitics. The final step times that database at SS and FF, adds the hold buffers, fills and writes ``6_final.*``. The steps are kept apart because extraction drops the router's patches from the database that it runs on. The reports go to ``build/expt_top_b0/reports/``. ``b0_summary.txt`` gives the counts of pins, cells and nets that changed and the timing after extraction, and ``b0_cells.txt`` lists every cell that was added, removed, resized or moved against A0. The final step stops with an error if a clock-tree cell changes, if a cell is removed or resized, if a cell other than a command-link buffer moves or if more than 1,500 cells are added or moved. Every tool run uses four threads (``B0_THREADS``).

To work on the script without the A0 build, you can point it at a copy of the routed top (with its ``1_synth.v``) and of the partition views. ``B0_BUILD`` can name another output folder, so that a trial run leaves the B0 build as it is.

.. code-block:: text

   make b0 B0_SOURCE=build/copy/a0 \
     B0_SLICE_VIEWS=build/copy/slice_views B0_UPDATE_VIEWS=build/copy/update_views
   make signoff-b0 B0_SOURCE=build/copy/a0 \
     B0_SLICE_VIEWS=build/copy/slice_views B0_UPDATE_VIEWS=build/copy/update_views \
     B0_SIGNOFF_VARS='-D a0=build/copy/a0 -D slice_views=build/copy/slice_views -D update_views=build/copy/update_views'

The sign-off configuration compares B0 with the A0 database through ``[frozen]``. It allows only the moved command-link pins, the moved buffers and the added hold buffers, and its goals keep the cells added and moved to 1,500 and the cells removed and resized to none. Pin order is not compared, because the ring pins that followed a command-link pin on the north edge now follow another pin, while the pins check still holds every other pin to its A0 shapes. The configuration cannot hold ``key_`` and ``res_`` to 520 ps by a port entry of its own, since the locked entries for these ports bind first, and relies on the A0 constraints for them.
