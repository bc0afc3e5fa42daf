Minelauva-EXPT interface
========================

Minelauva-EXPT holds the expectations of one packet pipeline. You send it a key on every cycle if you wish, and it returns a result a fixed number of cycles later, whatever else it is doing. Firmware installs and removes expectations over the command link and programs the table over the register ring. This page gives what you see at the ports and registers, and is complete enough to verify the block from.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 GHz. Every port but the ring and scan ports is sampled and driven on its rising edge.
   * - ``ring_clk``
     - in
     - Register ring clock, 250 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the pin.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asynchronous at the pin.

Each reset is synchronized in its own domain by two flip-flops and then acts synchronously, so its clock must run while it is low. ``ring_clk`` may stop while no ring request is outstanding, except during a core reset. In this page, edge *n* is a rising edge of the named clock, and a signal is "sampled at edge *n*" when its value just before edge *n* counts.

Lookups
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``key_valid``
     - in
     - A key is offered in this cycle.
   * - ``key_data[103:0]``
     - in
     - Source IPv4 address [103:72], destination address [71:40], source port [39:24], destination port [23:8], protocol [7:0].
   * - ``key_tag[15:0]``
     - in
     - Returned unchanged with the result.
   * - ``res_valid``
     - out
     - A result is presented in this cycle.
   * - ``res_hit``
     - out
     - An expectation matched.
   * - ``res_class[2:0]``
     - out
     - The class of the winning expectation. 0 on a miss.
   * - ``res_binding[15:0]``
     - out
     - The NAT binding of the winning expectation. 0 on a miss.
   * - ``res_tag[15:0]``
     - out
     - The key's tag.

There is no backpressure. A key sampled at edge *n* gives exactly one result, which is sampled at edge *n* + 11 (``res_valid`` is high in that cycle and in no other for this key). The latency never changes with load, commands or register traffic. With ``key_valid`` low, ``res_valid`` is low 11 edges later and the other ``res_`` outputs are 0.

Matching
~~~~~~~~

An expectation is an entry of one class *c* (0 to 7), with a masked key, a 16-bit binding, a one-shot flag and the epoch at which it was written. A key matches the entry when ``(key_data & MASK[c])`` equals the entry's masked key, and the entry is live: installed, not deleted, not expired and, for a one-shot entry, not consumed.

When several live entries match, the result is the entry whose class has the smallest rank in ``PRIORITY``. Two classes of equal rank are ordered by class number, the lower first. Within one class at most one live entry can match, since an insert of a key already present updates it in place.

A one-shot entry is consumed by every key that matches it, whether or not its class wins. A key sampled after the consuming key never matches it again, including the key in the very next cycle.

Command link
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cmd_valid``
     - in
     - A command is sent in this cycle. One credit is spent.
   * - ``cmd_data[135:0]``
     - in
     - The command (below).
   * - ``cmd_credit``
     - out
     - One pulse returns one command credit.
   * - ``cpl_valid``
     - out
     - A completion is sent in this cycle. One completion credit is spent.
   * - ``cpl_data[23:0]``
     - out
     - The completion (below).
   * - ``cpl_credit``
     - in
     - One pulse grants one completion credit.

The table has a command queue of four entries. After each core reset it pulses ``cmd_credit`` four times, on four consecutive cycles, and later once for each command that leaves the queue. The far end may send a command only while it holds a credit. The table sends a completion only while it holds a completion credit, and holds completions (and, once its queue is full, credits) back until it gets one. The far end may hold out at most 255 completion credits that the table has not spent.

Commands execute one at a time in the order received, and their completions come in the same order, one for each command.

.. list-table:: Command fields
   :header-rows: 1

   * - Bits
     - Field
   * - [135:132]
     - Opcode: 1 insert, 2 delete. Any other value completes with status ``BAD_OPCODE`` and changes nothing.
   * - [131:129]
     - Class
   * - [128]
     - One-shot (insert only)
   * - [127:120]
     - Sequence number, returned in the completion
   * - [119:104]
     - Binding (insert only)
   * - [103:0]
     - Key. Bits outside the class mask are ignored.

