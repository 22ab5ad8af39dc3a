# kosciuszko-rop interlock

The interlock enforces raster order for programmable 8x multisample resolve in one shader cluster of
a render backend. It accepts up to eight fragments a cycle from the rasterizer on its west edge and
wakes each fragment on its east edge once no older fragment that is waiting or in its critical
section covers any of its samples. It is built on ASAP7 at 850 MHz as eight identical hardened slices
(`rop_slice`, each with four `fakeregfile_128x64` scoreboard banks and one `fakeregfile_64x64`
release table) and a top level (`rop_top`) with the edge registers, dispatch, wake lanes and an
AHB-Lite register block.

![Routed top with its eight slices](runs/pictures/rop_top_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports, registers and transfer rules are in
[doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst), the integration notes are
[doc/integration.rst](doc/integration.rst) and the pin order is [doc/pin_order.rst](doc/pin_order.rst).

## Status

The RTL is frozen at commit 59db2ec. Its last change took the grant set off the front of the
scoreboard queues' room, the slice's worst setup loop at global route (record
`runs/r08_grant_loop_and_first_top.rst`). After freeze, an RTL change needs a reason from a report,
a review or a failing test.

**Release 1.1 is commit 0f3ac9f.** Its release run, `make signoff THREADS=8
SIGNOFF_FLAGS=--release` from a fresh clone of that commit with an empty build folder, ran every
step to the end and exited 0 in 12,135 s (runs 61 to 64, record `runs/r20_release_1_1_clean_run.rst`,
excerpt `runs/release_make_signoff_0f3ac9f.txt`), with SIGNOFF PASS as release runs at `rop_slice`
(28 checks), `rop_slice_eco` (29), `rop_top` (29) and `rop_top_eco` (30). Flat timing, scan shift,
the four-state checks, the layout reports and the hand-off views passed in the same run. Commit
0f3ac9f has the design, flow, constraints and sign-off configurations of commit 386896f; the commits
between them change documents and run records only. `lock` has nothing to compare in a clone
without the locked files beside it; `signoff lock` passes in the project's checkout.

Sign-off judges power and the static IR drop at SS (0.63 V, 100 C), where the requirements state
their targets, at all four levels. The unread-input waiver of `ahb_hwdata` names bits 3 to 31 only,
so the structure check sees bits 1 and 2 read. Both floorplans take the routing layers of
`flow/flow.mk`. The slice's databases, and the top's from global route on, are byte for byte those
of release 1.0 (commit ec1dd3c, record `runs/r18_release_1_0.rst`); the top's floorplan, placement
and tree databases differ only in the clock layers that they store (record r19). Every database of
the release run is byte for byte that of the run of commit 386896f (runs 57 to 60, record r19).
Timing, area, routing, bench, coverage and mutation figures therefore hold for runs 49 to 52 and 57
to 64 alike, and the power and IR figures are at SS from runs 53 to 64. CI (`.ci/run` with an empty
HOME and an empty build folder) passed at commit 91bb0c2 in 855 s on 15 cores, within its 20-minute
aim (record `runs/r22_ci_within_twenty_minutes.rst`).
Every timing, power and IR figure rests on the abstract SRAM models (typical views, derated by
10%) and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk` | 850 MHz (1.176 ns) | constrained at 1.176 ns in every stage | constraints/ |
| Slice cells at synthesis | about 30,800, the measured size (the requirements' estimate was 23,000; locked ceiling 46,000 x 1.5) | 30,786 at `WQ_DEPTH` 32 | run 15 |
| Top cells of its own at synthesis | about 16,200, the measured size (estimate 15,000; ceiling 30,000 x 1.5) | 16,215 | run 19 |
| Block cells | about 262,500, the measured size (estimate 200,000) | 262,503 (8 x 30,786 + 16,215) | runs 15, 19 |
| Slice outline | 52% utilization, near-square | core 102.492 x 102.600 um, die 106.812 x 106.920 um | run 15 |
| Slice utilization | floorplan 52% (own tolerance 1 point); routed at most 65% (derived in the specification) | floorplan 51.9% (scan netlist cells and macros over the core), routed 58.2% (52.0% of the core outside the macros) | run 35 |
| Outline goals of the locked limits | slice die at most 11,421 um2, top at most 124,154 um2 | slice die 11,420 um2 and top die 495.504 x 250.560 = 124,153.5 um2: both goals pass at sign-off (slice 1 of 1, top 2 of 2) | runs 61, 63 (release 1.1), 57, 59, 49, 51 |
| Top outline | two rows of four, channels at most 12 um | die 495.504 x 250.560 um, core 493.344 x 248.400 um, channels 11.124 um | run 24 |
| SLVT share | at most 35% of cells | slice 4.6%, top 1.8% on the final layouts | runs 35, 37 |
| Slice sign-off (`make signoff-slice`, func and shift) | SIGNOFF PASS | **SIGNOFF PASS** as a release run: 28 checks pass, the goals and the record among them (`runs/signoff.csv`); `lock` has nothing to compare in a clone without the locked files beside it, and `signoff lock` passes in the project's checkout | run 61 (release 1.1, commit 0f3ac9f) and run 57; runs 49, 44 and 35 gave the same figures but power |
| Slice setup and hold at sign-off | at least 0 | setup +0.0036 ns at SS, hold +0.0006 ns at FF | runs 61, 57, 49, 44 |
| Slice slew, capacitance, clock slew, port skew | sign-off limits | all pass: clock slew 49.3 ps at TT, port skew 0.0416 ns at SS | runs 35, 44 |
| Slice static IR drop at SS (0.63 V, 100 C) | at most 1.0% (6.3 mV) | 0.77%, 4.84 mV (estimate), 41.4 mW | runs 61, 57, 53 |
| Slice scan chains, shift simulation | every chain shifts | 4 chains of 844, 843, 844 and 843 flops pass (80 s; 109 s on the ECO) | runs 61, 62 |
| Slice views for the top | one session a corner, no driving cell | LEF, Liberty at SS, FF and TT, the slice's mean register clock latency, and a 320 ps slew limit on each of the 98 data inputs | run 35 |
| Top clock tree | balanced against the slice views, slices lined up with the top | registers within -21.6 to +41.3 ps of the mean after balancing, slices within 8.9 ps of the top's mean (estimated); 468 hold buffers at the tree (1,685 in run 30); in flat timing the slice copies' means lie 11.3 ps before to 12.9 ps after the top's | run 36 |
| Top routing and GDS | no overflow, no violations | global route 0 overflow, detailed route and both ECO rounds 0 violations, GDS with the slice GDS merged | runs 36, 37 |
| Top sign-off (`make signoff-top`, func and shift) | SIGNOFF PASS | **SIGNOFF PASS** as a release run: 29 checks pass, the levels check on the slice's passing run, the goals and the record among them | run 63 (release 1.1, commit 0f3ac9f) and run 59; runs 51, 45 and 37 gave the same figures but power |
| Top setup and hold at sign-off | at least 0 | setup +0.0315 ns at SS, hold +0.0084 ns at FF | runs 63, 51, 45, 37 |
| Top port skew, slew and clock slew | 0.0588 ns, 0.32 ns, 60 ps | port skew 0.0580 ns at FF (0.8 ps to spare), clock slew 49.9 ps at TT | port skew runs 63 and 51; runs 45, 37 |
| Top static IR drop at SS (0.63 V, 100 C) | at most 2.0% (12.6 mV) | 0.71%, 4.48 mV (estimate), 339.3 mW with each slice at 41.4 mW | runs 63, 59, 55 |
| Top scan chains, shift simulation | every chain shifts | 35 chains pass (`make scanshift-top`, 525 s; 767 s on the ECO) | runs 63, 64 |
| Flat timing, both levels (`make flat`, `make flat-eco`) | at least 0 | frozen: setup +3.6 ps at SS, hold +0.6 ps at FF; ECO: setup +3.8 ps at SS, hold +5.3 ps at FF; both modes at SS and FF pass | runs 61 to 64 (release 1.1), 57 to 60, 53 to 56, 49 to 52 |
| `make signoff` from a clean checkout | runs through and passes | release commit 0f3ac9f with `SIGNOFF_FLAGS=--release`: exit 0 in 12,135 s at 8 threads, every step passed, SIGNOFF PASS as release runs at all four levels. Commit 386896f: exit 2 in 12,949 s, every step passed but `signoff-top`, which the out-of-memory killer stopped beside a CI run (it passed when made again alone on that build). Commit 5bbcccc: exit 2, every step but the sign-offs passed; both slice levels failed `record` only (power at SS against the TT figure then recorded), so the top levels' sign-offs did not start. Release commit ec1dd3c: exit 0 in 11,505 s | runs 61 to 64, record r20; runs 57 to 60 and 53 to 56, record r19; runs 49 to 52, record r18 |
| Repeatable flow | a stage run again on the same inputs at the pinned thread count writes the same database | a second build of commit e6fe452 wrote every database of both levels, synthesis to the last ECO round, byte for byte (the GDS files differ only in their dates); release 1.0's databases equal them too, and so do those of the three runs of release 1.1's design (commits 5bbcccc, 386896f and 0f3ac9f) but the top's floorplan, placement and tree, which store other clock layers; the three runs equal each other in every database | run 48, record r17; runs 49 to 52, record r18; runs 53 to 60, record r19; runs 61 to 64, record r20 |
| Slice parity ECO (`make slice-parity-eco`, `signoff/rop_slice_eco.toml`) | SIGNOFF PASS; at most 600 cells added, none moved, removed or resized, at most 1,000 nets rerouted | **SIGNOFF PASS** as a release run, 29 checks, the frozen table and the goals among them: 308 cells added, 0 moved, removed or resized, 684 nets rerouted; setup +0.0038 ns at SS, hold +0.0062 ns at FF, IR drop 0.77% (4.84 mV) and 41.5 mW at SS (estimates), port skew 0.0415 ns | run 62 (release 1.1), runs 58 and 54; runs 50, 46 and 42 gave the same figures but power |
| Top parity ECO (`make top-parity-eco`, `signoff/rop_top_eco.toml`) | SIGNOFF PASS; at most 16 cells added, none moved, removed or resized, at most 32 nets rerouted | **SIGNOFF PASS** as a release run, 30 checks, the frozen table, the levels check, the goals and the record among them: 4 cells added (buffers on the four slow `err_parity` nets), 0 moved, removed or resized, 13 nets rerouted (the stage's 8 and five neighbours that the detailed router rewired); setup +0.0315 ns at SS, hold +0.0084 ns at FF, IR drop 0.71% (4.49 mV) and 340.0 mW at SS (estimates), port skew 0.0580 ns | run 64 (release 1.1, record r20), runs 60 and 56 (record r19); runs 52 and 47 gave the same figures but power |
| CI time (`.ci/run`, `make test`) | aim of 20 minutes (1,200 s) | 855 s on 15 cores, 9,636 s of CPU time (at least 1,205 s on eight cores); 826 s and 8,966 s at commit b3d6fb6 | commit 91bb0c2, record r22 |
| `FIGURE fragments_per_cycle` | at least 8.0 | 8.0 | bench run `workload`, in runs 61 to 64 and CI |
| Stall rate, overlapping coverage | follows the depth | 0.563 | bench run `overlap` |
| Intake to wake, release to wake | at most 8 and 7 cycles | 7 and 6, exact | bench run `latency` |
| Mutants (slice, top) | 85% of all and 70% of control mutants caught | slice 26 of 30 (2 more proved equivalent) and 14 of 20 control; top 27 of 30 and 14 of 20; the same on the ECO's patched RTL | runs 61 to 64, CI |
| Coverage (slice, top) | 90% of lines and branches | slice 100% and 100%; top 100% of lines and 214 of 215 branches (the `else` of `rop_top_staging.sv` line 102 not taken); ECO slice 100% and 100%, ECO top 217 of 218 branches (the same line) | runs 57 to 60, CI |

Closed: the RTL of both levels at full size and frozen, the reference model and the bench (which
replays the six cases of the Murphi models' counterexamples at the block ports), the mutation and
coverage checks at both levels (in CI), the Murphi models, synthesis, scan swap and stitching,
floorplans, power grids, placement, clock trees, global and detailed routing and a GDS at both
levels, the slice views for the top, a timing ECO in two rounds on the finished layout at both
levels, and a full `signoff run` at both levels in both modes. **Release 1.1 (commit 0f3ac9f):
`rop_slice`, `rop_top` and the parity ECO at both levels (`rop_slice_eco`, `rop_top_eco`) are
signed off (SIGNOFF PASS, each as a release run) by one `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout that ran every step to the end and passed (runs 61 to 64)**, with power and the static IR drop judged at SS, the locked outline
goals, the ECO's goals and frozen table (outline, pins, pin order, placement and the top's logic
unchanged), flat timing in both modes at SS and FF for the frozen design and the ECO, both levels'
scan chains shifting in simulation, the four-state reset checks of the frozen and the patched RTL
and the layout report (the slice's floorplan utilization 51.9% against 52%, routed 58.2% under the
derived 65%), and the hand-off views built; the utilization reading and the planned size (the
measured one) are in the specification. The flow repeats: the clean run of commit e6fe452, a second
build of it, release 1.0 and the three runs of release 1.1's design wrote the same databases at both
levels, but for the top's floorplan, placement and tree databases of release 1.1, which store the
clock layers of `flow/flow.mk` (runs 44 to 64).

