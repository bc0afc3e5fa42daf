Partitions on the RTL with the class-use check
==============================================

Both partitions were rebuilt from synthesis of the RTL that refuses ``MASK`` and ``HASH_KEY`` writes while their class is in use (frozen at commit 8bae3b7), in one build folder that started empty (the machine had been replaced), by ``make final-expt_slice`` and ``make final-expt_update`` at six threads each, side by side. The top, B0, the hand-offs and the project's checks have not been run on this RTL yet.

Synthesis
---------

The slice gains the two ``class_used`` flops and the AND trees over its 1,024 consumed flags. The update partition gains its ``class_used`` flops, and its command engine now keeps the key unmasked and masks the stash's copy with the class's current mask, which removes the multiplexer that masked the key at the take.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Release 1.0
   * - Slice
     - 28,909
     - 28,716
   * - Update partition, first try (key copy in a register, refreshed every cycle)
     - 19,517
     - 18,969
   * - Update partition (commit 8bae3b7)
     - 17,960
     - 18,969

Update partition
----------------

The first try overflowed global routing by 3 at the south-east corner (x 43.9 to 44.5 um, y 1.7 to 5.7 um), where 120 command-link pins sat below 8 um beside the spine's bus pins. Spreading the east pins evenly from 10 to 90 um made it worse: 90 overflows at x 34 to 39 um, y 0 to 6 um, mostly ``cmd_data`` nets running down to the queue. Both changes were undone in favour of the smaller engine (commit 8bae3b7), whose global route had no overflow at 42.9% usage (54.9% on the first try).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - Global route, repaired
     - +10.0 ps
     - +17.5 ps
     - +6.0 ps
   * - After the ECO
     - +9.8 ps
     - +16.2 ps
     - +5.0 ps

Detailed routing ended with no marker after its seventh iteration (9,355, 1,532, 1,264, 48, 5, 5, 0). The ECO stopped once with STA-0511 when its setup pass met an output port (``op_data[137]``) among the endpoints under its margin, since it looked every endpoint up as a pin (fixed in commit 85699fe). The own window held: -26.1 to +19.1 ps at SS and -13.4 to +11.3 ps at FF around the means of 306.7 and 175.7 ps. SLVT cells are 10.4% (2,296 of 22,134, ``make measure-slvt``).

The sign-off run on that layout passed every check it reached but ``electrical``: 16 pins over the slew limit at FF, worst 328.2 ps at ``_27062_/A1``. They are the loads of one net, a ``BUFx10`` driving 97 loads over 20 um, which the slew stage had already swapped to SLVT. IR drop was 0.23% on VDD. The run was stopped before its DRC, gate-level, mutant and record checks, since the ECO was changed (below).

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 597 s
           fail slew/func/FF: 16 pins over; worst _27062_/A1 0.3282 ns (at most 0.32), _27061_/A 0.3281 ns (at most 0.32)
   PASS  slack        30 of 30 items passed, 597 s
   PASS  clocks       10 of 10 items passed, 866 s
   PASS  ir           2 of 2 items passed, 962 s

Slice, first pass
-----------------

Global routing had no overflow, and the repaired global route had +13.8 ps of setup at SS and +1.9 ps of hold at FF. Detailed routing ended with no marker after its eighth iteration (17,001, 4,212, 3,355, 216, 34, 4, 4, 0), within the target of none by the tenth. After the ECO, setup was +12.8 ps at SS and hold +10.4 ps at SS and +5.1 ps at FF. The own window held (-22.1 to +25.5 ps at SS, -26.1 to +22.5 ps at FF). SLVT cells were 16.6% (5,301 of 31,996).

Sign-off failed four checks of 29:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 495 s
           fail slew/func/SS: 1 pins over; worst place3804/A 0.3224 ns (at most 0.32)
   FAIL  clocks       8 of 10 items passed, 828 s
           fail slew/func/TT: 62.339 ps (at most 60), u_regs.g_hash_key[3].g_word[2].value[11]$_DFF_P_/CLK; 2 of 3648 pins over
   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 17388 (at most 17350)
   FAIL  record       14 of 15 items passed, 0 s
           fail wire_length_um: 3.3232e+05, recorded as 2.74e+05 (within 5.48e+03)
   PASS  ir           2 of 2 items passed, 1275 s

IR drop was 0.147% on VDD and 0.142% on VSS, at SRAM 1, against 0.407% and 0.470% before the clock tree stage moved clock drivers onto the rail via stacks.

- The die was 173.88 um wide, because the slice's width followed its cell area. It now takes the frozen width of 173.45 um, as the update partition does.
- ``place3804/A``: a ``BUFx6f`` driving 25 loads over 115 um, SLVT already. The ECO now splits such nets (below).
- The clock pins of ``u_regs.g_hash_key[3].g_word[2]``: their leaf buffer sat at x 65.2 um with its nine registers between x 57.9 and 107.0 um. The clock tree stage had estimated 38.7 ps at SS for the worst clock pin, and the routed database gave 68.4 ps.
- The wire length is a figure recorded by the last ``--record`` run, for the earlier layout.

ECO slew pass
-------------

Both slew misses were nets whose drivers the slew stage had already swapped to SLVT. The partitions' ECO now lists the nets within 5% of the limit on its extracted parasitics and gives each a ``BUFx6f`` at the centre of the half of its loads farthest from the driver. On the update partition it split ``net1716`` (49 of its 97 loads).

Not done
--------

- The slice's second pass, with the frozen width, and both partitions' sign-off runs on their final layouts: see the status below.
- The top, B0, both hand-offs (with the resolved SDC) and the project's checks on this RTL.

Status
------

Neither partition reached a sign-off run on its final layout. The update partition's ECO with the slew pass was in its incremental detailed route (426, 381 and 380 markers in its first iterations) and the slice's second pass, with the frozen width and no global-route overflow (repaired global route +13.1 ps setup at SS, +11.7 ps hold at SS, +5.4 ps at FF), was in detailed routing (18,354 and 5,798 markers in its first iterations) when the session ended. That build and the layout pictures in it were lost with the machine, so this record has no picture. The next build starts from synthesis of the same RTL.
