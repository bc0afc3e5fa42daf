Slice interface strip and own window
====================================

Release 1.0's slice spent most of its detailed route in one spot. With six threads the route took 3 h 25 min and 17 iterations, and from the fifth iteration on every marker lay in the rows under the middle SRAM pair, between x 70 and 110 um and below y 20 um (route_drc.rpt-5.rpt: 292 markers, all in that box). The late iterations ran 25 minutes each with one thread busy. The same build placed the slice's registers from 34 ps before to 26 ps after their mean at SS, so the bus-input leaves, which the clock tree stage aims early, sat outside the specification's 30 ps own window.

Cause
-----

The fakeram macros block M1 to M4 over their whole outline. SRAMs 1 and 2 stand side by side from x 70.0 to 103.4 um and from y 15.6 um to the top edge, so below them a strip 15.6 um high is the only way on the lower layers between the two halves of the slice. The placer filled it to about half with the key hash's XOR trees (``XNOR2x2``, ``XOR2x2`` and ``OR3x1`` took 72% of the cell area between x 80 and 110 um and y 0 and 12 um), whose inputs come from bus pins on both sides, and with the gated configuration words' clock cells. The pins themselves gathered where their logic was: 44 in the 10 um left of the strip and 45 in one 10 um stretch to its right, with none in the 30 um under it.

First attempt: an empty strip
-----------------------------