Open: the top's port skew has 0.8 ps to spare at FF (0.0580 against 0.0588 ns) and the slice's hold
at FF 0.6 ps (runs 61 and 63); both pass, with no margin for a change of the SRAM models. Every
timing, power and IR figure is an estimate on the abstract SRAM models and needs the real memories'
views before tape-out. `make model` (the Murphi models, outside CI) passed at commit 386896f,
whose models and bench are those of the release commit (6 min 9 s; pipeline 913,509 states, record r19).
CI meets its 20-minute aim on 15 cores; on eight it would take at least its CPU time over eight,
1,205 s and 1,121 s in its two runs, at the aim, most of it the sign-off's mutant runs. CI was not run
on eight cores (record r22). The four-state reset
check cannot show whether its SRAM models start unknown: with `bit` storage in place of `logic`, so
that every word starts at 0, it gives the same result, since in the frozen RTL no port shows an
unwritten word (record r21).

Own checks outside CI, run by `make signoff`: `make layout-report` (utilization, channels and
threshold-voltage mix; the slice's floorplan and routed utilization), `make layout-stages` (the cells
that each stage added), `make xcheck` (a four-state Icarus run
of `rop_top` in which no control output may be unknown after reset), `make scanshift-slice` and
`make scanshift-top`, and `make flat` (flat OpenSTA timing and the clock report). Each was seen to
fail on a bad input.

