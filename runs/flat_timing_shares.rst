Core skew shares of release 1.0
===============================

The flat timing check now holds each share of the core skew budget on its own, for every level, corner and mode (*Minelauva-EXPT verification*, section Flat timing across levels). It was run with the check at commit 5cd6a23 on the release 1.0 build at commit f335de8, whose sign-off outputs of the slice, the update partition, the top and B0, and whose partition views, were linked into this clone's ``build/``. Nothing in that build was written.

.. code-block:: text

   make flat-timing
   make flat-timing-b0

Each session used two threads, and the sessions ran one after another. The A0 run took 7.6 minutes and the B0 run 6.4 minutes, about 1.5 minutes for each flat session and 15 s for each session of the top alone. Both runs end in ``FAIL flat_timing: 14 problems``, and make stopped with status 2. The full outputs are in ``runs/flat_timing_shares_a0.txt`` and ``runs/flat_timing_shares_b0.txt``.

Slack, extraction and core skew pass as in the release run. A0 reads setup +13.1 ps and hold +16.5 ps at SS, hold +3.1 ps at FF, and core skew 68.1 ps at SS and 66.0 ps at FF. B0 reads the same slack and 67.8 and 65.7 ps of core skew. Every loaded driver has parasitics in both. The misses are in the shares.

A0 by level
-----------

The ``shift`` mode gives the same figures as ``func`` at both corners. Before and after are the level's earliest and latest register against its own mean, and balance is the level's mean less the mean at the top's own registers. The limits are 30 ps for each side of the own window, 15 ps for the balance and 10 ps for the flow to sign-off.

.. list-table:: A0, ``func`` mode (ps)
   :header-rows: 1

   * - Level
     - SS before
     - SS after
     - SS balance
     - SS flow
     - FF before
     - FF after
     - FF balance
     - FF flow
   * - top
     - **40.8**
     - 24.3
     - 
     - 0.0
     - 21.8
     - 22.6
     - 
     - 0.0
   * - ``u_slice0``
     - **34.4**
     - 26.3
     - -4.5
     - 3.1
     - 19.8
     - 18.4
     - +2.1
     - 1.3
   * - ``u_slice1``
     - **34.4**
     - 26.4
     - -4.0
     - 2.4
     - 19.8
     - 18.4
     - -4.2
     - 2.1
   * - ``u_slice2``
     - **34.4**
     - 26.3
     - -2.9
     - 3.7
     - 19.8
     - 18.4
     - -4.1
     - 1.6
   * - ``u_slice3``
     - **34.4**
     - 26.4
     - -3.4
     - 2.7
     - 19.8
     - 18.4
     - -3.6
     - 1.1
   * - ``u_update``
     - **31.8**
     - 25.2
     - +2.2
     - 4.8
     - 15.6
     - 23.8
     - **+18.1**
     - 2.3

.. code-block:: text

   FAIL SS func top: own window 40.8 ps before the mean, over 30 ps
   FAIL SS func u_slice0: own window 34.4 ps before the mean, over 30 ps
   FAIL SS func u_update: own window 31.8 ps before the mean, over 30 ps
   FAIL FF func u_update: balance 18.1 ps after the top's registers, over 15 ps

B0 by level
-----------

.. list-table:: B0, ``func`` mode (ps)
   :header-rows: 1

   * - Level
     - SS before
     - SS after
     - SS balance
     - SS flow
     - FF before
     - FF after
     - FF balance
     - FF flow
   * - top
     - **40.8**
     - 23.1
     - 
     - 0.0
     - 21.8
     - 21.9
     - 
     - 0.0
   * - ``u_slice0``
     - **34.4**
     - 26.3
     - -4.5
     - 3.1
     - 19.8
     - 18.4
     - +2.0
     - 1.3
   * - ``u_slice1``
     - **34.4**
     - 26.4
     - -3.9
     - 2.4
     - 19.8
     - 18.4
     - -4.1
     - 2.1
   * - ``u_slice2``
     - **34.4**
     - 26.3
     - -2.8
     - 3.7
     - 19.8
     - 18.4
     - -4.0
     - 1.6
   * - ``u_slice3``
     - **34.4**
     - 26.4
     - -3.3
     - 2.7
     - 19.8
     - 18.4
     - -3.5
     - 1.1
   * - ``u_update``
     - **31.8**
     - 25.2
     - +1.9
     - 4.8
     - 15.6
     - 23.8
     - **+17.9**
     - 2.3