The first attempt (commit 3f2d04f) kept every cell out of the strip, x 68.0 to 105.4 um below y 15.6 um, by a placement blockage held while cells were placed or legalized, and spread the pins 0.7 um apart along the edge. The detailed route then needed 13 iterations and 1 h 23 min at six threads (the update partition routed beside it at six threads, and the top's clock feed trials at four). From the fourth iteration on, each took one to five minutes:

.. code-block:: text

   Iteration  Kind            Markers   Elapsed       CPU
           0  optimization      19583  00:20:19  01:30:04
           1  optimization       6252  00:23:22  02:00:36
           2  optimization       5282  00:15:15  01:25:52
           3  optimization        859  00:06:55  00:39:17
           4  optimization        351  00:02:43  00:12:01
           5  optimization        187  00:01:30  00:04:40
           6  optimization        137  00:01:18  00:02:26
           7  optimization         69  00:01:16  00:01:37
           8  guides tiles         24  00:05:06  00:05:07
           9  guides tiles         10  00:01:09  00:01:10
          10  guides tiles          4  00:00:33  00:00:33
          11  guides tiles          4  00:00:22  00:00:22
          12  stubborn tiles        0  00:03:10  00:15:07

The ten markers left after the tenth iteration lay at x 106 to 109 um and y 11 to 15 um, where the placer had piled the hash logic against the blockage's east edge (87% of a 2.5 um bin) beside SRAM 2's pin column. The layout could not be kept for another reason. The gated configuration words, whose registers had sat together by the strip, were split to both sides of it, and their clock trees ran across it: the clock tree stage read 137 ps of clock pin slew at SS (45 ps in release 1.0), and the routed slice missed setup by 55.5 ps, on a path launched from such a word 71 ps late. The update partition's layout was not affected.

Second attempt: the hash cells a site apart
-------------------------------------------

The second attempt (commit 30735e0) took the blockage and the pin spacing out again and treats the cause in the placement of the hash itself. Every ``XNOR2x2``, ``XOR2x2``, ``OR3x1``, ``XNOR2x1`` and ``XOR2x1`` keeps a free site on each side in every session that places or legalizes cells, and the slice places at a density of 0.55 instead of 0.60. A trial global placement with these settings put 26 um2 of such cells in the box x 80 to 110 um, y 0 to 12 um, against 150 um2 in release 1.0, and filled the strip under the SRAM pair to 30 to 59% in 5 um bins after the clock tree. The gated configuration words stayed together, with 54.4 ps of clock pin slew at SS, and the clock tree stage placed every register and SRAM from 18.3 ps before to 15.0 ps after their mean at SS. After repair at global route, setup read +50.4 ps at SS and hold +10.3 ps at SS and +6.0 ps at FF.

Its detailed route ran at six threads beside the update partition's (the same figures as before, since that layout did not change). It converged more slowly than the first attempt's and left 130 markers after the tenth iteration, mostly at the lower ends of the two SRAM pin columns (244 of the 361 markers after the sixth iteration lay between x 100 and 120 um below y 20 um, 86 between x 60 and 80 um at y 10 to 20 um). The rows along the pins there were filled to 70 to 89% in 2.5 um bins by the input buffers, input registers and hold buffers, which the padding does not reach. The run was stopped after the thirteenth iteration, with 8 markers left, for the third attempt.

.. code-block:: text

   Iteration  Kind            Markers   Elapsed       CPU
           0  optimization      19099  00:12:42  01:09:14
           1  optimization       6069  00:14:57  01:25:29
           2  optimization       5165  00:12:27  01:12:19
           3  optimization        921  00:10:30  00:46:33
           4  optimization        429  00:06:11  00:19:28
           5  optimization        361  00:05:42  00:11:34
           6  optimization        299  00:05:12  00:10:18
           7  optimization        217  00:04:24  00:09:12
           8  optimization        152  00:04:52  00:07:14
           9  optimization        130  00:05:13  00:07:13
          10  optimization         46  00:03:03  00:04:30
          11  guides tiles         11  00:02:51  00:02:58
          12  guides tiles          8  00:01:31  00:01:40

A variant that also padded every cell placed in the box x 55 to 125 um, y 0 to 20 um was tried to the clock tree stage only. Its placement and clock tree figures came out within a few tenths of the second attempt's (the rows were not full at placement, so the padding moved little), and it was not routed.

Third attempt
-------------

The third attempt (commit 91b7610) brings back the first attempt's blockage and pin spacing, keeps the second attempt's padding and density against the pile at the blockage's edge, and treats the gated words' clock at its cause. The tree builder had left leaves of those words 45 to 98 um from the registers that they drive. The clock tree stage now moves a leaf buffer that stands more than 20 um from its registers' centre to that centre before the balance, and legalization takes it to the nearest free site. Run on the first attempt's clock tree database, this took the worst register clock slew at SS from 137.3 ps (161 pins over 60 ps) to 50.8 ps (none over 60 ps).

The third attempt ran in the release build from its floorplan, at six threads, with the update partition's unchanged stages running beside it. Its detailed route ended with no marker after its eighth iteration, in 45 min 52 s:

.. code-block:: text

   Iteration  Kind            Markers   Elapsed       CPU
           0  optimization      17117  00:10:04  00:58:48
           1  optimization       4466  00:13:00  01:16:03
           2  optimization       3673  00:10:38  01:01:46
           3  optimization        396  00:05:56  00:34:11
           4  optimization         99  00:01:36  00:07:28
           5  guides tiles          1  00:03:29  00:03:52
           6  guides tiles          1  00:00:09  00:00:09
           7  stubborn tiles        0  00:00:56  00:05:11

The clock tree stage moved 16 leaf buffers to their registers and read a worst register clock slew of 62.1 ps at SS (estimates). After repair at global route, setup read +7.4 ps at SS and hold +6.0 ps at SS and +1.4 ps at FF. The routed and extracted slice, before its ECO, reads setup -8.6 ps at SS on one path, hold -7.1 ps at SS and -5.2 ps at FF, and 2 pins over the slew limit. Its registers span 302.7 to 372.6 ps at SS around a mean of 331.3 ps, so the late side, +41.3 ps, is outside the 30 ps own window; the clock tree stage had read -20.0 to +26.8 ps on estimates. The late registers have not been traced. The routed ECO trimmed no clock pad (none of the late leaves had one), added 2 hold buffers and rerouted 4 nets, and ended at setup +19.3 ps at SS, hold -6.9 ps at SS and -0.2 ps at FF, so this slice does not yet meet hold. Its views, on the layout after the ECO, place the registers and SRAMs from -28.7 to +41.1 ps around their mean at SS and from -23.2 to +35.4 ps at FF. A sign-off run of this slice (``make signoff-run-expt_slice`` in the release build) failed three checks:

.. code-block:: text

   FAIL  slack        32 of 36 items passed
           fail hold/func/SS: -0.006904 ns (at least 0), payload_3[98]$_DFF_P_/QN to u_regs.g_hash_key[3].g_word[3].value[8]$_DFF_P_/SI; 3 of 7868 endpoints miss
           fail hold/func/FF: -0.000362 ns (at least 0), bus_in[123] to payload_3[123]$_DFF_P_/D; 1 of 7868 endpoints miss
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 95.683 ps (at most 60), u_regs.g_hash_key[3].g_word[3].value[9]$_DFF_P_/CLK; 8 of 3646 pins over
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 0.41529 % (at most 0.4), 2.91 mV at clkbuf_5_20__f_clk_regs (67.392, 74.52)
           fail drop/VSS: 0.49129 % (at most 0.4), 3.44 mV at clkbuf_5_20__f_clk_regs (67.392, 74.25)

The hold and slew misses sit on the gated hash-key words' far registers, whose clock also made them late. The drop is set, as in release 1.0, by a level 5 clock buffer at the east end of the rows beside SRAM 1, where the rows stop at its halo, one of the four clock cells that the ECO's rail relief left in place.

A fourth clock tree (commit a633a55) then moved every register more than 20 um from its leaf to the nearest leaf below the same clock gate, before the balance: 17 registers in the slice and 2 in the update partition, with the worst register clock slew at SS 51.7 ps on estimates. It was rerun from the clock tree stage in the release build. After repair at global route it read setup -15.3 ps at SS, against +7.4 ps before. Its detailed route ended with no marker after its sixth iteration, in 41 min 24 s:

.. code-block:: text

   Iteration  Kind            Markers   Elapsed       CPU
           0  optimization      16597  00:10:13  00:58:54
           1  optimization       4313  00:13:03  01:16:03
           2  optimization       3449  00:10:20  00:59:47
           3  optimization        327  00:05:48  00:33:31
           4  optimization          3  00:01:50  00:08:55
           5  guides tiles          0  00:00:07  00:00:10

Routed, it read setup -31.2 ps at SS on ``bus_in[14]`` into ``payload_3[14]``, whose register is clocked 36 ps before the mean (the clock tree stage aims the bus-input leaves 20 ps early for their hold, and routing moved them further), behind nine hold buffers. After the ECO the slice reads setup +5.9 ps at SS, hold -6.0 ps at SS and +3.6 ps at FF, with no worst-slew pin. Its views place the registers and SRAMs from -29.3 to +31.1 ps around their mean at SS and from -22.3 to +33.9 ps at FF, so the own window is still missed late, by 1.1 and 3.9 ps. The early side now sits on the bus-input leaves' lead, which the window cannot hold with routing's drift of 10 to 16 ps; taking that lead out of the clock tree stage, and the SS hold that the ECO does not repair, are the next steps.

Its sign-off run (``make signoff-run-expt_slice`` in the release build) passed 26 checks, the clock slew among them, and failed three:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
           fail hold/func/SS: -0.005955 ns (at least 0), u_regs.rank[0]$_SDFFE_PP0P_/QN to u_regs.g_hash_key[2].g_word[0].value[6]$_DFF_P_/SI; 4 of 7868 endpoints miss
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 0.40371 % (at most 0.4), 2.83 mV at clkbuf_5_22__f_clk_regs (67.392, 63.72)
           fail drop/VSS: 0.46614 % (at most 0.4), 3.26 mV at clkbuf_5_20__f_clk_regs (67.392, 74.25)
   FAIL  record       12 of 15 items passed
           fail cell_area_um2: 4333.9, recorded as 4248.7 (within 85)
           fail power_mw: 50.159, recorded as 49.077 (within 0.982)
           fail wire_length_um: 3.2151e+05, recorded as 2.74e+05 (within 5.48e+03)

The drop is set by level 5 clock buffers at the east end of the rows beside SRAM 1, as in release 1.0; the new placement puts more of them there. The record check fails because the layout's figures moved from release 1.0 (17% more wire with the pins spread), which ``signoff run --record`` takes up once the slice is final.

.. image:: expt_slice_strip.png
   :alt: Routed slice of the third attempt after its ECO

ECO on the fourth clock tree
----------------------------

The fourth clock tree's slice was taken through the routed ECO again, with the stage changed three ways (commits eba5602 to 4336810): every hold step judges SS and FF together, a new pass holds every leaf inside the own window at SS and FF by the Vt of its leaf driver and of the delay buffers that feed only it (``window_vt_pass``, 3 ps in hand), and, in the first run only, the 32 ``BUFx8`` and ``BUFx12`` clock drivers within 2.5 um of an SRAM's side were set 4 um away from it against the IR drop. The runs were ``make -j2 final-expt_slice final-expt_update`` in the release build.

The first run's clock pass had 48 nets to route. Its first route attempt stopped in its third iteration on a pin without access point (DRT-1231, ``u_regs.g_hash_key[3].g_word[1].value[13]$_DFF_P_/SE``) with 329 markers; the retry, which routes most of the block again, went from 16,757 markers after its first iteration to 322 by its eighth and stayed at 322 through its 64th (about 35 minutes), and the third attempt was stopped. The 322 markers (210 metal spacing, 53 cut spacing, 40 shorts, 19 end-of-line) all lie on the moved drivers' clock nets and their neighbours, 238 of them below y 30 um, by the strip. The move was taken out. The update partition's run stopped on signal 11 in the new hold step, which compared timing paths of two searches after the second had freed the first; the step now reads each path at once.

The second run moved nothing and rerouted no net. Its window pass swapped 86 clock cells in three rounds (75 leaf drivers and pads to SLVT on the late side, one leaf driver to RVT on the early side):

.. code-block:: text

   Window round 1: means SS 331.8 ps, FF 201.4 ps; 64 leaves beyond 27.0 ps, 75 swaps
   Window round 2: means SS 330.7 ps, FF 201.0 ps; 15 leaves beyond 27.0 ps, 10 swaps
   Window round 3: means SS 330.5 ps, FF 201.0 ps; 6 leaves beyond 27.0 ps, 1 swaps
   Own window at SS: -24.9 to +24.8 ps around the mean of 330.5 ps
   Own window at FF: -21.0 to +28.3 ps around the mean of 201.0 ps

The Vt steps that followed (35 cells slower for hold, 32 faster for setup, no hold buffer) left setup +6.9 ps at SS and hold +5.3 ps at SS and +2.6 ps at FF (``eco_summary.txt``). The views give the registers and SRAMs at SS 283.3 / 308.3 / 333.1 ps (earliest, mean, latest: -25.0 / +24.8 ps), at TT 212.0 / 234.3 / 260.0 ps (-22.3 / +25.7 ps) and at FF 170.9 / 191.9 / 220.2 ps (-21.0 / +28.3 ps): the own window holds at every corner, by 1.7 ps on the late side at FF. The update partition's pass swapped one leaf driver (its registers then -25.1 / +23.7 ps at SS and -13.9 / +25.1 ps at FF), and its sign-off run passed again (SIGNOFF PASS, 28 checks, setup +26.0 ps, hold +4.6 ps).

The slice's sign-off run (``make signoff-run-expt_slice``) passed 27 checks, ``slack`` among them, and failed two:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 878 s
           fail drop/VDD: 0.40657 % (at most 0.4), 2.85 mV at clkbuf_5_22__f_clk_regs (67.392, 63.72)
           fail drop/VSS: 0.46986 % (at most 0.4), 3.29 mV at clkbuf_5_20__f_clk_regs (67.392, 74.25)
   FAIL  record       12 of 15 items passed, 0 s
           fail cell_area_um2: 4333.9, recorded as 4248.7 (within 85)
           fail power_mw: 50.449, recorded as 49.077 (within 0.982)
           fail wire_length_um: 3.2151e+05, recorded as 2.74e+05 (within 5.48e+03)
   SIGNOFF FAIL expt_slice (not signed off): 27 passed; failed: ir, record

A scratch copy of this build then tried a narrower move, uncommitted: only the 11 ``BUFx12`` clock drivers of nine or more sinks within 2.5 um of an SRAM's side (16 nets). It ran into the same pin without access point (``u_regs.g_hash_key[3].g_word[1].value[13]$_DFF_P_/SE``) in its first route attempt, with 237 markers after the second iteration; the retry went from 16,851 markers to 233 by its seventh iteration and stayed there through its 64th, and it was stopped. Its last report (``eco_clock_route_drc.rpt-60.rpt``) puts the 233 markers (179 metal spacing, 51 cut spacing, 3 shorts) on clock nets that were moved and on others that were not (``clknet_3_7_0_clk_regs``, ``clknet_3_6_0_clk_regs``, gated words' roots), most against VDD or VSS, 132 of them below y 30 um. Both runs therefore stall in the retry that follows the pin without access, which routes most of the block again, clock nets with their double-spacing rule included; the moves themselves were not judged by a route that ran to its end.

