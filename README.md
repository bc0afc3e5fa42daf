# Minelauva-EXPT

Minelauva-EXPT is the related-flow expectation table of one packet pipeline in a firewall and NAT ASIC. Firmware installs expectations (IPv4 5-tuples with wildcarded fields, a 16-bit NAT binding and a one-shot flag) in eight wildcard classes of two-way cuckoo tables and a stash. The table looks up a parser key on any cycle, without backpressure, and returns the best match 11 cycles later. It is built in the ASAP7 PDK at 1.0 GHz as a top with four lookup slices (four `fakeram_256x128` SRAMs each) and one update partition.

![Routed top level after its ECO](runs/expt_top_eco.png)

**RTL frozen at commit 273f6fa** (latency 11 cycles). **Status: not signed off, and release 1.0 is not declared. In the latest `make signoff` every level and B0 end SIGNOFF PASS and the hand-offs pass, and the project's flat timing check misses hold by 0.1 ps at FF.** The run (commit 8bb3ba6, clean clone, 02:13 to 04:00 on 2026-12-27, every layout taken as built by its content stamps) gave SIGNOFF PASS for the slice (29 checks), the update partition (28), the top (30: setup +52.6 ps, hold +7.3 ps, IR 1.14%) and B0 (31: 333 cells added or moved), both hand-offs within their 10 ps tolerance, and passing four-state, measure and scan shift checks. Flat timing passed setup (+13.1 ps) and core skew (68.1 ps at SS, 66.0 ps at FF) and missed hold at FF by 0.1 ps on the port `scan_in[8]` into the update partition (runs/make_signoff_release.rst, runs/make_signoff_8bb3ba6.txt, signoff/pending). The top's ECO now holds paths into a partition to the same 20 ps margin as paths out of one; the run that checks it follows. The figures in the table below are from the earlier layouts, which ended SIGNOFF PASS at every level and for B0, and `signoff run --release` with nothing open (runs/expt_slice_release.txt, runs/expt_update_release.txt, runs/expt_top_release.txt, runs/expt_top_b0_release.txt); the committed files no longer make those layouts for the slice and the top.

## Targets and results

Figures from the partitions after the ECO clock pass and from the rebuilt top (commits 07bb796 to the present; the records name each run). The update partition's layout is the balanced set's, unchanged by the pass.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz | slice +1.6 ps, update +28.8 ps, top +72.8 ps (sign-off) | runs/partitions_trimmed.rst, runs/partitions_balanced.rst, runs/expt_top_signoff.txt |
| Hold | no negative slack | slice +0.6 ps, update +5.0 ps, top +6.8 ps (sign-off, worst corner) | same |
| Slew at SS | 320 ps | every level passes (the top had 1 pin over before its rebuild, 346.3 ps at `input267/A`) | runs/expt_top_repeaters.rst |
| Static IR drop | 0.4% per partition, 1.6% top | slice 0.194% (VDD, 0.410% on VSS before), update 0.33%, top 1.09% | runs/partitions_trimmed.rst, runs/partitions_balanced.rst, runs/expt_top_signoff.txt |
| Port register skew | 50 ps | slice 33.5 ps, update 27.1 ps, top 20.1 ps | same |
| Router markers and DRC | none beyond a stock block's | 0 at every level; the DRC deck passes at every level | sign-off `routing` and `drc` |
| Core skew, flat across levels | 100 ps | 69.5 ps at SS, 66.7 ps at FF; flat setup +40.8 ps, hold +15.1 ps at SS and +0.6 ps at FF, no loaded driver without RC | runs/flat_timing.rst, runs/flat_timing.txt |
| Key-to-result latency | at most 15 cycles | 11 cycles on every result | bench, every run |
| Lookup rate | 600 results per 1,000 cycles at 3 keys in 5 | 600 | sign-off `bench`, runs/signoff.csv |
| Slice cells | 28,700 (corrected from 22,000, see the specification) | 28,716 at synthesis | runs/signoff.csv |
| Update partition cells | about 19,000 | 18,969 at synthesis | runs/signoff.csv |
| Outline | frozen: top 433.46 x 214.11, slice 173.45 x 100, update 48.82 x 100 um | as frozen | sign-off `goals` |
| Update partition utilization | 58% at start | 58.0% at start, 74.1% routed (scan flops, clock tree, hold buffers) | runs/partitions_balanced.rst |
| Slice utilization | 54% at start | 54.3% at start, 58.1% routed | runs/partitions_balanced.rst (the clock pass changed the cell area by -2 um2) |
| Channels between partitions | at most 12 um | 11.59 um west of the slices | runs/expt_top_balanced.rst |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 86.7% and 95%, update 86.7% and 90% (balanced set); top 96.7% and 95% (rebuilt top) | sign-off `mutants` |
| Coverage | 90% of lines and branches | slice 99.1% and 98.7%, update 100% and 99.5% (balanced set); top 99.8% and 99.4% (rebuilt top) | sign-off `coverage` |
| Scan shift | every chain flushes | slice, update and the chip top's 12 chains through the partitions on the final netlists | runs/scan_shift_top.rst |
| Hand-off views | the models give the netlist's port timing within a stated tolerance (10 ps), and the abstract's pins match the GDS | A0 within 2.2 ps, B0 within 8.8 ps; pins and outline match in both | runs/handoff_check.rst |