.. list-table:: Completion fields
   :header-rows: 1

   * - Bits
     - Field
   * - [23:16]
     - Sequence number
   * - [15:12]
     - Status (below)
   * - [11:0]
     - Location. In the table: class [11:9], way [8], bucket [7:0]. In the stash: class [11:9], slot [3:0], other bits 0. 0 for ``FULL``, ``NOT_FOUND`` and ``BAD_OPCODE``.

.. list-table:: Completion status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``INSERTED``
     - A new entry was written to the table.
   * - 1
     - ``UPDATED``
     - The key was live in the table. Its binding, one-shot flag and epoch were replaced in place.
   * - 2
     - ``STASHED``
     - A new entry was written to the stash.
   * - 3
     - ``FULL``
     - No bucket, displacement path or stash slot was free. Nothing changed.
   * - 4
     - ``DELETED``
     - The live entry was removed from the table.
   * - 5
     - ``NOT_FOUND``
     - A delete found no live entry. Nothing changed.
   * - 6
     - ``UPDATED_STASH``
     - As ``UPDATED``, for an entry in the stash.
   * - 7
     - ``DELETED_STASH``
     - As ``DELETED``, for an entry in the stash.
   * - 15
     - ``BAD_OPCODE``
     - Unknown opcode. Nothing changed.

Placement
~~~~~~~~~

Each class is a two-way cuckoo table of 256 buckets per way with one entry per bucket, and shares an eight-entry stash with the other classes. The bucket of masked key *k* in way *w* of class *c* is a Toeplitz hash under the 112-bit register ``HASH_KEY[c][w]`` (*K*):

``h(k)[j] = XOR over i = 0..103 of (k[i] AND K[i + j])``, for j = 0 to 7.

An insert of masked key *k* into class *c* is placed as follows. A bucket is free when it holds no live entry.

1. If *k* is live in class *c* (table or stash), it is updated in place.
2. Otherwise, if bucket ``h0(k)`` of way 0 is free, the entry goes there. Otherwise, if ``h1(k)`` of way 1 is free, it goes there.
3. Otherwise a displacement chain starts at way 0. The occupant x1 of ``(0, h0(k))`` would move to ``(1, h1(x1))``. If that bucket is free, the chain ends. Otherwise its occupant x2 would move to ``(0, h0(x2))``, and so on, alternating ways. The chain fails when it would need a ninth move, or when its next bucket is already on the chain. If it ends, the moves are made from the far end back, and the new entry is written to ``(0, h0(k))``.
4. If the chain from way 0 fails, the same is tried from way 1, starting with the occupant of ``(1, h1(k))``.
5. If both fail, the entry goes to the lowest free stash slot, or completes ``FULL`` when the stash is full.

Each step of a chain sees the table as it is at that step, so a key that consumes an entry during an insert can shorten or end its chain. Every live entry stays in one of its two buckets.

One-shot entries are moved like any other. An entry being moved is live in exactly one bucket at every cycle, so lookups never miss it and a one-shot entry is consumed at most once. An entry written by an insert carries the current epoch from ``SWEEP``.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ring_in_valid``
     - in
     - A flit arrives in this ``ring_clk`` cycle.
   * - ``ring_in_data[47:0]``
     - in
     - Type [47:46], register address [45:32], data [31:0].
   * - ``ring_out_valid``
     - out
     - A response flit leaves in this ``ring_clk`` cycle.
   * - ``ring_out_data[47:0]``
     - out
     - Type [47:46], the request's address [45:32], read data or 0 [31:0].

Request types are 0 (read) and 1 (write). Inbound flits of types 2 and 3 are ignored. Responses are type 2 (done: read data, or 0 after a write) or type 3 (error, data 0). The ring cannot be stalled: the table takes a flit on every ``ring_clk`` cycle. Firmware keeps at most eight requests outstanding; a request is outstanding from its flit until its response flit. Every request gets exactly one response, in the order of the requests.