The two worst drops are those of the fourth clock tree's first sign-off run, a little higher with the faster leaf drivers: two level 5 ``BUFx12`` drivers of 16 and 17 leaves on the row ends west of SRAM 1, where the clock tree builder set the tree's upper levels in a column (x 66.96 um) because the tree's centre lies over the middle SRAM pair.

Own window
----------

The clock tree stage now pads every leaf whose earliest register lies more than 20 ps before the level's mean at SS, after the balance. On the estimates of that stage the slice's registers and SRAMs spanned -20.1 to +13.8 ps (first attempt) and -18.3 to +15.0 ps (second) around their mean, and the update partition's -20.6 to +19.8 ps. Routing widened the update partition's spread: its views, on the routed and extracted layout, give -29.0 to +25.9 ps at SS and -16.4 to +14.1 ps at FF, inside the 30 ps window by 1.0 ps at SS. The update partition signed off in this build (SIGNOFF PASS, 28 checks, setup +33.3 ps, hold +5.0 ps at FF). The fourth clock tree moved 2 of its registers, and it signed off again (SIGNOFF PASS, 28 checks; sign-off reads setup +26.0 ps and hold +4.6 ps), with its registers from -26.3 to +26.7 ps around their mean at SS and from -13.7 to +25.6 ps at FF on its views. The slice's routed window has not been read for any attempt that kept its clock tree intact.

