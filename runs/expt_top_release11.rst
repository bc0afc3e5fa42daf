Top of release 1.1 in the release build
=======================================

This record follows the top through the release 1.1 build: one ``build/`` folder that started empty, every stage run by ``make`` from the committed files at six threads (``FLOW_THREADS`` as the Makefile sets it). The top was built from its floorplan on the partitions' views of commit 4336810: the update partition as signed off, and the slice after its ECO with the own-window pass (run record *Slice interface strip and own window*, section ECO on the fourth clock tree), whose sign-off run fails on its IR drop only (and on the recorded figures, which have moved from release 1.0). The command was ``make final-expt_top``, started at 22:22 UTC on 2026-12-27; figures are from the stage logs in ``build/expt_top/logs``.

Clock tree
----------

The clock tree stage (``top_cts.tcl``) hung the five partition ``clk`` pins on their own branch. The top's own tree was delayed by 12 ``BUFx12`` (284.7 ps at SS), and the delay buffers at the pins were chosen for SS and FF together. Its registers then spanned 679.3 to 706.8 ps at SS (27.5 ps), inside the own window without a window pad, and 7 registers moved to a nearer leaf. Each partition's registers against the top's mean, at the end of the stage and on the extracted global route:

.. code-block:: text

   clock tree stage (placement estimates), from the top's mean at SS / FF:
   u_update  +5.3 / -0.1 ps   (14 buffers)
   u_slice0  +0.9 / -0.7 ps   (11 buffers)
   u_slice1 +11.1 / +10.3 ps  (10 buffers, none added)
   u_slice2  +3.9 / -1.0 ps   (11 buffers)
   u_slice3 +11.2 / +10.3 ps  (10 buffers, none added)

   global route stage (after its repair):
   Top clk registers: 1163, arrival at SS 663.7 to 713.7 ps, mean 688.0 ps
   Top clk registers: 1163, arrival at FF 405.3 to 423.7 ps, mean 414.3 ps
   u_update  clk pin SS 434.9 ps, flops 701.2 ps (+13.2); FF 262.4 ps, flops 423.4 ps (+9.2)
   u_slice0  clk pin SS 385.6 ps, flops 693.9 ps (+5.9); FF 228.4 ps, flops 420.3 ps (+6.0)
   u_slice1  clk pin SS 390.2 ps, flops 698.5 ps (+10.5); FF 234.3 ps, flops 426.2 ps (+11.9)
   u_slice2  clk pin SS 389.0 ps, flops 697.3 ps (+9.3); FF 228.5 ps, flops 420.4 ps (+6.2)
   u_slice3  clk pin SS 390.3 ps, flops 698.6 ps (+10.6); FF 234.3 ps, flops 426.2 ps (+11.9)

Slices 1 and 3, 242 um from the branch root, need no delay buffer and still end about 11 ps after the top's mean at both corners: the top's delay in front of its own root is set so that its mean lies 5 ps after every partition's, and the top's own leaves came out earlier once padded. That is inside the 15 ps balance share, with less in hand than the partitions nearer the root. The global route stage repaired hold from -6.8 ps at FF to +10.1 ps, and setup stood at +53.2 ps at SS.

Detailed route
--------------

The first route (commit 4336810, without the retry) ran 64 iterations in 26 minutes and stopped the stage with 2 markers, both M5 spacing beside slice 2's pins on its north side (``net5434`` at x 215.66 um and ``slice_response[94]`` at x 192.86 um, y 101.10 um): each net ran on the first M6 track outside the slice (y 101.200 um) and dropped a via there to M5, whose landing lay 0.069 um from the abstract's M5 obstruction, which reaches the outline. The count had been 4 by the 12th iteration and 2 from about the 40th. The route stage now routes the nets named in its markers again, twice at most. Tried on the stopped database in a scratch session, that cleared ``net5434`` and put ``slice_response[94]``'s via back in the same place, and a second retry still had that marker in its iterations when it was stopped. With an M6 obstruction 0.1 um wide round every partition during the detailed route as well, the same retry ended with no marker.

The route with that band round every partition (commit d350398) went down to one marker, on slice 2's west side: ``net3392`` ended its M6 wire 0.033 um from the band itself, reaching a pin there, and the retries did not move it. The band is therefore only along the partitions' north and south sides, where the M6 tracks run along the side.

The route with the band along the north and south sides only (commit 5726590) ended with no marker after its 27th iteration, in 29 minutes and 20 seconds (markers after each iteration: 5260, 784, 723, 152, 53, 44, 40, 40, 13, 13, 13, 6, 6, 6, 6, 5, 10, 12, 12, 8, 8, 1, 1, 1, 1, 1, 0), so the retry did not run.

