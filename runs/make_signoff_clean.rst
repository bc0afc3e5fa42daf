Clean make signoff
==================

``make signoff`` ran in a clean clone of the project, placed where the project's own checkout sits so that the ``lock`` check applies, with ``build/`` linked to the clean build that earlier commits' runs had begun from an empty folder (run record *Slice rebuilt from a clean checkout*). Each stage was redone where the content of its inputs had changed, and taken as built where it had not. The lines quoted are in runs/make_signoff_clean.txt, picked by grep from the full output.

Invocations
-----------

.. list-table::
   :header-rows: 1

   * - Commit
     - Started
     - Ended
     - What ran
   * - d9c9ec7
     - 19:19:23
     - 21:06:34, ``signoff-layouts FAIL``
     - the slice's routed ECO (35 Vt swaps, no reroute), its GDS and views; the update partition's ECO again for the changed script (same DEF and netlist as before) and its views; the top from its floorplan through its ECO and GDS. B0's route step stopped: ``The command link needs 23.5 um of the south edge, which has 23.6 um``, since snapping the pins west onto the track grid crossed the scan pins' clearance. Commit 383fa67 snaps them east there.
   * - 383fa67
     - 21:10:09
     - 23:30:28, ``make signoff FAIL``
     - B0 (140 cells added, 210 moved, 0 resized, 0 removed; 164 command-link pins on M5 from 36.924 to 60.396 um), layouts PASS at 21:55:28; hand-offs PASS at 22:03:03; the four sign-off runs FAIL at 23:15:39; the project's checks PASS at 23:30:28

In all, 4 h 11 min from the first start to the last line, with the top's synthesis run beforehand (17:34) and both partitions' stages up to their routed databases taken as built.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - ``expt_slice``
     - SIGNOFF PASS, 29 checks (lock compared)
   * - ``expt_update``
     - SIGNOFF PASS, 28 checks
   * - ``expt_top``
     - SIGNOFF FAIL: routing, clocks, electrical, levels, record (25 passed)
   * - ``expt_top_b0``
     - SIGNOFF FAIL: routing, clocks, levels, record (27 passed)
   * - Hand-offs
     - A0 and B0 models within 10.0 ps of the netlist at SS, TT and FF; the 451 pins and the outline of each abstract match its layout
   * - Four-state, measure
     - PASS (23 items within limits)
   * - Scan shift
     - PASS for the slice, the update partition and the chip top's 12 chains
   * - Flat timing
     - PASS: setup +13.1 ps and hold +16.5 ps at SS, hold +2.2 ps at FF; core skew 67.4 ps at SS and 58.7 ps at FF against 100 ps; no loaded driver without parasitics

The top's and B0's misses:

- ``routing``, ``clocks`` and ``electrical`` (the top's only; B0 passed ``electrical``, which was not looked into): one item each, with the causes in the run record *Top rebuilt on the clean partitions* and the rows in signoff/pending.
- ``levels`` (``no run of its own has judged this GDS``) and the top's ``power_mw`` of 5.07 mW against 206.2 recorded: the make target ran the four sign-off runs side by side, so the top's and B0's runs read the partitions' folders before the partitions' runs had written them. Run afterwards on the same build, ``signoff run signoff/expt_top.toml --only levels,power`` passed both, with 205.92 mW. The Makefile now runs the partitions first (commit bbd94e8).
- ``record``: the top's setup slack, +19.3 ps against the +72.8 ps recorded from the earlier top (the ECO's clock pass left -1.9 ps, and its repair +13.5 ps in the flow), and B0's 350 cells added or moved against 221. Both are to be recorded again from a passing run.

Flat timing's levels: at SS each slice spreads its registers over 60.7 to 60.8 ps and the update partition over 57.0 ps, with their means 0.5 to 7.2 ps after the top's own registers (54.2 ps spread).

Next
----

The flow's fixes for the top (commit dcf88e2) have run through the top's route and the ECO's clock pass in a scratch copy. The top then needs its ECO, B0 and the four sign-off runs, then ``signoff run --record`` for the top and B0, and one more ``make signoff`` from a clean checkout for release 1.0.