IR drop
-------

In release 1.0 the slice's worst VDD drop, 0.384% against the 0.4% share, lies at x 67.39 um, y 66.96 um: ``clkbuf_4_10_0_clk_regs`` and ``clkbuf_5_21__f_clk_regs``, a level 4 and a level 5 clock buffer in adjacent rows, sit at the east end of the rows beside SRAM 1, where the rows stop at the macro's halo. Their current runs along the M1 rails to the last via stack, which the rail relief stage found beyond its reach there.

The slice of this build after its ECO on the fourth clock tree (commit 4336810) misses the share: sign-off's ``ir`` check reads 0.407% on VDD at ``clkbuf_5_22__f_clk_regs`` and 0.470% on VSS at ``clkbuf_5_20__f_clk_regs``, both BUFx12 drivers of level 5 with their left edge at x 66.96 um, on the row ends west of SRAM 1 (macro from x 70.00 um). Read from the check's voltage and current maps (``ir/VSS.voltage.csv``, ``ir/VSS.current.csv`` of that run), the VSS rail at y 74.25 um rises from 0.29 mV at x 60 um to 1.45 mV at the last rail via stack (x 65.52 to 65.64 um, 52.3 uA through it), then to 2.85 mV at x 66.93 um and 3.29 mV under the driver at x 67.39 um: half the drop lies on the last 1.9 um of rail, which feeds the driver from one side only. The VDD drop at y 63.72 um has the same shape (2.85 mV at the driver). The ECO's list did not name either driver, since its test passes a cell whose centre lies within half the via pitch (1.35 um) plus half the cell's width (0.43 um for a BUFx12) of a stack, and these centres lay 1.75 um from the stack. Read with a test of "no via stack at or beyond one side of the cell within its row segment", 62 clock drivers of that slice lay past the last stack of a rail: 47 beside SRAM 1's west side (last stack at x 65.64 um), 7 beside SRAM 3's west side (x 152.04 um), 6 beside SRAM 2's east side (x 106.33 um) and 2 beside SRAM 0's east side (x 19.93 um). The clock tree builder centres the register tree over the middle SRAM pair and legalization moves its upper levels to the nearest free sites, the ends of the rows west of SRAM 1.