The four-state check's own SRAM models are checked in CI: `make xcheck-models` runs nine bench runs
(all but `parity`, which needs the bench models' bit-flip hook) over `rop_top` with the two plain
models of `scripts/xcheck` in place of the bench's, and `make xcheck-models-negative` applies eleven
one-line faults to copies of them, among them a write or a read on the inverted enable, builds one
bench that holds the plain models and all eleven faulty copies side by side (a plusarg selects whose
read data each model passes on), and passes only when the plain selection passes all nine runs and
a bench run fails on each fault. Three more one-line faults (`data_128x64`, `wclk_64x64` and
`wclk_128x64`) pass every bench run: no port of `rop_top` can show them, for reasons read from the
RTL and given in the specification, section Four-state reset check (record
`runs/r21_plain_sram_models_under_the_bench.rst`). `make xcheck` runs `make xcheck-models`
first, so the `xcheck` step of `make signoff` does too; that step and `make xcheck-eco` were run
alone at commit 91bb0c2 and passed (record r22), and `make signoff` as a whole was last run at the release commit 0f3ac9f.

## Tools

The flow uses the tools installed on the machine and the ASAP7 platform under `$FLOW_HOME`:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command (every check of function, logic, timing, layout and decks) |
| Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan, power grid, placement, clock tree, routing, repair, timing views |
| OpenSTA (`sta`) | flat timing of both levels, `make flat` |
| Verilator | the bench (run by `signoff`; over the plain SRAM models by `make xcheck-models`), the top's scan-shift simulation |
| Icarus Verilog | the four-state reset check (`make xcheck`) and the slice's scan-shift simulation |
| rumur (Debian package) | the Murphi models, `make model`, outside CI |
| KLayout | GDS streaming and layout pictures |
| GNU make, Python 3 | the build |

## Use

| Command | What it does |
|---|---|
| `make test` | the CI test: lock, design, bench, coverage and mutants at both levels, the slice through global placement with its checks, `signoff run --early` at both levels, the model cases' index, and the bench over the four-state check's plain SRAM models with its eleven bad inputs; the checks run side by side, four at a time (`CI_JOBS`), the top's function checks first |
| `make slice-place`, `make top-place` | a level through detailed placement, checkpoints in `build/LEVEL/` |
| `make slice-abstract` | the slice's LEF and Liberty views for the top, and its mean register clock latency at each corner |
| `make slice-final`, `make top-final` | a level through clock tree, routing and fill to `build/LEVEL/6_final.gds` (the slice also with post-route repair) |
| `make slice-eco`, `make top-eco` | the timing ECO on the finished layout in two rounds (`6_eco`, then `7_eco` from the first round's extracted wires, ending with a Vt swap of the paths within 5 ps of setup) to `build/LEVEL/7_eco.gds`, the layout that sign-off reads |
| `make signoff` | from a clean checkout: both frozen layouts and the slice views, `signoff run` at both levels and the own checks below, the parity ECO's layouts and the same for them, and the hand-off views. Each step runs in a make of its own once the steps that it needs have passed, up to `SIGNOFF_JOBS` (3) side by side, and a failed step stops only the steps that need it; each step's log and status are in `build/signoff`. `make signoff SIGNOFF_FLAGS=--release` makes every level's `signoff run` a release run, in which nothing may be open |
| `make signoff-slice`, `make signoff-top` | the full `signoff run` of one level on its layout as it stands |
| `make flat` | flat timing of `rop_top` with every slice copy in OpenSTA, func and shift at SS and FF, and the clock report by level |
| `make scanshift-slice`, `make scanshift-top` | a shift through every scan chain of a level's final netlist (`make scanshift-bad` cuts a chain and must fail) |
| `make layout-report` | utilization, channels and threshold-voltage mix of both routed levels |
| `make xcheck` | `make xcheck-models`, then the four-state reset check of `rop_top` in Icarus |
| `make xcheck-models` | the bench's runs but `parity` over `rop_top` with the four-state check's plain SRAM models (`XCHECK_MODELS_BAD=NAME` applies one of the one-line faults listed in `scripts/xcheck/models.sh`) |
| `make xcheck-models-negative` | eleven one-line faults in the plain SRAM models, in one bench build, each of which must fail a bench run while the plain models pass every run (in CI) |
| `make check-floorplan` | the placed slice against the floorplan and scan targets |
| `make pictures` | pictures of the placed and routed levels |
| `make model` | the two Murphi models (about six minutes) |
| `make layout-stages` | the standard cells that each stage of both levels added |
| `make case-index`, `make case-check-negative` | the model cases' index against `tests/cases` (in CI), and the replay seen to fail on a case with a wrong wake cycle |
| `make eco-src` | the parity ECO's patches applied to a copy of the sources in `build/eco/src` |
| `make slice-parity-eco`, `make top-parity-eco` | the parity ECO's layout stages on the signed-off databases, to `build/rop_slice_eco/8_eco.gds` and `build/rop_top_eco/8_eco.gds` |
| `make xcheck-eco` | the four-state reset check of the patched RTL |
| `make eco-layouts` | both ECO layouts (`slice-parity-eco`, then `top-parity-eco`) |
| `make signoff-slice-eco`, `make signoff-top-eco` | the full `signoff run` of an ECO level (`signoff/rop_slice_eco.toml`, `signoff/rop_top_eco.toml`) |
| `make flat-eco`, `make scanshift-slice-eco`, `make scanshift-top-eco`, `make layout-report-eco` | the own checks on the ECO databases, in folders of their own |
| `make mirror-list-bad` | the slice's tree stage given a mirror list with one wrong place, which must stop it (FLW-0142) |
| `make handoff` | GDS, LEF, Liberty at SS, FF and TT, netlists, SPEF and SDC of both levels of the ECO layouts in `build/handoff` (`HANDOFF_SLICE_DB`, `HANDOFF_TOP_DB` select other layouts) |
| `make pin-table` | the pin order document, generated from the routed databases |

`.ci/run` calls `make test`. A stage is redone when the content of one of its sources changes, so a
fresh checkout with a kept `build/` folder reuses what was built.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `models/` | behavioural models of the two SRAM macros, with a bit-flip hook for the bench |
| `tb/` | reference model and top-level bench |
| `model/` | Murphi models of the ordering protocol |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and `flow.mk` |
| `scripts/` | the project's own checks |
| `tests/cases/` | directed cases from the models' counterexamples, with their index |
| `tests/bad_cases/` | a case with a wrong wake cycle, for the negative check |
| `eco/` | the parity ECO: RTL and bench patches, the patched copy's make rules |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `runs/` | run table, run records and pictures |