Final stage and ECO
-------------------

The final stage read setup +4.7 ps at SS, hold +5.2 ps at SS and -11.8 ps at FF (TNS -526.2 ps). The ECO's clock pass found the routed partitions' registers from -10.8 ps (the update partition) to +18.6 ps (slice 1) around the top's mean at SS, and +13.4 ps at FF, so the routed branch moved slices 1 and 3 over the 15 ps balance share; it sized and changed the Vt of the delay buffers at their pins:

.. code-block:: text

   Partition clock trim: top registers' mean at SS 706.9 ps, at FF 431.3 ps
   u_update: registers at SS -10.8 ps and FF -10.2 ps from the top's mean, now SS -2.9 ps and FF -7.8 ps
   u_slice0: registers at SS -5.2 ps and FF -5.4 ps from the top's mean, kept
   u_slice1: registers at SS +18.6 ps and FF +13.0 ps from the top's mean, now SS +1.5 ps and FF +2.7 ps
   u_slice2: registers at SS -5.7 ps and FF -7.1 ps from the top's mean, now SS +2.2 ps and FF -4.7 ps
   u_slice3: registers at SS +17.7 ps and FF +13.4 ps from the top's mean, now SS +0.6 ps and FF +3.1 ps

It also set 11 port repeaters and 22 slew repeaters (``ring_in_data[7]`` read 515.4 ps of slew at SS before).

That ECO then set 358 hold buffers (the clock pass had left hold at -4.7 ps at FF, TNS -63.2 ps, and paths that a partition launches are buffered to 20 ps), and stopped on signal 11 as its second route began: the router's pin access update for the changed cells (``FlexPA::updateDirtyInsts`` from ``global_route -end_incremental``) crashed after the first route's M7 and M6 obstructions had been taken out of the database again. Release 1.0's ECO, whose routes had the M7 obstructions alone, ran both routes (225 hold buffers, 540 nets rerouted). The M6 band is therefore only set by the route stage since commit d5f4fc1, and the ECO's routes have the M7 obstructions alone, as in release 1.0. The route stage ran again with that commit and ended as before (no marker after its 27th iteration), and the ECO, again with 358 hold buffers and 780 nets to reroute, stopped on signal 11 at the same place. The band was therefore not the cause. The crash lies in the router's pin access update for the changed cells at its second route in one session, after the first route's obstructions had been destroyed. In a scratch copy of the build, the ECO was run once more with the M7 obstructions kept from the first route until the database is saved (a change to ``eco.tcl`` that was not committed); it stopped on signal 11 at the same place, so the destroyed obstructions are not the cause either. ``BUFx2_ASAP7_75t_R``, the hold buffer, already had 1,929 instances in the routed top, so a master new to the router is unlikely. A second scratch trial saved the database just before that route (the 780 nets' wires cleared) and routed them in a session of its own: its incremental global route ran, but the detailed router stopped on its connectivity check (``checkConnectivity break, net cmd_data[100]``, after 4,201 lines naming instance terminals) and then on signal 11. So the split needs the nets' global routes carried over, or the cleared set widened to every net that the ECO's edits touched, before it can serve. The top of release 1.1 therefore has no ECO, clock Vt stage, GDS or views yet.

The ECO's crash found
---------------------

Between its two routes the ECO changes the master of 95 cells (Vt), sets 73 slew buffers and 358 hold buffers, and takes out the slew repeaters that made their net worse. Release 1.0's ECO took out none (``Took out 0 slew repeaters`` in its log); this one took out 3 (``slew_repeater11``, ``slew_repeater16`` and ``slew_repeater17``, whose inputs read 782.7, 663.6 and 724.5 ps at SS on the extracted clock pass against 315.8, 441.5 and 587.8 ps on their nets before). Two scratch copies of the build ran the ECO from the same final stage at six threads (session of 2026-12-28):

- With the take-out skipped and nothing else changed, the second route got past the router's pin access (2,990 pins, 359 unique instance patterns) and into its detailed route, where the crash had been. The router keeps its pin access data alive from one route to the next in a run and updates it from the database's callbacks; a routed cell destroyed between two routes is what its update does not survive.
- With the take-out judged on the clock pass's global route instead, before that pass's detailed route (commit 1fa5568), the same three repeaters came out (1949.4, 829.7 and 806.6 ps at SS on the global route's parasitics), and the ECO ran to its end: its second route (359 hold buffers, 780 nets) ended with no marker after its 32nd iteration, and it read setup +17.5 ps at SS and hold +31.7 ps at SS and +11.4 ps at FF on its own extraction. That scratch database is not used further: the partitions are routed again for the IR fix (the slice's record), so the top is rebuilt from its floorplan on their new views.