Since commit 051eba0 the clock tree stage moves each such driver onto the last stack of its rail (its centre on the stack, snapped inward to the row's sites, kept two padding widths clear of fixed cells), locks it while the other cells are legalized round it, and repeats while legalization pushes another clock cell into such a spot (``rail_relief.tcl``, ``move_clock_cells_onto_rail_vias``). On the slice's clock tree of this build it found 62, moved 64 in two rounds and left none; on the update partition, whose rows end at the core's edge 2 to 3 um past the last stack at x 44.04 um, it found 44, moved 45 and left none. The routed ECO lists any that later legalization put back, with the same test.

Fifth clock tree: upper levels near their loads
-----------------------------------------------

The slice with that move (commit 051eba0) was rerun from its clock tree stage in the release build at six threads, with the update partition's stages beside it. Its detailed route ended with no marker after its eighth iteration (markers after each: 16,919, 4,605, 3,777, 224, 66, 6, 6, 0). The ECO's clock trim then found the registers at SS from 298.1 to 386.6 ps around a mean of 336.1 ps, 50 ps late at 17 leaves, which no pad or Vt step can take back; the run was stopped in the ECO's clock pass (20 nets, 206 markers after each of its first three iterations). The 17 leaves hang on ``clknet_5_22__leaf_clk_regs``, whose driver ``clkbuf_5_22__f_clk_regs`` stood at x 65.2 um and its leaves at x 131 to 134 um: the routed net (34.2 fF, against 31.3 fF in the previous build with the same tree) brought 313 ps of slew to the leaves' inputs at SS (218 ps in the previous build), against 141 ps on the clock tree stage's estimates. Read on the clock tree stage's database, 12 level-5 drivers of the register tree stood in that column at x 65 um with their loads' centre 45 to 115 um away (``clkbuf_5_20__f_clk_regs``: 16 leaves, centre 114.6 um away, farthest 142.3 um). The stage moves leaf buffers to their registers and registers to a nearer leaf, but left the levels above where the builder had put them; the column west of SRAM 1 is also where the IR drop sat.

Since commit 57c936c the stage moves every clock buffer with two loads or more whose loads' centre lies more than 20 um away to that centre, in passes until none moves, before the tree is legalized. On the slice it moved 29 buffers in three passes; the level-5 drivers' loads' centres now lie within 8 um (``clkbuf_5_20__f_clk_regs`` at x 137.5 um, 7.7 um from its leaves' centre). The registers before balancing spanned 224.9 to 321.6 ps at SS (220.6 to 349.9 ps before), the balance took 508 delay buffers (937 before, 15 late leaves given a BUFx12, none now), and the registers and SRAMs ended at -18.6 to +14.9 ps around their mean of 306.7 ps on the stage's estimates. The rail move then found 40 drivers past a last via stack, moved 41 and left none. On the update partition the new move took 2 buffers and the rail move 45.

