# Minelauva-EXPT

Minelauva-EXPT is the related-flow expectation table of one packet pipeline in a firewall and NAT ASIC. Firmware installs expectations (IPv4 5-tuples with wildcarded fields, a 16-bit NAT binding and a one-shot flag) in eight wildcard classes of two-way cuckoo tables and a stash. The table looks up a parser key on any cycle, without backpressure, and returns the best match 11 cycles later. It is built in the ASAP7 PDK at 1.0 GHz as a top with four lookup slices (four `fakeram_256x128` SRAMs each) and one update partition.

![Routed top level after its ECO](runs/expt_top_eco.png)

**RTL frozen at commit 8bae3b7** (latency 11 cycles). Since that freeze the table refuses a write to `MASK` or `HASH_KEY` while its class is in use, with an error response and no effect (*Minelauva-EXPT interface*, section Where requests meet), and the interface states seven behaviours that a reader had to guess before.

**Release 1.0 is commit f335de8**, built from the RTL frozen at 273f6fa, which has no such check. In release 1.0 a `HASH_KEY` write (or a `MASK` write, which the interface then asked firmware not to make on a class with entries) left the class's entries live in buckets that lookups and commands no longer reach: they miss, a re-insert makes a second live entry of the same key, and a deleted entry hits again when the old key is written back. Release 1.0 should not be used where firmware changes a class's hash key after installing entries. `make signoff` in a clean clone at that commit (2026-12-27, 04:22:55 to 06:52:40) ended PASS: SIGNOFF PASS for `expt_slice` (29 checks), `expt_update` (28), `expt_top` (30) and B0, `expt_top_b0` (31, with its own 520 ps port budgets); both revisions' hand-off views built and checked; and the project's own checks passed (four-state, measure, scan shift of every chain, flat timing with core skew 68.1 ps at SS and 66.0 ps at FF). `signoff run --release` passed for all four at the same commit (runs/make_signoff_release.rst). Its SLVT share was counted after detailed placement only, and its hand-off SDC sources the sign-off installation's helper, so it cannot be read without that installation.

