Make signoff toward release 1.0
===============================

``make signoff`` ran in the clean clone of the project (placed where the project's own checkout sits so that the ``lock`` check applies), with ``build/`` linked to the clean build of the run record *Clean make signoff*. Each stage was redone where the content of its inputs had changed and taken as built where it had not. The quoted lines are picked by grep from the full output (runs/make_signoff_8bb3ba6.txt and the files named below).

Where the layouts come from
---------------------------

- The slice and the update partition: their stages ran in this clone up to the routed databases in earlier invocations (run record *Clean make signoff*). Their routed ECO ran again at 00:48 on 2026-12-27 for the changed ``eco.tcl`` (commit 455514a), with the same results as before: setup +12.3 ps and +28.8 ps, hold +3.1 ps and +5.0 ps at FF.
- The top: floorplan to global route ran in this clone at commit 383fa67. Its route, ECO, partition clock Vt stage and GDS ran in a scratch copy of this build with the committed scripts of commit f8c40a1 (run record *Top rebuilt on the clean partitions*, section on the scratch run), and that folder was copied into this build with its content stamps. ``make signoff`` took those stages as built, since the content of every input matched.
- B0: built by ``make signoff`` at commit 455514a (01:41 to 01:56 on 2026-12-27) from that top; 123 cells added and 210 moved, none resized or removed. That invocation was stopped at 02:00, during the partitions' sign-off runs, to record the top's and B0's new figures first.

Records before the run
----------------------

The record check compares a run's main figures with runs/signoff.csv, and a pending row under which nothing fails is itself a failure. Before the whole run, in a scratch clone of commit 455514a on the same build:

- ``signoff run signoff/expt_top.toml --only slack --record``: setup +52.6 ps, hold +7.3 ps (recorded before: +72.8 ps and +6.8 ps, from the earlier top);
- ``signoff run signoff/expt_top_b0.toml --only frozen,slack,goals --record``: setup +52.9 ps, hold +7.5 ps, 333 cells added or moved (recorded before: 221). Its ``goals`` check errored under ``--only``, since the goals on ``bench_lookups_per_kcycle`` and ``die_area_um2`` need checks that were left out; the whole run below passes ``goals``.

Both partial runs reported the pending rows of their own records as failing with nothing under them. Commit 8bb3ba6 took the new figures and emptied signoff/pending.

Run at commit 8bb3ba6
---------------------

Started 02:13:00, ended 04:00:10 on 2026-12-27: 1 h 47 min, with every layout taken as built (``signoff-layouts PASS`` at 02:13:11).

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - ``expt_slice``
     - SIGNOFF PASS, 29 checks; setup +12.3 ps, hold +3.1 ps, IR 0.384% (VDD) and 0.364% (VSS) against 0.4%, port skew 32.0 ps
   * - ``expt_update``
     - SIGNOFF PASS, 28 checks; setup +28.8 ps, hold +5.0 ps, IR 0.330% (VSS), port skew 27.1 ps
   * - ``expt_top``
     - SIGNOFF PASS, 30 checks; setup +52.6 ps, hold +7.3 ps at FF, IR 1.14% (VDD) and 0.90% (VSS) against 1.6%, port skew 23.2 ps, clock pin slew 38.0 ps at TT, worst signal slew 287 ps, 0 router markers, 205.9 mW
   * - ``expt_top_b0``
     - SIGNOFF PASS, 31 checks; setup +52.9 ps, hold +7.5 ps at FF, IR 1.14%, 333 cells added or moved against the goal of 1,500, none resized or removed
   * - Hand-offs (02:17:19)
     - PASS: the A0 models give the netlist's latest clock to out within 1.98 ps and B0's within 8.39 ps, setup and hold within 0.01 ps; the 451 pins and the outline of each abstract match its layout. The netlist's earliest clock to out is up to 20.4 ps (A0) and 19.1 ps (B0) earlier than the models'.
   * - Four-state, measure, scan shift
     - PASS (23 measured items within limits; the slice's, the update partition's and the chip top's 12 chains)
   * - Flat timing
     - FAIL: hold -0.1 ps at FF in ``func`` and ``shift``; setup +13.1 ps at SS; hold +16.5 ps at SS; core skew 68.1 ps at SS and 66.0 ps at FF against 100 ps; every loaded driver extracted

``make signoff`` therefore ended FAIL, and the design was not signed off by this run.

The flat hold miss
~~~~~~~~~~~~~~~~~~

The path runs from the port ``scan_in[8]`` through the top's input buffer ``input319`` and the update partition's hold buffers to ``u_update/bus_q[21]$_SDFF_PN0_/SI``. Read in build/checks/flat_timing/FF_func.log:

- the input delay (0 ps minimum) counts from ``u_slice2/age_limit_6[1]$_DFF_P_/CLK`` at 357.4 ps, the register that the sign-off tool's ``at_mean_arrival`` picks in the flat session;
- the capture flop's clock comes through ``clkbuf_leaf_0_clk``, whose 51.3 fF net gives the first delay cell of the update partition's chain 95.8 ps, and arrives at 424.3 ps;
- the data arrives at 437.3 ps and is required at 437.4 ps.

The top's own session times the same port to the partition's ``scan_in[0]`` pin on the update partition's FF view at +6.9 ps (build/expt_top/reports/eco_after_hold_path.txt, the worst hold path of the top after its ECO). The ECO's hold rounds held every endpoint to 12 ps, and paths launched in a partition to 20 ps, before its last route, so this path was above 12 ps then; the route and the flat view took the rest.

Commit 3dee348 gives paths that end at a partition pin the same 20 ps margin as paths launched in one, unless the endpoint has under 40 ps of setup slack at SS, and lists the row in signoff/pending until a whole run closes it.

Run at commit f335de8
---------------------

The first attempt at a fix (commit 3dee348) gave paths that end at a partition pin the ECO's 20 ps boundary margin. Its ECO printed ``0 into one`` in every hold round: before the ECO's last route the path was above 20 ps, and it lost its margin in that route, where the update partition's clock pin arrived later. The run was stopped in the ECO's first route (04:02 to 04:21), and the rule was taken back. Its record of an unfinished run was replaced with the ECO's own from the scratch copy, whose script content it matches again, so that the ECO's outputs on disk (written at 00:41 by that run) were taken as built.

Commit f335de8 acts after the route instead. The partition clock Vt stage sets each partition's registers back to the top's mean at SS, and the delay chains hang on a leaf net whose wire delay does not scale with the corner, so the update partition's registers stay 18.1 ps after the top's mean at FF (flat timing, both runs). The stage now also gives the top's data cells on a path that ends at a partition pin their slower Vt twin at FF, up to 20 ps of hold, where setup through the cell keeps 5 ps. Its log (build/expt_top/logs/top_clock_vt.log):

.. code-block:: text

   hold into a partition: u_update/scan_in[0] at 11.4 ps; input319 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R; now 15.2 ps
   hold into a partition: u_update/scan_in[1] at 14.3 ps; input320 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R; now 18.1 ps
   Swapped 2 data cells to a slower Vt for hold into the partitions

``make signoff`` started 04:22:55 and ended 06:52:40 on 2026-12-27: 2 h 30 min. It ran the top's partition clock Vt stage, GDS and views again, B0 from that top (04:56:36, layouts PASS), both hand-offs and their checks (05:00:28), the four sign-off runs (06:37:59) and the project's checks (06:52:40). The quoted lines are in runs/make_signoff_f335de8.txt.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - ``expt_slice``
     - SIGNOFF PASS, 29 checks (``lock`` compared); figures as at 8bb3ba6
   * - ``expt_update``
     - SIGNOFF PASS, 28 checks; figures as at 8bb3ba6
   * - ``expt_top``
     - SIGNOFF PASS, 30 checks; setup +52.6 ps, hold +7.3 ps at FF, IR 1.14%, port skew 23.2 ps, 205.9 mW; ``record`` within 2% of runs/signoff.csv on every figure
   * - ``expt_top_b0``
     - SIGNOFF PASS, 31 checks; setup +52.9 ps, hold +7.5 ps at FF, 123 cells added and 210 moved, none resized or removed, 0 clock-tree cells changed; B0's own summary reads link hold +10.5 ps at FF
   * - Hand-offs
     - PASS: A0 latest clock to out within 1.98 ps, B0's within 8.39 ps, setup and hold within 0.01 ps; pins and outlines match
   * - Four-state, measure, scan shift
     - PASS
   * - Flat timing
     - PASS: setup +13.1 ps at SS, hold +16.5 ps at SS and +3.1 ps at FF in ``func`` and ``shift``; core skew 68.1 ps at SS and 66.0 ps at FF against 100 ps; every loaded driver extracted. The worst hold path at FF is inside slice 1 (``u_banks.hold_word[9]`` to an SRAM's input), the slice's own worst hold.

``make signoff`` ended PASS, with the row for flat timing still in signoff/pending; nothing failed under it, and the row is removed in the commit that records this run.

Release runs
~~~~~~~~~~~~

``signoff run --release`` on each level and B0, in the same clone at commit f335de8 with folders of their own, on the layouts that this run judged: the slice and the update partition from 04:27 to about 04:55, beside B0's build, and the top and B0 from 05:16 to about 06:38, beside the make's own runs. All four end SIGNOFF PASS with the release bars applied (runs/expt_slice_release_f335de8.txt, runs/expt_update_release_f335de8.txt, runs/expt_top_release_f335de8.txt, runs/expt_top_b0_release_f335de8.txt).

Pictures
~~~~~~~~

runs/expt_top_eco.png is the routed A0 top of this run, written by ``scripts/layout_picture.tcl``; runs/expt_top_b0.png is B0's, written by the last step of ``flow/scripts/top_b0.tcl``, with the command-link pins on the south edge west of slice 2.
