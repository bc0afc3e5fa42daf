Minelauva-EXPT verification
===========================

The table is verified at its top ports by one self-checking testbench, ``expt_tb``, against the reference model ``expt_model``. The bench drives keys, commands, completion credits and ring flits, and checks every result, completion, credit and ring response against the rules of *Minelauva-EXPT interface*. It never looks inside the design. Where the interface leaves an order free (a key between a command and its completion, a consume racing a command, a sweep racing a consume, a register write in flight), the model keeps every allowed outcome and the bench accepts any of them, but never a mix.

The same bench serves all three levels. For the slice and update partitions the partition under test is mutated inside an otherwise unchanged top.

Running the bench
-----------------

Run ``bash tests/run_bench.sh`` from the top of the repository. It builds the bench with Verilator into ``build/bench/`` and runs the twelve runs below, printing one line for each and a count at the end. A run passes when its last line is ``BENCH PASS``. The sign-off tool runs the same list with ``signoff run signoff/expt_top.toml --only bench``.

Every run prints its progress as it goes. A watchdog fails a run that has not finished after 200 µs of simulated time.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Time
   * - ``test=workload +seed=1``
     - 360 entries in six classes under masks and random hash keys, steady keys at 3 in 5 cycles with commands and register traffic, the throughput figure
     - 0.3 s
   * - ``test=oneshot +seed=2``
     - A one-shot entry in every bucket of every bank of every slice (4,096 entries), each consumed and then looked up twice more, then one-shot entries in the table and the stash, a burst over 210 entries of one bank, consumes racing an insert or delete of the same key
     - 0.9 s
   * - ``test=priority +seed=3``
     - One key live in several classes and the stash, ``PRIORITY`` rewritten under traffic, one-shot entries in losing classes
     - 0.1 s
   * - ``test=ring +seed=4``
     - Register reset values, every mask and hash-key word written and read back with each bit both ways, eight back-to-back writes, unmapped and read-only addresses, ignored flit types
     - 0.1 s
   * - ``test=kicks +seed=5``
     - A class filled to 45 % with one-shot entries, a two-move chain in every class with the sweep running, chain layouts for the loop check, consumes racing chains, the slot orders of the bank pipeline model, an eight-move chain, a chain that needs a ninth move, looping chains, a full stash, completions held back
     - 0.3 s
   * - ``test=reset_core +seed=6``
     - Core resets under traffic, ring requests at the reset, the first accesses after it, a stray completion credit before the first ``cmd_credit``
     - 0.1 s
   * - ``test=reset_ring +seed=7``
     - Ring resets at each offset from a write flit, both resets together
     - 0.1 s
   * - ``test=overwrite +seed=8``
     - Updates in place under lookups of the same key, keys on the command's own edge and right after its completion
     - 0.1 s
   * - ``test=sweep +seed=9``
     - Expiry by epoch and across the epoch wrap, one-shot entries consumed during the sweep, inserts and deletes racing the first sweep step
     - 0.5 s
   * - ``test=random +seed=10`` to ``+seed=12``
     - 40,000 cycles of random keys, commands, register traffic, credit patterns, ring resets and core resets
     - 0.8 s each

Times are from ``tests/run_bench.sh`` on a shared machine. All twelve runs take about 5 s together.

What is checked
---------------

Every key sampled after reset must give exactly one result eleven edges later, with the key's tag and a class and binding that one allowed table state gives under one allowed ``PRIORITY`` value. Every completion must carry the status and location of the model, or of the one allowed alternative when a racing consume or expiry removed the entry first. A key that saw the command's new entry forbids that alternative afterwards.

Register reads must return a value that the register can hold between the read flit and its response. ``STASH_STATUS`` is checked slot by slot, and ``PARITY_COUNT`` must read 0 in every slice, because every word that the table treats as live was written with good parity. Credits, the four ``cmd_credit`` pulses after reset, the completion-credit rule and the ring ordering are checked on every edge.

Some checks are made by the directed tests themselves. The bench fails when one of its own set-ups does not produce the layout that a test needs (a chain of the intended length, or both orders of a race). This keeps a test from passing without exercising its case.

Races the bench accepts
~~~~~~~~~~~~~~~~~~~~~~~

A key may consume a one-shot entry that a command in progress has read or is moving only when the bench has shown with the model that consuming the entry before the command gives the same completion and leaves the same entries live. The chain races in ``test=kicks`` are built that way, so the bench can demand an exact completion whatever cycle the key lands in.

In ``test=sweep`` each attempt starts from a core reset, which puts the sweep index at 0. With zero hash keys every key is in bucket 0, so the offset between the ``SWEEP`` write and the command decides whether the sweep reaches the entry first. An insert that completes ``UPDATED`` or a delete that completes ``DELETED`` must leave ``EXPIRE_COUNT`` at 0. ``INSERTED`` or ``NOT_FOUND`` must leave it at 1.

Protocol model counterexamples
------------------------------

