Design review
=============

The architecture plan was reviewed before design work by reviewers who had only the requirements and the plan, and later a second time from the same inputs. Each finding below is a failing case worked through the plan. The table gives the fix that the design took, or the reason for none, and the test or run that covers it. Bench runs are named as ``tests/run_bench.sh`` prints them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Every key reads all 16 single-port banks, so a consume written back to the SRAM can use only a slot with no key. Keys at 3 in 5 that hit 200 one-shot entries of one bank leave about 67 consumes pending, and a burst of back-to-back keys leaves as many as it is long. A short pending list overflows and a one-shot entry hits twice.
     - serious
     - Consumes never write the SRAM. Each bank has a 256-bit consumed-flag vector in flip-flops, read with the word at stage 6, set at stage 7, with a one-cycle bypass for the next slot. Probes, peeks and the sweep see a flagged word as free, and every update write clears the flag.
     - bench run ``test=oneshot`` (a burst of back-to-back keys over at least 200 one-shot entries of one bank, each repeated and missing); the bank-pipeline Murphi model
   * - R2
     - A key hits classes 0, 1 and 4. The priority changes while the key is between the slice's pick and the merge, so the slice picks under the old order and the merge under the new one, and the result is a class that neither setting gives.
     - serious
     - Every slice and stash result carries the rank of its class, and the merge compares ranks. Every partition reads registers for a slot in that slot's stage-4 logic only, so each key is ranked under one setting.
     - bench run ``test=priority``
   * - R3
     - The ring cannot refuse a flit, but a four-phase crossing is busy for about six ring cycles, so firmware writing four hash-key words back to back loses three of them.
     - serious
     - An eight-entry asynchronous FIFO in each direction with Gray-coded pointers. The node takes a flit every ring cycle, firmware keeps at most eight requests outstanding, and register accesses have the first claim on free slots.
     - bench run ``test=ring`` (8 back-to-back writes read back while keys arrive at the maximum rate)
   * - R4
     - During the synchronous reset a clock gate's enable comes from logic that is itself in reset, so gated registers never see the reset and the stash reads full afterwards.
     - serious
     - The clock-gate wrapper ORs its domain's reset into the enable.
     - sign-off ``gatesim`` (passes on both partitions' synthesized and final netlists, run record *Partition sign-off runs*); the four-state Icarus simulation ``make fourstate``, which found the ``res_`` port flops unknown for one edge and now passes
   * - R5
     - A ring reset alone clears only the ring side of the crossing, so a read after the reset takes the old write's answer and the old write lands late.
     - serious
     - Either reset clears both sides of both FIFOs, each side seeing the other's reset through a synchronizer. While the core is in reset the ring node answers with errors and queues nothing. Each reset's minimum length is derived in the specification.
     - bench runs ``test=reset_core`` and ``test=reset_ring`` (which also holds both resets together)
   * - R6
     - An SRAM clearing sweep held in synchronous reset clears only word 0, and one outside the reset starts unknown, so the table comes out of reset with random valid words.
     - serious
     - The SRAM is never cleared. The core reset sets every consumed flag, so every word is free in the first cycle after reset.
     - sign-off ``gatesim`` from random memory contents (passes on both partitions); bench run ``test=reset_core`` with a lookup and an insert in the first cycle after reset
   * - R7
     - The update partition has about 512 pins, and its 40 um spine edge has about 340 free M5 slots.
     - serious
     - Command-link and response pins go on the partition's 100 um east edge; the bus and stash pins stay on the spine edge.
     - the update partition's floorplan run; the floorplan check of pin sides in CI
   * - R8
     - At the slices' density of about 2 W/mm2 the top grid alone drops about 1.6%, over a 1.5% share.
     - serious
     - The split is 1.6% at the top and 0.4% in each partition, each bump feeds points along its M9 straps, and the M8 and M9 straps are sized from an early static IR run.
     - sign-off ``ir`` at every level: update partition 0.243%, slice 0.421% against 0.4% (open, in signoff/pending), top not reported yet
   * - R9
     - The stash holds its class's 104-bit mask in every entry, about 832 flip-flops at depth 8, which the estimate left out, so the update partition starts at about 67%.
     - serious
     - The update partition's outline is set from its synthesized area at 58% once ``STASH_DEPTH`` is chosen.
     - the first synthesis's cell count and the update partition's floorplan run in runs/
   * - R10
     - A spine stage added after RTL freeze changes the latency that the parser and NAT stage rely on.
     - minor
     - The latency is set at the trial netlist, at most 15, and frozen with the RTL.
     - the latency check on every result in every bench run; B0's equivalence to the frozen RTL (not built yet)
   * - R11
     - A rule for a consume that meets a move was unreachable while one-shot entries were never moved.
     - minor
     - Superseded by S1: one-shot entries are moved, and the move carries the consume (microarchitecture page, consumed flags).
     - the bank-pipeline Murphi model (``make model``); bench run ``test=kicks``
   * - R12
     - The kit's behavioural model of ``fakeram_256x128`` ORs every write into the old word, so an update in place ORs two bindings together.
     - serious
     - Every simulation uses the project's own model of the macro, which overwrites the word, makes the array unknown on an unknown address or write enable while ``ce_in`` is high, and returns unknown data while ``ce_in`` is low. It is named as the macro's model in every sign-off configuration.
     - bench run ``test=overwrite`` (updates in place read back as the new binding only, never a mix)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Firmware installs only one-shot expectations. If they can never be kicked, an insert finds a place only in one of its two buckets, the stash of eight fills at about 18% load (740 entries), and inserts fail where two-way cuckoo hashing reaches about 50%.
     - serious
     - One-shot entries are moved like any other. ``MOVE`` gives the destination the source's consumed flag, with the bypass, and flags the source in the same slot, so a consume racing the move is carried over and the entry is never live twice.
     - bench runs ``test=kicks`` (a one-shot member of an eight-move chain) and ``test=oneshot`` (a one-shot entry in every bucket of every bank); the bank-pipeline Murphi model
   * - S2
     - A move reads its source at stage 6 and can write its destination only at stage 8 or later, when the next key already needs the bank. A slice that holds the write for a free slot lets the update partition overwrite the source first, so the entry is in neither bucket.
     - serious
     - A move takes two granted slots: ``PEEK`` reads the source into the class's hold register, and ``MOVE``, at least three slots later, writes the held word. The source is overwritten only by a later operation. ``CLEAR`` and the sweep act through the flags and never write the SRAM.
     - bench run ``test=kicks`` with lookups of the moved keys throughout; the bank-pipeline Murphi model
   * - S3
     - After ``rst_n`` alone the far end keeps its unused command credits and gets four more, and its completion credits are lost or granted while the table is in reset, so the queue overflows or the link stops.
     - serious
     - The interface states that the far end is reset by the same reset, clears its credit counts, leaves reset no later than the table and grants completion credits only after the table's first ``cmd_credit`` pulse. Earlier ``cpl_credit`` pulses are ignored.
     - bench run ``test=reset_core``; the command-link Murphi model
   * - S4
     - A core reset alone clears eight outstanding ring requests, which are then never answered; a ring reset alone leaves a core access in flight whose response enters the new FIFO as the answer to a later request.
     - serious
     - The ring node keeps its own list of outstanding requests and answers each with an error while it sees the core in reset. On a ring reset the core side drops the response of the access in progress.
     - bench runs ``test=reset_core`` and ``test=reset_ring``
   * - S5
     - The B0 output budget of 520 ps leaves little for clock insertion at the ``res_`` flops, and the B0 ECO may not change the clock tree, so an A0 tree that passes at 400 ps can fail B0.
     - serious
     - Port budgets count from the mean clock arrival at the port registers, so insertion delay is not in the budget, and the port registers' spread is held by sign-off. A0 is closed with the ``key_`` and ``res_`` paths also meeting 520 ps.
     - the top's SDC budgets ``key_`` and ``res_`` at 520 ps already in A0; a B0-budget run of the routed top is not built yet
   * - S6
     - A priority write that takes effect at stage 3 while the stash reads ranks at stage 4 and the slices at stage 8 gives one key two settings, and the merge can tie wrongly.
     - serious
     - Every partition reads the ranks for a slot in that slot's stage-4 logic and carries them with the key, so a priority write affects only later slots.
     - bench run ``test=priority``

Review of the release 1.1 plan
------------------------------

The plan for release 1.1 (partition clock feed, timing-model clock arcs, the slice's crowded strip, a build from an empty folder) was reviewed once by reading, against the requirements and the released project.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The slice is placed again and the partition views get new arcs. Every stage of the top is stamped with the views, so ``make`` redoes the top from its floorplan, and delay cells chosen earlier on the old views are lost, their figures mixed with two other changes.
     - serious
     - The slice is closed first (strip and own window together), then both partitions' views, then the top from its floorplan with its partition clock branch, then the ECO and B0.
     - the release build's stage stamps; the order of the run record of the release build (the top has not yet run in it)
   * - H2
     - Flat timing reads only A0. B0's route and hold buffers can move the partition clock pins, B0 may change no clock-tree cell, and its sign-off times the partitions through their views.
     - serious
     - Flat timing with every share runs on B0's outputs too, and each partition pin's arrival in B0 is written against A0.
     - ``make flat-timing-b0`` (runs/flat_timing_shares.rst: on release 1.0, no pin moved by more than 0.5 ps)
   * - H3
     - A hand-off check that links the partitions' views takes its reference arrivals through the arcs under test, so a view 30 ps short gives a model and a reference both 30 ps short, and the check passes.
     - serious
     - The reference arrivals come from the partitions' netlists and parasitics linked into the top, and each view is also checked against its own partition's netlist.
     - ``make handoff-check-arc-bad`` and ``make handoff-check-view-arc-bad`` (runs/clock_tree_arcs.rst)
   * - H4
     - Shares re-derived from one measurement add up to more than 100 ps, since one run's total is a sample, not a bound for another build or for B0.
     - serious
     - The shares stay at 30, 15 and 10 ps, their sum is checked against 100 ps by (30 + 15) x 2 + 10, and flat timing fails on each share on its own.
     - ``make flat-timing-share-bad``, part of ``make flat-timing-bad``
   * - H5
     - Closing the slice's own window adds delay buffers at its earliest leaves, the bus-input registers by the pins, and a later capture needs hold buffers there, after the strip was thinned without them. A route target in minutes also depends on what runs beside it.
     - serious
     - The window and the strip are closed together in the slice's placement and clock tree stages, with the clock pads and hold buffers placed under the same screen, and the route target is counted in markers per iteration at six threads.
     - runs/expt_slice_strip.rst (three attempts; the target is not yet met)
