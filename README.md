# Minelauva-EXPT

Minelauva-EXPT is the related-flow expectation table of one packet pipeline in a firewall and NAT ASIC. Firmware installs expectations (IPv4 5-tuples with wildcarded fields, a 16-bit NAT binding and a one-shot flag) in eight wildcard classes of two-way cuckoo tables and a stash. The table looks up a parser key on any cycle, without backpressure, and returns the best match 11 cycles later. It is built in the ASAP7 PDK at 1.0 GHz as a top with four lookup slices (four `fakeram_256x128` SRAMs each) and one update partition.

![Routed top level after its ECO](runs/expt_top_eco.png)

**RTL frozen at commit 273f6fa** (latency 11 cycles). **Status: not signed off as a whole, and release 1.0 is not declared.** The slice and the update partition are signed off (SIGNOFF PASS, runs/expt_slice_signoff.txt and runs/expt_update_signoff.txt). The routed ECO now opens with a clock pass on extracted parasitics (runs/partitions_trimmed.rst, runs/expt_top_trimmed.rst): the slice took out 17 delay pads that made its far leaves late and moved 25 clock cells off the rail ends beside an SRAM, which took its spread from 87 to 66 ps at SS and its VSS drop from 0.410% to 0.175%; the top trimmed its partitions' clock pins to its own registers. Flat timing across the levels now meets core skew (67.2 ps at SS and 63.2 ps at FF, against 100 ps; 115.7 ps before) and setup (+41.1 ps), and misses hold by 1.3 ps at FF on one path from the update partition to the top (runs/flat_timing.rst). The top's whole sign-off run ends SIGNOFF OPEN: 28 checks pass (setup +85.4 ps, hold +6.2 ps, IR 1.10%, DRC, LVS and levels among them, port skew 20.3 ps) and one slew pin stays open (`input267/A`, 346.3 ps, runs/expt_top_signoff.txt). B0 was rebuilt by its script from this A0 (135 cells added, 153 moved, no clock-tree cell changed, link setup +114.1 ps and hold +10.1 ps at FF, runs/expt_top_b0.rst). Its whole sign-off run under its own configuration ends SIGNOFF OPEN: 29 checks pass (frozen, slack at its 520 ps budgets, IR 1.01%, DRC, LVS and levels among them; setup +82.3 ps, hold +7.3 ps) and the same slew pin stays open (runs/expt_top_b0_signoff.txt). Every open item stands in `signoff/pending` with its figure and cause, and every figure below names the run that gave it. No clean `make signoff` has been run, so no release is declared.

## Targets and results

Figures from the runs after the ECO clock pass (commits 07bb796 to the present; the records name each run). The update partition's layout is the balanced set's, unchanged by the pass.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz | slice +1.6 ps, update +28.8 ps, top +85.4 ps (sign-off) | runs/partitions_trimmed.rst, runs/partitions_balanced.rst, runs/expt_top_signoff.txt |
| Hold | no negative slack | slice +0.6 ps, update +5.0 ps, top +6.2 ps (sign-off, worst corner) | same |
| Slew at SS | 320 ps | slice and update pass; top 1 pin over, 346.3 ps at `input267/A` (open; 6 pins before) | runs/expt_top_trimmed.rst |
| Static IR drop | 0.4% per partition, 1.6% top | slice 0.194% (VDD, 0.410% on VSS before), update 0.33%, top 1.10% | runs/partitions_trimmed.rst, runs/partitions_balanced.rst, runs/expt_top_signoff.txt |
| Port register skew | 50 ps | slice 33.5 ps, update 27.1 ps, top 20.3 ps | same |
| Router markers and DRC | none beyond a stock block's | 0 at every level; the DRC deck passes at every level | sign-off `routing` and `drc` |
| Core skew, flat across levels | 100 ps | 67.2 ps at SS, 63.2 ps at FF; flat setup +41.1 ps, hold +3.7 ps at SS and -1.3 ps at FF (open), no loaded driver without RC | runs/flat_timing.rst |
| Key-to-result latency | at most 15 cycles | 11 cycles on every result | bench, every run |
| Lookup rate | 600 results per 1,000 cycles at 3 keys in 5 | 600 | sign-off `bench`, runs/signoff.csv |
| Slice cells | 28,700 (corrected from 22,000, see the specification) | 28,716 at synthesis | runs/signoff.csv |
| Update partition cells | about 19,000 | 18,969 at synthesis | runs/signoff.csv |
| Outline | frozen: top 433.46 x 214.11, slice 173.45 x 100, update 48.82 x 100 um | as frozen | sign-off `goals` |
| Update partition utilization | 58% at start | 58.0% at start, 74.1% routed (scan flops, clock tree, hold buffers) | runs/partitions_balanced.rst |
| Slice utilization | 54% at start | 54.3% at start, 58.1% routed | runs/partitions_balanced.rst (the clock pass changed the cell area by -2 um2) |
| Channels between partitions | at most 12 um | 11.59 um west of the slices | runs/expt_top_balanced.rst |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 86.7% and 95%, update 86.7% and 90% | sign-off `mutants` of the balanced set |
| Coverage | 90% of lines and branches | slice 99.1% and 98.7%, update 100% and 99.5% | sign-off `coverage` of the balanced set |
| Scan shift | every chain flushes | slice, update and the chip top's 12 chains through the partitions on the final netlists | runs/scan_shift_top.rst |

## Using it

You need the installed tools that the project runs: OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, and `signoff`, the project's sign-off command, which judges every level. Only SIGNOFF PASS counts as signed off. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make bench` | the self-checking testbench on the RTL, twelve runs |
| `make model` | the Murphi models of the command link and the bank pipeline |
| `make place-expt_slice`, `make place-expt_update`, `make place-expt_top` | synthesis and the project's own stages through detailed placement |
| `make ci` | what CI runs on every landing (`.ci/run` calls it) |
| `make fourstate`, `make measure`, `make scan-shift`, `make flat-timing` | the project's own checks beside the sign-off |
| `make handoff-check`, `make rc-correlation` | the hand-off views against the full netlist, and the flow's parasitics against sign-off's |
| `make stamps-adopt` | take an existing build as built from the checked-in files (see flow/README.rst) |

Build output goes to `build/`, which is not committed.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `expt_pkg.sv` holds the constants |
| `sim/` | simulation models of the SRAM (a write overwrites the word) and of the clock-gate cell |
| `tb/`, `tests/` | testbench, reference model, runner, and the checks' own test inputs |
| `model/` | Murphi models |
| `constraints/` | SDC by level and mode, in ps and fF |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, microarchitecture, constraints, models, design review |
| `runs/` | the table of runs, run records, report excerpts and layout pictures |