Each counterexample of *Minelauva-EXPT protocol models* (section Counterexamples) is a bench case. The top cannot drive bus slots, so a case is built from the commands and keys that produce the slot order, with keys placed next to every update slot.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Bench case
   * - A command racing a consume
     - ``test=oneshot``, 96 inserts and deletes of a live one-shot entry with a key of the same entry 1 to 24 cycles after the command
   * - A sweep racing a command
     - ``test=sweep``, 24 inserts and 24 deletes of an expiring entry at offsets of 0 to 23 cycles from the ``SWEEP`` write, each checked against ``EXPIRE_COUNT``
   * - MOVE too soon after its PEEK
     - ``test=kicks``, the three-key layout of the model (key 1 moves from way 0, bucket 0 to way 1, bucket 0), with a lookup of key 1 or key 3 behind every update slot in four phases
   * - Lookup right behind a WRITE
     - ``test=kicks``, an insert and three updates in place with a lookup of the key behind every update slot, and a one-shot key looked up on three consecutive cycles
   * - Arrays ahead of the flags
     - ``test=kicks``, the same three-key layout, where the ``WRITE`` of key 3 follows the ``MOVE`` out of its bucket with lookups of both keys around them
   * - Completion credits granted too early
     - ``test=reset_core``, a ``cpl_credit`` pulse right after ``rst_n`` rises and no completion credit until 40 cycles later, so a completion on that pulse fails the run

Results
-------

The mutant and coverage checks were run on each level with ``signoff run signoff/NAME.toml --only mutants,coverage -j 4``. The draw needs 26 of 30 mutants caught over all modules and 14 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all
     - Mutants, control
     - Lines
     - Branches
   * - ``expt_slice``
     - 26 of 30 (1 set aside)
     - 19 of 20
     - 99.1 %
     - 98.7 %
   * - ``expt_update``
     - 26 of 30 (8 proved equivalent)
     - 18 of 20 (3 proved equivalent)
     - 100 %
     - 99.5 %
   * - ``expt_top``
     - 29 of 30 (2 proved equivalent)
     - 19 of 20 (3 proved equivalent)
     - 99.8 %
     - 99.4 %

Two branches are not reached. ``PARITY_COUNT`` never saturates, because no port can corrupt a word. The command engine never waits for the op port with a ``MOVE`` ready, because that needs a sweep step to take the port in the very cycle in which the ``PEEK`` response arrives.

Surviving mutants
~~~~~~~~~~~~~~~~~

No test at the ports can catch the mutants below, for the reason given with each.

.. list-table::
   :header-rows: 1

   * - Level
     - Change
     - Reason
   * - slice
     - Clock of the gate for ``MASK`` word 1 of local class 1 inverted
     - The word is loaded at the falling edge in the middle of its ``REG_WRITE`` slot's stage-3 cycle instead of at E4. Nothing reads the mask in that half cycle, so a zero-delay simulation sees no difference.
   * - slice
     - ``parity_count[4]`` stuck at 0
     - The count stays 0 unless a live word has bad parity, which no input can cause.
   * - slice
     - ``one_shot_6`` of bank 0 reported for words that are not live
     - It changes only the one-shot bits of the ``PROBE`` and ``PEEK`` responses, which the command engine does not use.
   * - slice
     - SRAM enabled for slots that read no bank (control draw)
     - The extra read returns a word that no operation of that slot uses.
   * - slice, top
     - ``MOVE`` source selection for local class 0 (``target_4[1]`` stuck at 0, or ``hold_way[0] == 0`` stuck at 1)
     - Both differ from the design only for a ``MOVE`` into the way of its own held word. The engine always peeks the source in the other way just before the ``MOVE``.
   * - update
     - Clock of the gate for ``MASK`` copy word 1 of class 1 inverted
     - As for the slice. A command taken at the edge of the write may be masked with either value, which the interface allows.
   * - update
     - Reset value of the class of stash slot 3
     - Every use of the class is qualified by the slot's valid bit, which the reset clears.
   * - update
     - Sweep lock that checks one chain step at another step's index, or that holds every index from a ``PROBE`` response to the completion
     - A missed chain lock lets the sweep expire an entry that a chain then moves, and the ``MOVE`` carries its flag, so each removal still happens once and the result is one that the interface allows. An extra lock only slows the sweep, whose speed is not specified.
   * - update, top
     - Loop check of the chain ignores one step (control draw)
     - A loop that is not seen is walked until the ninth move and fails there, with the same completion as a loop that is seen.
   * - update
     - ``fail_count[11]`` stuck at 0 (control draw)
     - ``FAIL_COUNT`` would need 2,048 ``FULL`` completions, far beyond the runs' length.

Scan shift on the final netlists
--------------------------------

``make scan-shift`` flushes a pattern through every scan chain of the routed netlists after the ECO (``6_final.v``) in Icarus, with ``scan_en`` high and both clocks running together. The top is simulated with the partitions' netlists under it, so chains 0 to 9 run through the slices (slice *s* on chains 2\ *s* and 2\ *s* + 1) and the update partition (chains 8 and 9), while chains 10 and 11 stay in the top. Each chain must return the pattern after its listed length and with its listed polarity, and every listed flop must hold the bit that its place in the chain gives. The simulation has no delays, so hold on the scan paths is left to timing in the ``shift`` mode. You can point the top at copies of the partitions with ``SCAN_SLICE_NETLIST``, ``SCAN_UPDATE_NETLIST``, ``SCAN_SLICE_CHAINS`` and ``SCAN_UPDATE_CHAINS``. ``make scan-shift-top-bad`` must fail on a copy of the top with one flop of chain 10 bypassed. The top run takes about 6 minutes (*Scan shift through the chip top*, section Results).
