# Minelauva-EXPT

Minelauva-EXPT is the related-flow expectation table of one packet pipeline in a firewall and NAT ASIC. Firmware installs expectations (IPv4 5-tuples with wildcarded fields, a 16-bit NAT binding and a one-shot flag) in eight wildcard classes of two-way cuckoo tables and a stash. The table looks up a parser key on any cycle, without backpressure, and returns the best match 11 cycles later. It is built in the ASAP7 PDK at 1.0 GHz as a top with four lookup slices (four `fakeram_256x128` SRAMs each) and one update partition.

![Routed top level](runs/expt_top_final.png)

**RTL frozen at commit 273f6fa** (latency 11 cycles). **Status: not signed off, and release 1.0 is not declared.** Every level was rebuilt with leaf-balanced clock trees and routed to GDS with no router marker. The update partition is signed off (SIGNOFF PASS, also with `--release`, runs/expt_update_signoff.txt). The slice passes 27 checks and misses only its VSS drop (0.410% against 0.4%). The top's whole sign-off run ends SIGNOFF OPEN: 27 checks pass (slack, clocks, IR, DRC, LVS and the rest), and it misses slew on 6 port-net pins and its levels check, which waits for the slice (runs/expt_top_signoff.txt). Flat timing across the levels passes setup and hold and misses core skew at SS (115.7 ps against 100 ps, 242 ps before). B0 was rebuilt by its script from the balanced set's A0 (146 cells added, 150 moved, no clock-tree cell changed, link setup +120.5 ps and hold +10.3 ps at FF, runs/expt_top_b0.rst); its whole sign-off run under its own configuration ends SIGNOFF OPEN with 28 checks passed (frozen, slack at 520 ps budgets, IR, DRC, LVS among them) and one slew pin and its levels check open (runs/expt_top_b0_signoff.txt). Every open item stands in `signoff/pending` with its figure and cause, and every figure below names the run that gave it. No clean `make signoff` has been run, so no release is declared.

## Targets and results

Figures from the runs of the balanced set (flow and sign-off at commit 9b5c382 and later; the records name each run).

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz | slice +4.9 ps, update +28.8 ps, top +80.9 ps (sign-off) | runs/partitions_balanced.rst, runs/expt_top_signoff.txt |
| Hold | no negative slack | slice +2.6 ps, update +5.0 ps, top +9.0 ps (sign-off, worst corner) | same |
| Slew at SS | 320 ps | slice and update pass; top 6 port-net pins over, worst 372.9 ps at `input293/A` (open) | runs/expt_top_balanced.rst |
| Static IR drop | 0.4% per partition, 1.6% top | update 0.33%, top 1.21%; slice VDD 0.349%, VSS 0.410% (open) | runs/partitions_balanced.rst, runs/expt_top_signoff.txt |
| Port register skew | 50 ps | slice 46.2 ps, update 27.1 ps, top 16.8 ps | same |
| Router markers and DRC | none beyond a stock block's | 0 at every level; the DRC deck passes at every level | sign-off `routing` and `drc` |
| Core skew, flat across levels | 100 ps | 115.7 ps at SS (open), 93.8 ps at FF; flat setup +45.5 ps, hold +15.3/+2.6 ps, no loaded driver without RC | runs/flat_timing.rst |
| Key-to-result latency | at most 15 cycles | 11 cycles on every result | bench, every run |
| Lookup rate | 600 results per 1,000 cycles at 3 keys in 5 | 600 | sign-off `bench`, runs/signoff.csv |
| Slice cells | 28,700 (corrected from 22,000, see the specification) | 28,716 at synthesis | runs/signoff.csv |
| Update partition cells | about 19,000 | 18,969 at synthesis | runs/signoff.csv |
| Outline | frozen: top 433.46 x 214.11, slice 173.45 x 100, update 48.82 x 100 um | as frozen | sign-off `goals` |
| Update partition utilization | 58% at start | 58.0% at start, 74.1% routed (scan flops, clock tree, hold buffers) | runs/partitions_balanced.rst |
| Slice utilization | 54% at start | 54.3% at start, 58.1% routed | runs/partitions_balanced.rst |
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