That slice was routed in the release build (commit 57c936c, the update partition beside it): its detailed route ended with no marker after its seventh iteration (16,887, 4,471, 3,729, 205, 1, 1, 0). The ECO's clock trim then read the registers at SS from 265.8 to 357.6 ps around a mean of 296.2 ps: the main tree had come 30 ps earlier, and 13 leaves of the hash key configuration words 2 and 3 (words 0 and 1) lay 34 to 58 ps after the mean. The own window pass swapped 21 clock cells and left them at +53.2 ps ("no swap helps"), and the final setup at SS read -34.2 ps from ``u_regs.g_hash_key[2].g_word[1].value[8]`` (launched late). Traced on the routed database, the gated tree's root ``clkbuf_0_u_regs.g_hash_key[3].g_word[1].gated_clk`` had been moved from beside its clock gate (x 105.6 um) to its loads' centre, over SRAM 1, and legalized to x 65.2 um: the gate's ICGx1 drove 40 um to it (152 ps of slew at SS, the root's input at 227.1 ps against 149.5 ps with the root beside the gate). The ECO then stopped on "Some nets are not routed" with no net to reroute, after 49 Vt swaps that followed its clock pass's route in the same run.

Since commit 5247acf the roots of the gated trees stay beside their clock gates, and the ECO routes any net that its edits left without wires. On the slice's clock tree stage (scratch run of that commit's stage at six threads) the upper-level move took 24 buffers; the registers before balancing spanned 216.0 to 302.7 ps at SS, the balance took 398 delay buffers and 3 late leaves a BUFx12, and the registers and SRAMs ended at -19.7 to +17.9 ps around their mean of 297.8 ps on the stage's estimates; the rail move found 38 drivers, moved 38 and left none. The root of word 1 of hash key 3 stands at x 105.6 um beside its gate again, its input at 149.5 ps on the estimates.