A request to an address of 0x068 or above is answered with an error and has no effect. A write to a read-only register has no effect and is answered as done.

Registers
~~~~~~~~~

Registers are 32 bits wide. Masks and hash keys are read and written one 32-bit word at a time, word 0 holding bits [31:0].

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000 + 4c + i
     - ``MASK[c]`` word i
     - RW
     - all ones
     - Key mask of class c, bits [32i+31:32i]. Word 3 holds bits [103:96] in [7:0]; its other bits read 0. A write is refused while the class is in use (*Where requests meet*).
   * - 0x020 + 8c + 4w + i
     - ``HASH_KEY[c][w]`` word i
     - RW
     - 0
     - Hash key of way w of class c. Word 3 holds bits [111:96] in [15:0]; its other bits read 0. A write is refused while the class is in use (*Where requests meet*).
   * - 0x060
     - ``PRIORITY``
     - RW
     - 0x00FAC688
     - Rank of class c in bits [3c+2:3c]. Rank 0 wins. Reset gives class c rank c.
   * - 0x061
     - ``SWEEP``
     - RW
     - 0
     - Current epoch [4:0], age limit [12:8], sweep enable [16].
   * - 0x062
     - ``STASH_STATUS``
     - RO
     - 0
     - Live stash slots as a bit map [11:0], their count [19:16].
   * - 0x063
     - ``INSERT_COUNT``
     - RO
     - 0
     - Inserts completed with ``INSERTED``, ``UPDATED``, ``STASHED`` or ``UPDATED_STASH``, 16 bits, wrapping.
   * - 0x064
     - ``FAIL_COUNT``
     - RO
     - 0
     - Inserts completed ``FULL``, 16 bits, wrapping.
   * - 0x065
     - ``DELETE_COUNT``
     - RO
     - 0
     - Deletes completed ``DELETED`` or ``DELETED_STASH``, 16 bits, wrapping.
   * - 0x066
     - ``EXPIRE_COUNT``
     - RO
     - 0
     - Entries removed by the sweep, 16 bits, wrapping.
   * - 0x067
     - ``PARITY_COUNT``
     - RO
     - 0
     - Table words read with bad parity by keys, one count per word and key, one 8-bit saturating count for each slice in bits [8s+7:8s]. A key's count is added before its result is sampled. A read takes its value at one point between its flit and its response.

Unused bits read 0. Every register is reset by ``rst_n``.

Expiry sweep
~~~~~~~~~~~~

While sweep enable is set, the table walks buckets 0 to 255 of every class and way in a loop, and checks every stash slot with each step, using only bus slots that neither keys nor other work need. A live entry expires when ``(current epoch - its epoch) mod 32`` is greater than the age limit, and is then no longer live. An aged entry stays live until a sweep step reaches its bucket or stash slot. A full loop takes at least 256 steps; its speed is not specified.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable. Hold it low in functional operation.
   * - ``scan_in[11:0]``
     - in
     - Chain inputs.
   * - ``scan_out[11:0]``
     - out
     - Chain outputs.

Chains 0 to 7 run through the slices (two each, slice s on chains 2s and 2s + 1), chains 8 and 9 through the update partition, chain 10 through the top's ``clk`` registers and chain 11 through its ``ring_clk`` registers. Each chain shifts on the rising edge of its own clock.

Where requests meet
-------------------

The table is pipelined and several requests can be in flight on one entry, bucket or register. This section gives every outcome, or says where the order is free.

Lookup and consume of one bucket
   Keys act in the order sampled. A key that consumes a one-shot entry removes it for every later key, including the key one cycle later and keys already in flight.

One-shot entries in a losing class
   Every matching live one-shot entry is consumed, in the table and in the stash, including those of classes that lose on rank.

A command and lookups of the same key
   A key sampled at or before the edge that samples ``cmd_valid`` sees the table as before the command. A key sampled after the edge at which ``cpl_valid`` is sampled sees it as after. A key in between sees one or the other (the order is free), but never a mix: its binding, class and one-shot flag all come from one state. An entry moved by an insert stays visible throughout.

