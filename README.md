# Minelauva-EXPT

Minelauva-EXPT is the related-flow expectation table of one packet pipeline in a firewall and NAT ASIC. Firmware installs expectations (IPv4 5-tuples with wildcarded fields, a 16-bit NAT binding and a one-shot flag) in eight wildcard classes of two-way cuckoo tables and a stash. The table looks up a parser key on any cycle, without backpressure, and returns the best match 11 cycles later. It is built in the ASAP7 PDK at 1.0 GHz as a top with four lookup slices (four `fakeram_256x128` SRAMs each) and one update partition.

![Routed top level after its ECO](runs/expt_top_eco.png)

**RTL frozen at commit 273f6fa** (latency 11 cycles). **Status: the earlier layouts of every level passed sign-off, the committed flow's clean rebuild is not signed off yet, and release 1.0 is not declared.** On those earlier layouts the slice, the update partition and the top each end their whole sign-off run in SIGNOFF PASS (runs/expt_slice_signoff.txt, runs/expt_update_signoff.txt, runs/expt_top_signoff.txt), and `signoff/pending` is empty. The top was rebuilt from its floorplan with a repeater at the pin of every far output, slew repeaters on long nets in the routed ECO, 20 ps of hold margin on paths that a partition launches, and a stage after the ECO that sets the partitions' clock pins back on target by Vt (runs/expt_top_repeaters.rst). Flat timing across the levels passes at SS and FF in both modes: core skew 69.5 ps at SS and 66.7 ps at FF against 100 ps, setup +40.8 ps, hold +15.1 ps at SS and +0.6 ps at FF (runs/flat_timing.rst). B0 was rebuilt by its script from this top (60 cells added, 161 moved, no clock-tree cell changed; link setup +154.9 ps and hold +10.5 ps at FF) and ends SIGNOFF PASS under its own configuration and 520 ps budgets (30 checks, runs/expt_top_b0.rst, runs/expt_top_b0_signoff.txt). All four also pass `signoff run --release`, the release bars with nothing open, on the same layouts (runs/expt_slice_release.txt, runs/expt_update_release.txt, runs/expt_top_release.txt, runs/expt_top_b0_release.txt). Both revisions' hand-off views pass their check against the netlist and the layout (runs/handoff_check.rst). Release 1.0 waits for one `make signoff` from a clean checkout. In the clean rebuild under way, the update partition came out identical to the signed-off one and passes its sign-off there. The signed-off slice cannot be rebuilt from the committed files. The clean slice's detailed route first stalled on a crowd of clock cells by the bus pins. The clock-tree stage now keeps the slice's clock cells one site apart, and the route then converged at iteration 16 (runs/expt_slice_clean.rst). Its routed ECO then met the same crowd in its first incremental route (26 markers after 15 iterations, at about 20 minutes each) and was stopped before it finished, so the clean slice's ECO and sign-off, and the top and B0 built on it, are still to run. The figures below are therefore from the signed-off layouts, which the committed files no longer produce.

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

- **Release 1.0** needs one `make signoff` from a clean checkout, which has not been completed. A clean clone of commit bc4c796, since pulled to the current commits, is rebuilding every level with an empty `build/` to start from. It rebuilt the update partition bit for bit (same DEF and netlist as the signed-off one), and its sign-off run there ended SIGNOFF PASS (27 checks; `lock` does not apply in a clone outside the project's folder, runs/expt_update_clean_signoff.txt). Its slice differs from the signed-off one from the clock tree on. The clock-tree stage, run again from the signed-off build's own `7_scan_stitch.odb` with the same scripts at six threads, gave the clean build's database byte for byte, so the signed-off slice's clock tree was not made by the committed files as they stood. The clean slice's first detailed route stalled at 4 markers for over 6 hours. With its clock cells one site apart it converged (runs/expt_slice_clean.rst: setup +12.3 ps and hold -3.9 ps at FF before its ECO, where the signed-off build had -14.6 ps and -2.3 ps). Its routed ECO's first incremental route met the same crowd and had 26 markers after 15 iterations when it was stopped (runs/expt_slice_clean.rst). The ECO, the slice's sign-off, and the top and B0 built on it are still to run.
- **Crowded interface strip in the slice.** Along the bus pins (x 80 to 110 um, y 0 to 12 um), `XNOR2x2`, `XOR2x2` and `OR3x1` cells take 72% of the cell area, beside the gated configuration words' clock cells. Each detailed route of the slice has spent its last iterations there, at 20 to 50 minutes each with one thread busy, and the clean slice's ECO met the same spot. Spacing the clock cells let the full route converge, but nothing shows that it will every time. Three other ideas were tried and left out (runs/expt_slice_clean.rst). Placing the slice again with that strip less dense would address the cause.
- **Thin margins.** The slice passes with setup +1.6 ps and hold +0.6 ps, and flat timing's worst hold at FF (+0.6 ps) is a scan shift path inside slice 0.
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

A `make signoff` from an empty `build/` takes about ten hours on this machine (15 cores), estimated from the stages' own runs: the slice about 5.5 hours at six threads (detailed routing 2.5 to 3.5 hours, the routed ECO about 2 hours), with the update partition (about 2 hours) beside it; the top about 2 hours; B0 about 40 minutes; the four sign-off runs side by side about 75 minutes, the hand-offs beside them; the project's checks about 25 minutes. Each stage records the content of what it read, so a `make signoff` that is stopped resumes at the first stage whose inputs changed or that did not finish.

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