B0 misses the same shares as A0. The top's latest registers come 1.2 ps earlier at SS and 0.7 ps earlier at FF, and no other figure moves by more than 0.3 ps.

Partition clock pins
--------------------

B0 changes no clock-tree cell, but its route of the command link runs near the top's delay chains. The table gives the late ``clk`` arrival at each partition pin in the top alone on the partition views. The flat arrivals, taken at the first cell input inside the partition, move by the same amounts.

.. list-table:: ``clk`` pin arrival, top alone (ps)
   :header-rows: 1

   * - Pin
     - SS, A0
     - SS, B0
     - SS, B0 less A0
     - FF, A0
     - FF, B0
     - FF, B0 less A0
   * - ``u_slice0/clk``
     - 376.9
     - 376.7
     - -0.2
     - 231.7
     - 231.6
     - -0.1
   * - ``u_slice1/clk``
     - 378.1
     - 378.1
     - -0.1
     - 226.2
     - 226.2
     - 0.0
   * - ``u_slice2/clk``
     - 377.9
     - 377.9
     - 0.0
     - 225.8
     - 225.8
     - 0.0
   * - ``u_slice3/clk``
     - 378.5
     - 378.4
     - -0.1
     - 225.8
     - 225.8
     - 0.0
   * - ``u_update/clk``
     - 392.3
     - 391.8
     - -0.5
     - 260.0
     - 259.6
     - -0.4

Differences are taken before rounding. No pin moved by more than 0.5 ps.

Why the check fails
-------------------

The own window misses at SS in every level, and only on the early side. Each level's latest registers sit 23 to 26 ps after its mean, but its earliest sit 31.8 to 40.8 ps before it. The earliest register is ``u_merge.candidate[95]`` in the top (618.7 ps against a mean of 659.5 ps), ``resp_out[28]`` in every slice and ``u_regs.read_e5[1]`` in the update partition. The slices' own spread is 60.7 to 60.9 ps and the top's 65.0 ps, so the slices are about 4 ps off centre and the top is also too wide. At FF every level is within 24 ps on both sides. The earlier check compared only the 100 ps total, which these levels meet by 32 ps, so these misses did not show.

The balance misses at FF in the update partition only. The partition clock Vt stage sets each partition's registers back on the top's mean at SS (+2.2 ps here), but the delay chains hang on a leaf net whose wire delay does not scale with the corner, so at FF the update partition lands 18.1 ps late (run record *Make signoff toward release 1.0*, section Run at commit f335de8).

The flow to sign-off is within its share everywhere (at most 4.8 ps, in the update partition at SS). The top's registers time the same alone and flat. At SS every partition's flat arrivals come 2.4 to 4.8 ps after its own runs. At FF the slices' come 1.1 to 2.1 ps before and the update partition's 1.5 to 2.3 ps after.

The trees and the layout were not changed. Closing the own window at SS means balancing each level's early registers again, and closing the balance at FF means giving the update partition's delay chain a corner-independent delay.

Not checked
-----------

- The partitions' own runs are the clock arrival files that the release build's view sessions wrote. They were read, not timed again, and their sessions put an ideal edge at ``clk``.
- Only each level's earliest and latest register is named. How many registers sit outside the own window was not counted.
- The flat arrival at a partition's ``clk`` pin is taken at the first cell input inside the partition, because OpenSTA keeps no arrival at a hierarchical pin.
- The check does not verify that B0 changed no clock-tree cell. B0's own record gives 0 clock-tree cells changed.
- ``make flat-timing`` is one of the checks that ``make signoff`` runs, so ``signoff-checks`` will now fail on the release layouts. ``signoff`` was not run, since no layout changed.