## Open items and weaknesses

- **Release 1.0** needs one `make signoff` from a clean checkout that passes. The clean clone's run at commit 383fa67 rebuilt the top and B0 on the clean partitions, and both fail `routing`, `electrical` and `clocks` on one item each (runs/expt_top_clean.rst). The fixes in the flow have run once through the top's route and clock pass in a scratch copy; the top's ECO, B0, the four sign-off runs and the project's checks remain to be run on them, about four hours. The update partition came out bit for bit as the signed-off one. The slice differs from the signed-off one from the clock tree on, since the signed-off slice's clock tree was not made by the committed files as they stood; the clean slice's route converged once its clock cells were spaced, its routed ECO closed hold by Vt alone, and it passes sign-off (runs/expt_slice_clean.rst).
- **Crowded interface strip in the slice.** Along the bus pins (x 80 to 110 um, y 0 to 12 um), `XNOR2x2`, `XOR2x2` and `OR3x1` cells take 72% of the cell area, beside the gated configuration words' clock cells. Each detailed route of the slice has spent its last iterations there, at 20 to 50 minutes each with one thread busy. An incremental route in the slice's ECO goes through the whole block again and meets the same spot, even for 7 nets far from it. The ECO now avoids any reroute in the clean slice: its clock trim takes only leaves outside the core skew budget's own window, and clock cells on rail ends are listed and left in place (runs/expt_slice_clean.rst). A slice whose hold could not be closed by Vt alone would need hold buffers, and their route would meet the strip again. Spacing the clock cells let the full route converge, but nothing shows that it will every time. Placing the slice again with that strip less dense would address the cause.
- **Thin margins.** The clean slice passes with IR drop 0.384% on VDD against 0.4%, at `clkbuf_5_21__f_clk_regs`, and with 5 clock cells on rail ends left 0.08 to 0.40 um beyond the via stacks' half pitch. Its hold at FF is +3.1 ps. The earlier slice passed with setup +1.6 ps and hold +0.6 ps, and flat timing's worst hold at FF (+0.6 ps) on the earlier layouts is a scan shift path inside slice 0.
- **Partition clocks at the top.** The top's delay chains to all five partitions hang on one leaf net with about 100 ps of slew, so every reroute near it moves their clock pins (by up to 20 ps after the ECO's last route). A stage after the ECO sets them back by Vt; B0, which may change no clock-tree cell, relies on its small route not moving them (its sign-off passes).
- **Hand-off models.** The earliest clock to out of an output is up to 20.8 ps earlier in the netlist than in the model (A0; 19.3 ps in B0), because a model keeps one table per output. B0's moved link outputs agree within 8.8 ps, near the 10 ps tolerance.

## Using it

You need the installed tools that the project runs: OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, and `signoff`, the project's sign-off command, which judges every level. Only SIGNOFF PASS counts as signed off. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make bench` | the self-checking testbench on the RTL, twelve runs |
| `make model` | the Murphi models of the command link and the bank pipeline |
| `make place-expt_slice`, `make place-expt_update`, `make place-expt_top` | synthesis and the project's own stages through detailed placement |
| `make signoff` | every layout from its sources (both partitions, the A0 top, B0), the sign-off run of each level and of B0, both hand-offs with their check, and the project's own checks, with each part's result and time |
| `make ci` | what CI runs on every landing (`.ci/run` calls it) |
| `make fourstate`, `make measure`, `make scan-shift`, `make flat-timing` | the project's own checks beside the sign-off |
| `make handoff-check`, `make rc-correlation` | the hand-off views against the full netlist, and the flow's parasitics against sign-off's |
| `make stamps-adopt` | take an existing build as built from the checked-in files (see flow/README.rst) |

Build output goes to `build/`, which is not committed.

The clean clone's `make signoff` of 2026-12-26, from the partitions' routed databases on, took 4 h 11 min in two invocations (runs/make_signoff_clean.rst). A `make signoff` from an empty `build/` takes about nine hours on this machine (15 cores), estimated from the stages' own runs: the slice about 4 hours at six threads (detailed routing 2.5 to 3.5 hours; its routed ECO now takes minutes, since it reroutes nothing there), with the update partition (about 2 hours) beside it; the top about 2 hours; B0 about 40 minutes; the partitions' sign-off runs about 25 minutes and then the top's and B0's about 80 minutes, the hand-offs beside them; the project's checks about 25 minutes. Each stage records the content of what it read, so a `make signoff` that is stopped resumes at the first stage whose inputs changed or that did not finish.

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