**Release 1.1 is in progress** and not declared, so the last finished layout is release 1.0 (commit f335de8), which lacks the refusal of `MASK` and `HASH_KEY` writes, a hand-off SDC that reads without the sign-off installation, and an SLVT share judged on its final layouts. Release 1.1 rebuilds every level from the RTL of 8bae3b7 by `make` from the committed files (six threads; the slice's route and ECO stages nine). Both partitions have final layouts from a build that started from an empty `build/` folder, with the stage scripts of commit 00a2929, and both are signed off (runs/partitions_release11.rst, section Third build): the slice with SIGNOFF PASS, 28 checks (setup +7.0 ps at SS, hold +2.8 ps at FF, worst slew 290.7 ps, IR drop 0.151%, 16.64% SLVT), its ECO's slew pass having split the one-load clock gate enable that had failed `electrical` at 323.2 ps in the build before; the update partition with SIGNOFF PASS, 27 checks (setup +9.7 ps, hold +4.6 ps at FF, IR drop 0.270%, 10.37% SLVT). The A0 top on these partitions' views, B0 and its equivalence to the RTL of 8bae3b7, both hand-offs with the resolved SDC, and the project's own checks (four-state, measure, scan shift, flat timing) have not run to an end on this RTL, so `make signoff` has not ended PASS for release 1.1.

## Targets and results

Figures from `make signoff` in a clean clone at commit f335de8 (the sign-off runs of the slice, the update partition, the top and B0, the hand-off checks and the project's own checks; run record runs/make_signoff_release.rst), unless a row names another run. The sign-off runs at commit 8bb3ba6 judged the same partitions and the top before its last Vt stage, with the same figures; its flat hold at FF was -0.1 ps.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz | slice +12.3 ps, update +28.8 ps, top +52.6 ps, B0 +52.9 ps | sign-off `slack` |
| Hold | no negative slack | slice +3.1 ps, update +5.0 ps, top +7.3 ps, B0 +7.5 ps (FF) | sign-off `slack` |
| Slew | 320 ps | worst pin: slice 309.8 ps (FF), update 273.4 ps, top 287.3 ps (SS) | sign-off `electrical` |
| Clock pin slew | 60 ps at TT | top 38.0 ps | sign-off `clocks` |
| Static IR drop | 0.4% per partition, 1.6% top | slice 0.384% (VDD), update 0.330% (VSS), top 1.14% (VDD) | sign-off `ir` |
| Port register skew | 50 ps | slice 32.0 ps, update 27.1 ps, top 23.2 ps | sign-off `clocks` |
| Router markers and DRC | none beyond a stock block's | 0 markers at every level; the DRC deck passes at every level | sign-off `routing` and `drc` |
| Core skew, flat across levels | 100 ps | 68.1 ps at SS, 66.0 ps at FF, with the own window and balance shares missed (see Open items); flat setup +13.1 ps, hold +16.5 ps at SS and +3.1 ps at FF, every loaded driver extracted | `make flat-timing` |
| Key-to-result latency | at most 15 cycles | 11 cycles on every result | sign-off `bench` |
| Lookup rate | 600 results per 1,000 cycles at 3 keys in 5 | 600 | sign-off `bench`, runs/signoff.csv |
| Slice cells | 28,700 (corrected from 22,000, see the specification) | 28,716 at synthesis | runs/signoff.csv |
| Update partition cells | about 19,000 | 18,969 at synthesis | runs/signoff.csv |
| Top cells of its own | 5,500 (corrected from 10,000, see the specification) | 5,511 at synthesis | runs/signoff.csv |
| Placed cells, all levels | about 117,000 | 157,847: four slices of 31,463, the update partition's 22,464 and the top's 9,531 (A0; B0 9,654), standard cells of the final databases without tap and fill cells | release build, `6_final.odb` of each level |
| SLVT cells | at most 28% of each level's cells | update partition 10.37%, slice 16.64% on their release 1.1 final layouts (runs/partitions_release11.rst, section Third build); the top and B0 not measured yet on final layouts (release 1.0's `make measure` counted them after detailed placement only); counted over each level's own standard cells, without fill, decap and tap cells, SRAMs or partitions | `make measure-slvt`, `6_final.odb` of each level and B0 |
| Outline | frozen: top 433.46 x 214.11, slice 173.45 x 100, update 48.82 x 100 um | as frozen | sign-off `goals` |
| Update partition utilization | 58% at start | 58.0% at start, 74.1% routed (scan flops, clock tree, hold buffers) | runs/partitions_balanced.rst, sign-off `placement` |
| Slice utilization | 54% at start | 54.3% at start, 57.9% routed | runs/partitions_balanced.rst, sign-off `placement` |
| Channels between partitions | at most 12 um | 11.59 um west of the slices | runs/expt_top_balanced.rst |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 90% and 95%, update 86.7% and 95%, top 96.7% and 95% (release 1.0: slice 86.7% and 95%, update 86.7% and 90%) | sign-off `mutants`, run with `--only mutants,coverage` at commit 2a77c27 (*Minelauva-EXPT verification*, section Results) |
| Coverage | 90% of lines and branches | 100% and 100% at every level (release 1.0: slice 99.1% and 98.7%, update 100% and 99.5%, top 99.8% and 99.4%) | sign-off `coverage`, the same runs |
| Scan shift | every chain flushes | slice, update and the chip top's 12 chains through the partitions on the final netlists | `make scan-shift` |
| B0 interface ECO | at most 1,500 cells added or moved, no clock-tree cell changed, `key_`/`res_` at 520 ps | 123 added, 210 moved, 0 resized or removed, 0 clock-tree cells changed; link hold +10.5 ps at FF | sign-off `goals` and `frozen`, build/expt_top_b0/reports/b0_summary.txt |
| Hand-off views | the models give the netlist's port timing within a stated tolerance (10 ps), and the abstract's pins match the GDS | A0 within 1.98 ps, B0 within 8.39 ps; the 451 pins and the outline match in both | `make handoff-check`, `make handoff-check-b0` |

## Open items and weaknesses

- **How release 1.0 was built.** No `make signoff` has run from an empty `build/`. The release run resumed the clean clone's build: the partitions' stages ran in that clone over several invocations, and the top's route, ECO and GDS ran in a scratch copy of the build with the committed scripts (commit f8c40a1, whose stage scripts match the release's except the top's last Vt stage) and were copied in with their content stamps. Runs repeat at the pinned thread count, but no second build has been compared with this one.
- **Slice routing.** The slice's interface strip along the bus pins (x 80 to 110 um, y 0 to 12 um) is its most crowded area. In release 1.0 its detailed route needed 17 iterations and 3 h 25 min, the late ones 25 minutes each with one thread busy. The placement and clock tree measures that release 1.1 takes against it are in flow/README.rst; in the third release 1.1 build the slice's route ended with no marker after iteration 9, in 2 hours at nine threads (runs/partitions_release11.rst). An ECO route that changes any net runs the whole block's detailed route again, so the slice's ECO, with two such routes, took 2 h 4 min in the third release 1.1 build.
- **Placed cells.** The requirements estimate about 117,000 placed cells. Release 1.0 places 157,847, a third more, mostly because the slice synthesizes to 28.7k cells against the 22,000 planned and grows to 31.5k with scan, the clock tree and hold buffers. The specification's planned sizes of the slice and the top are corrected to their synthesized counts.
- **Thin margins.** Release 1.0's slice passes with IR drop 0.384% on VDD against 0.4%, at `clkbuf_5_21__f_clk_regs`, with 5 clock cells on rail ends left 0.08 to 0.40 um beyond the via stacks' half pitch, and with hold +3.1 ps at FF, which is also flat timing's worst hold at FF (slice 1). In release 1.1 the clock tree stage moves every clock driver past the last via stack of one of its rails onto it, and the last finished partitions read IR drop 0.151% (slice) and 0.270% (update partition); their hold at FF in sign-off is +2.8 ps (slice) and +4.6 ps (update partition), and flat timing across the levels has not run on them (runs/partitions_release11.rst).
- **Partition clocks at the top.** In release 1.0 the top's delay chains to all five partitions hang on one leaf net with about 100 ps of slew, so every reroute near it moves their clock pins (by up to 20 ps after the ECO's last route); a stage after the ECO sets them back by Vt, judged at SS, and at FF the update partition's registers stay 18.1 ps after the top's mean (flat timing). B0, which may change no clock-tree cell, relies on its small route not moving them. The top's clock tree stage now feeds the pins from a branch of its own, balanced at SS and FF: in a rebuild of the top from its clock tree the ECO moved no pin by more than 0.3 ps and every partition ended within 6.2 ps of the top's mean at both corners (runs/expt_top_clock_feed.rst). No top with the branch has been through a sign-off run.
- **Core skew shares.** `make flat-timing` now holds each share of the core skew budget on its own, and it fails on the release 1.0 build although core skew is 68.1 ps. At SS every level's earliest registers sit outside the 30 ps own window (the top's 40.8 ps before its mean, the slices' 34.4 ps, the update partition's 31.8 ps), and at FF the update partition's mean is 18.1 ps after the top's, over the 15 ps balance. B0 misses the same shares, and its route moved no partition `clk` pin by more than 0.5 ps (runs/flat_timing_shares.rst). `make signoff` runs this check, so its own checks will fail on these layouts until the trees are balanced again.
- **Hand-off models.** The earliest clock to out of an output is up to 20.4 ps earlier in the netlist than in the model (A0; 19.1 ps in B0), because a model keeps one table per output. B0's link outputs agree within 8.39 ps, near the 10 ps tolerance. The release's models ended their `clk` clock tree path arcs at a partition's pin whenever a partition held the earliest or latest register, which left out that partition's own tree (at TT 251.1 to 304.6 ps against registers at 422.4 to 535.8 ps). The hand-off script now sets the arcs from the arrivals at every level's registers and SRAMs, and `make handoff-check` compares them with the full netlist. Models written by it from the release layouts agree within 3.5 ps (A0) and 4.0 ps (B0), and the release's own A0 models fail that check on 10 arcs (runs/clock_tree_arcs.rst).

