# Minelauva-EXPT

Minelauva-EXPT is the related-flow expectation table of one packet pipeline in a firewall and NAT ASIC. Firmware installs expectations (IPv4 5-tuples with wildcarded fields, a 16-bit NAT binding and a one-shot flag) in eight wildcard classes of two-way cuckoo tables and a stash. The table looks up a parser key on any cycle, without backpressure, and returns the best match 11 cycles later. It is built in the ASAP7 PDK at 1.0 GHz as a top with four lookup slices (four `fakeram_256x128` SRAMs each) and one update partition.

![Routed top level](runs/expt_top_final.png)

**RTL frozen at commit 273f6fa** (latency 11 cycles). **Status: not signed off as a whole.** Every level was rebuilt from the frozen RTL and routed to GDS with no router marker. The slice is signed off (SIGNOFF PASS, runs/expt_slice_signoff.txt). The update partition misses hold by 0.3 ps on one input path. The top passes slack, IR, clocks and every structural check, and misses the slew limit on 4 pins after its second ECO. B0 is rebuilt by its script from the routed A0 top and passes its frozen, equivalence, rtl, slack, IR and DRC checks, with the slew misses of the A0 database that it started from (runs/expt_top_b0.rst). Flat timing across the levels fails on core skew (242 ps, mostly inside the slices' trees). The top passes the DRC deck (194 of 968 windows, the rail-stack V6 markers gone); Every open item stands in `signoff/pending` with its figure and cause, and every figure below names the run that gave it.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz | slice +9.5 ps, update +32.8 ps, top +81.4 ps before its ECO | runs/partitions_routed.rst, runs/expt_top_routed.rst |
| Hold at FF | no negative slack | slice +0.5 ps, top passes; update -0.3 ps on `bus_in[33]` (open) | runs/partitions_routed.rst, runs/expt_top_routed.rst |
| Slew at SS | 320 ps | slice and update pass; top 4 pins over after its second ECO, worst 350.4 ps (open) | runs/expt_top_routed.rst |
| Static IR drop | 0.4% per partition, 1.6% top | slice 0.383%, update passes, top 1.30% on VDD and 0.90% on VSS | runs/partitions_routed.rst, runs/expt_top_power_grid.rst |
| Port register skew | 50 ps | slice 40.8 ps, update and top pass | runs/partitions_routed.rst |
| DRC and router markers | none beyond a stock block's | router markers 0 at every level; DRC deck passes on both partitions and the top | runs/partitions_routed.rst, runs/expt_top_signoff.txt |
| Core skew, flat across levels | 100 ps | 242.1 ps at SS, most of it inside the slices' own trees; flat setup -2.6 ps and hold -5.1 ps (open) | runs/flat_timing.rst |
| Key-to-result latency | at most 15 cycles | 11 cycles on every result | bench, every run |
| Lookup rate | 600 results per 1,000 cycles at 3 keys in 5 | 600 | bench run `test=workload` |
| Slice cells | about 22,000 | 28,716 at synthesis | runs/signoff.csv |
| Update partition cells | about 19,000 | 18,863 at first synthesis, `STASH_DEPTH` = 8 | runs/partitions_placement.rst |
| Top's own cells | about 10,000 | 6,567 placed | runs/expt_top_placed.txt |
| Slice utilization | 54% at start | 54% at start, 57.7% routed | runs/partitions_placement.rst, runs/measure_final.txt |
| Update partition utilization | 58% at start | 58% at start, 73.5% routed | runs/partitions_placement.rst, runs/measure_final.txt |
| SLVT share | at most 28% of cells | slice 17.1%, update 7.6%, top 6.6% | `make measure MEASURE_STAGE=6_final`, runs/measure_final.txt |
| Die aspect | about 2:1 | 433.5 x 214.1 um, 2.02:1 | runs/measure_final.txt |
| Channels between partitions | at most 12 um | 12.0 um largest | runs/measure_final.txt |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 26/30 and 19/20, update 26/30 and 18/20, top 29/30 and 19/20 | `signoff run --only mutants`, doc/verification.rst |
| Coverage | 90% of lines and branches | at least 98.7% at every level | `signoff run --only coverage`, doc/verification.rst |

## Using it

You need the installed tools that the project runs: OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, and `signoff`, the project's sign-off command, which judges every level. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make bench` | the self-checking testbench on the RTL, twelve runs |
| `make model` | the Murphi models of the command link and the bank pipeline |
| `make place-expt_slice`, `make place-expt_update`, `make place-expt_top` | synthesis and the project's own stages through detailed placement |
| `make ci` | what CI runs on every landing (`.ci/run` calls it) |
| `make fourstate`, `make measure`, `make scan-shift`, `make flat-timing` | the project's own checks beside the sign-off |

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