The release build ran the same stage (same figures) and went on at six threads, with the update partition's ECO and then its sign-off beside it. The detailed route ended with no marker after its 12th iteration, in about 50 minutes; it leaves the target of no marker by the tenth iteration missed by one marker:

.. code-block:: text

   iteration   1      2      3     4    5    6    7    8   9   10  11  12
   markers     16301  4526   3516  504  218  122  111  59  13  1   1   0
   minutes     10.2   13.2   11.1  6.2  2.0  0.9  0.9  0.7 2.8 0.3 0.0 1.0

The final stage read setup -21.4 ps at SS (TNS -77.6 ps), hold +14.9 ps at SS and +1.8 ps at FF. The ECO's clock trim read the registers at SS from 263.2 to 335.5 ps around a mean of 287.3 ps and took the delay buffer off the 5 leaves later than 317.3 ps (all of them gated words' leaves, 26.6 to 27.1 ps each); its clock pass rerouted 5 nets (200, 195, 13 and then no marker) and read the registers at 263.5 to 318.4 ps; the own window pass swapped 8 clock cells and left the own window met: -23.9 to +26.9 ps around the mean at SS and -11.8 to +20.5 ps at FF. The ECO then stopped again on "Some nets are not routed", with no net left without a wire object: ``design_is_routed`` counts a net's wire segments and vias. Commit 98b4723 added the nets that ``design_is_routed -verbose`` names before the ECO's last route; run again, the ECO named none there and stopped the same way, so the nets are left unrouted by the incremental global route's end itself, after which the ECO, with no net to route, ran no detailed route. Since commit a90b500 the ECO's route adds the nets named by that check after each incremental global route, and the slice's ECO was started again from its final stage; it had not ended when this was written.

Not done
--------

The slice's route target, no marker by the tenth iteration, was met by the third attempt (none after the eighth), with the fourth clock tree (none after the sixth) and with the fifth (none after the seventh), and missed by the first two (10 and 130 markers) and by the clock tree of commit 5247acf (one marker after the tenth, none after the twelfth). The ECO on that tree met the own window at SS and FF in its clock and window passes, but its routed ECO, GDS, views and sign-off (IR drop included) had not ended when this record was written; the IR drop has not been read on a layout with the rail move. The top from its floorplan on the new views, B0, and ``make signoff`` from the empty build folder have not run on them.