- **Bench on the class-use check.** The bench judges each `MASK` or `HASH_KEY` answer only where the class is surely in use or surely idle over the whole window from flit to response, and accepts either answer in between: when the class's only entries are one-shot or due to expire, when its last entry is being deleted, and within 13 cycles of a consume or 2 of a completion. A command in progress makes a refusal required only for a persistent insert whose credit has returned, so a design that judged entries alone would probably pass; no such mutant has been tried. The bench never sends a mask write while an insert of an empty class may still wait in the queue, so the engine's masking of a command taken just before such a write lands is covered by reasoning only (*Minelauva-EXPT microarchitecture*, section Update partition). `test=overwrite` puts no entry of its class in the stash; only the random runs reach classes held through the stash. A table word whose parity has gone bad holds its class until it is written over or the core is reset.
- **Bench after the release.** Commit 2a77c27 adds corrupted SRAM words to `test=ring` and 2,048 `FULL` completions to `test=kicks`. With it, only the sign-off's design, bench, gate-level, mutant and coverage checks have been run (on the release's netlists). The corruption is a hook in the project's own SRAM simulation model, so `test=ring` fails with any other model. `test=kicks` ends at 166 µs of simulated time against the bench's 200 µs watchdog.

## Using it

You need the installed tools that the project runs: OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, and `signoff`, the project's sign-off command, which judges every level. Only SIGNOFF PASS counts as signed off. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make bench` | the self-checking testbench on the RTL, twelve runs |
| `make bench-bad` | the bench on two copies of the RTL with a register bit stuck at 0, each of which must fail |
| `make model` | the Murphi models of the command link and the bank pipeline |
| `make place-expt_slice`, `make place-expt_update`, `make place-expt_top` | synthesis and the project's own stages through detailed placement |
| `make signoff` | every layout from its sources (both partitions, the A0 top, B0), the sign-off run of each level and of B0, both hand-offs with their check, and the project's own checks, with each part's result and time |
| `make ci` | what CI runs on every landing (`.ci/run` calls it) |
| `make fourstate`, `make measure`, `make scan-shift`, `make flat-timing`, `make flat-timing-b0` | the project's own checks beside the sign-off |
| `make handoff-check`, `make rc-correlation` | the hand-off views against the full netlist, and the flow's parasitics against sign-off's |
| `make stamps-adopt` | take an existing build as built from the checked-in files (see flow/README.rst) |