A command and a consume of the same entry
   When a key consumes a one-shot entry while an insert or delete of the same key is in progress, the command sees the entry either live or already consumed, and completes accordingly: an insert as an update in place or as a new entry, a delete as ``DELETED`` (or ``DELETED_STASH``) or ``NOT_FOUND``. Either way the table afterwards is what the completion says. The key's result and the completion need not fit one order: a key can consume the entry while the command still completes as on a live entry, and the counters count that completion.

Two commands
   Executed one at a time in order. A command never overtakes another.

The sweep and a consume, or the sweep and a command
   Each removal happens once. A sweep step never acts on a bucket that a command in progress has read and not yet written, and waits for it. The order between a sweep step and a consume of the same entry is free; the entry is gone either way and ``EXPIRE_COUNT`` may or may not count it.

A register write and keys that use it
   Each written word takes effect at one point between the edge that samples its flit and the edge at which its response flit is sampled. Keys sampled before the flit see the old value, keys after the response see the new one, and a key in between sees one or the other, consistently across all the table's partitions. ``PRIORITY`` in particular ranks each key under exactly one setting.

A mask or hash-key write and the class's entries
   A write to a word of ``MASK[c]`` or ``HASH_KEY[c][w]`` is refused while class *c* is in use: while it holds an entry (installed and not deleted, expired or consumed, in the table or the stash) or while a command whose class field is *c*, of any opcode, is in progress (taken from the command queue and not yet completed). A command whose completion is the next to be sent and waits only for a completion credit may count either way. A refused write is answered with an error and has no effect. The class is judged at one point between the write's flit and its response. A table word whose parity has gone bad counts as free, but it holds its class until an insert writes over it or a core reset clears it. So every entry of a class is placed under the class's current mask and hash keys, and a change of either starts from an empty class.

A ring access during a core reset
   A request whose flit is sampled while the core is in reset, or within four ``ring_clk`` edges after ``rst_n`` is released, is answered with an error and has no effect. Every request outstanding when ``rst_n`` falls is answered with an error, unless its done response is sampled within four ``ring_clk`` edges after the fall, and may or may not have taken effect (the core reset clears every register anyway).

A ring reset with requests outstanding
   Requests outstanding when ``ring_rst_n`` falls get no response. A write among them may or may not take effect. No response to such a request appears after the ring reset ends.

Command-link credits across a core reset
   The far end of the link is reset by the same reset as ``rst_n`` and clears its own credit counts. It must be out of reset no later than the table. After reset it waits for the table's first ``cmd_credit`` pulse before it grants completion credits. The table ignores ``cpl_credit`` pulses sampled before that pulse. A command or completion in flight when ``rst_n`` falls is lost.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_n`` alone
     - 16 ``clk`` cycles, with ``ring_clk`` running
     - The table (every entry becomes free, the stash is emptied), registers, counters, the command queue and credits, lookups in flight (no result is given for a key sampled during reset), both ring FIFOs.
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles, with ``clk`` running
     - The ring node, both ring FIFOs and the register access in progress. The table and its registers keep their contents.

A reset acts through its synchronizer, so the table can still drive results, credits, completions or a ring response at the first three edges of its clock after the reset falls at the pin. Ignore them, as the far end is itself in reset then. From the fourth edge on, and until the reset ends, the outputs of that domain are idle. The other ``res_`` outputs of a key dropped by a reset are 0 like those of any cycle without a result.

The SRAM contents are not cleared by a reset. The core reset marks every table word free instead.

After ``rst_n`` rises, the table accepts a key sampled at the second ``clk`` edge after the first edge that samples ``rst_n`` high, and sends its four ``cmd_credit`` pulses from then on. After ``ring_rst_n`` rises, the ring node takes a flit sampled at the second ``ring_clk`` edge after the first edge that samples it high. Keys and flits sampled earlier are ignored.