Build output goes to `build/`, which is not committed.

The release run of `make signoff` (commit f335de8) took 2 h 30 min, with the top's partition clock Vt stage, B0, the hand-offs, the four sign-off runs and the checks redone and the earlier stages taken as built; the clean clone's run of 2026-12-26, from the partitions' routed databases on, took 4 h 11 min in two invocations (runs/make_signoff_clean.rst, runs/make_signoff_release.rst). A `make signoff` from an empty `build/` takes about ten hours on this machine (15 cores), estimated from the stages' own runs. In the third release 1.1 partition build, both partitions reached the end of global route within 30 minutes of the start of synthesis; the slice's detailed route then took 2 h 6 min at nine threads and the update partition's 2 h 40 min at six beside it; their ECOs 2 h 4 min and 1 h 26 min, since an ECO route that changes any net runs the whole block's detailed route again (one that only swaps cells takes minutes); and their sign-off runs 23 minutes (slice, ten threads) and 47 minutes (update partition, four). After them, from earlier runs: the top about 2 hours; B0 about 40 minutes; the top's and B0's sign-off runs about 80 minutes, the hand-offs beside them; the project's checks about 25 minutes. Each stage records the content of what it read, so a `make signoff` that is stopped resumes at the first stage whose inputs changed or that did not finish.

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
