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
[doc/interface.rst](doc/interface.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

## Status

The RTL is frozen at commit 59db2ec. Its last change took the grant set off the front of the
scoreboard queues' room, the slice's worst setup loop at global route (record
`runs/r08_grant_loop_and_first_top.rst`). After freeze, an RTL change needs a reason from a report,
a review or a failing test.

The slice figures below come from run 26 of the run table in [runs/table.rst](runs/table.rst),
the top's from run 28 (run 27 again through a changed ECO), with the flow of commit ce5cd8b
(record
`runs/r11_balanced_top_tree_and_two_eco_rounds.rst`). The slice's stages up to its first ECO round
were built from a fresh clone of commit c10c938 at a fixed 8 threads. The later changes to those
stages' scripts (global placement and the clock tree) act on the top alone, and the ECO's change
acts only where a slew repair stops, which the first round did not meet. Bench, coverage and mutation figures come from the CI run of commit 6c260cb
(2,471 s from a fresh clone, beside other runs; 15152bf took 1,924 s). Every timing,
power and IR figure rests on the abstract SRAM models (typical views, derated by 10%) and is an
estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk` | 850 MHz (1.176 ns) | constrained at 1.176 ns in every stage | constraints/ |
| Slice cells at synthesis | about 23,000 (planned; limit 46,000) | 30,786 at `WQ_DEPTH` 32 | run 15 |
| Top cells of its own at synthesis | about 15,000 (planned; limit 30,000) | 16,215 | run 19 |
| Block cells | about 200,000 | 262,503 (8 x 30,786 + 16,215) | runs 15, 19 |
| Slice outline | 52% utilization, near-square | core 102.492 x 102.600 um, die 106.812 x 106.920 um | run 15 |
| Slice utilization on the routed layout | 52% planned (own tolerance 5 points) | 58.1%, standard cells and macros over the core (open) | run 26 |
| Top outline | two rows of four, channels at most 12 um | die 495.504 x 250.560 um, core 493.344 x 248.400 um, channels 11.124 um | run 24 |
| SLVT share | at most 35% of cells | slice 4.6%, top 0.7% on the final layouts | runs 26, 27 |
| Slice sign-off (`make signoff-slice`, func and shift) | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass (DRC, LVS, routing, equivalence, gate-level bench, power, IR among them); slack and electrical fail, clocks open | run 26 |
| Slice setup and hold at sign-off | at least 0 | setup -0.0212 ns at SS (one endpoint, the `scan_in[0]` port into an SI pin; open), hold +0.0007 ns at FF | run 26 |
| Slice slew, capacitance, clock slew | sign-off limits | 7 pins over 0.32 ns at SS (worst 0.394 ns; open), capacitance passes, clock slew 66.4 ps at TT against 60 on 14 pins (open) | run 26 |
| Slice static IR drop | at most 1.0% | 0.62%, 4.36 mV (estimate), 42.7 mW | run 26 |
| Slice scan chains, shift simulation | every chain shifts | 4 chains of 844, 843, 844 and 843 flops pass (135 s) | run 26 |
| Top clock tree | balanced against the slice views | mean register arrival 574.3 ps at SS on the final layout, clock skew 0.0655 ns at sign-off; the registers spread over 62.4 ps in the flat clock report of run 28 (150.5 ps in run 25) | run 27 |
| Top routing and GDS | no overflow, no violations | global route 0 overflow, detailed route and both ECO rounds 0 violations, GDS with the slice GDS merged | runs 27, 28 |
| Top sign-off (`make signoff-top`, func and shift) | SIGNOFF PASS | SIGNOFF FAIL: 49 min, 27 checks pass (clocks, slack, electrical, DRC, LVS, routing, equivalence, gate-level simulation, IR, power 351.6 mW among them); clocks fails only on its stale pending row for clock slew, now removed, and levels and record are open on the slice's report | run 28 |
| Top setup and hold at sign-off | at least 0 | setup +0.0046 ns at SS, hold +0.0104 ns at FF | run 28 |
| Top port skew and clock slew | 0.0588 ns, 60 ps | port skew 0.0461 ns, clock slew passes (the reset synchronizer's first stage now has its own clock buffer) | run 28 |
| Top static IR drop | at most 2.0% | 0.76%, 5.29 mV (estimate) | run 28 |
| Top scan chains, shift simulation | every chain shifts | 35 chains pass (`make scanshift-top`, 725 s) | run 28 |
| Flat timing, both levels (`make flat`) | at least 0 | setup -23.8 ps at SS (7 endpoints, all wake outputs), hold -41.3 ps at SS (236 endpoints) and -18.7 ps at FF (242), worst at edge registers behind input ports (open) | runs 26, 28 |
| `FIGURE fragments_per_cycle` | at least 8.0 | 8.0 | bench run `workload` |
| Stall rate, overlapping coverage | follows the depth | 0.563 | bench run `overlap` |
| Intake to wake, release to wake | at most 8 and 7 cycles | 7 and 6, exact | bench run `latency` |
| Mutants (slice, top) | 26 of 30 and 14 of 20 caught | both bars met at both levels | CI |
| Coverage (slice, top) | the specification's bars | pass at both levels | CI |

Closed: the RTL of both levels at full size and frozen, the reference model and the bench, the
mutation and coverage checks at both levels (in CI), the Murphi models, synthesis, scan swap and
stitching, floorplans, power grids, placement, clock trees, global and detailed routing and a GDS at
both levels, the slice views for the top (one session a corner, from the ECO layout), a timing ECO
in two rounds on the finished layout at both levels, and a full `signoff run` at both levels in both
modes. Both levels' scan chains shift in simulation, and flat timing has run across the hierarchy.
At the top, every check of its own passes at sign-off (setup, hold, port skew, clock slew,
electrical, IR drop, DRC, LVS and the gate-level simulations among them); levels and record stay
open on the slice's report. At the slice, hold, capacitance, IR drop, DRC, LVS and the gate-level bench pass.

Open: the slice's setup miss (-21.2 ps at one endpoint), 7 slew pins and clock slew (66.4 ps on
14 pins); the slice's utilization against the plan; flat timing, whose misses lie at ports budgeted from a mean over both
levels; a completed run of `make signoff` from a clean checkout and its run time (not run this
time; an estimate from the stage times of the clean run of commit c10c938, which reached the top's
ECO in about 4 h 17 min beside other runs, and of runs 26 and 27 puts it at over six hours at 8
threads with two ECO rounds at each level); and the parity ECO. The design is not signed off.
`signoff/pending` lists the open items with their figures.

Own checks outside CI, run by `make signoff`: `make layout-report` (utilization, channels and
threshold-voltage mix; it fails on the slice's utilization), `make xcheck` (a four-state Icarus run
of `rop_top` in which no control output may be unknown after reset), `make scanshift-slice` and
`make scanshift-top`, and `make flat` (flat OpenSTA timing and the clock report). Each was seen to
fail on a bad input.

## Tools

The flow uses the tools installed on the machine and the ASAP7 platform under `$FLOW_HOME`:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command (every check of function, logic, timing, layout and decks) |
| Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan, power grid, placement, clock tree, routing, repair, timing views |
| OpenSTA (`sta`) | flat timing of both levels, `make flat` |
| Verilator | the bench (run by `signoff`), the top's scan-shift simulation |
| Icarus Verilog | the four-state reset check (`make xcheck`) and the slice's scan-shift simulation |
| rumur (Debian package) | the Murphi models, `make model`, outside CI |
| KLayout | GDS streaming and layout pictures |
| GNU make, Python 3 | the build |

## Use

| Command | What it does |
|---|---|
| `make test` | the CI test: lock, design, bench, coverage and mutants at both levels, the slice through global placement with its checks, `signoff run --early` at both levels |
| `make slice-place`, `make top-place` | a level through detailed placement, checkpoints in `build/LEVEL/` |
| `make slice-abstract` | the slice's LEF and Liberty views for the top |
| `make slice-final`, `make top-final` | a level through clock tree, routing and fill to `build/LEVEL/6_final.gds` (the slice also with post-route repair) |
| `make slice-eco`, `make top-eco` | the timing ECO on the finished layout in two rounds (`6_eco`, then `7_eco` from the first round's extracted wires) to `build/LEVEL/7_eco.gds`, the layout that sign-off reads |
| `make signoff` | both layouts and the slice views from a clean checkout, then `signoff run` at both levels and the own checks below, continuing past a failed step |
| `make signoff-slice`, `make signoff-top` | the full `signoff run` of one level on its layout as it stands |
| `make flat` | flat timing of `rop_top` with every slice copy in OpenSTA, func and shift at SS and FF, and the clock report by level |
| `make scanshift-slice`, `make scanshift-top` | a shift through every scan chain of a level's final netlist (`make scanshift-bad` cuts a chain and must fail) |
| `make layout-report` | utilization, channels and threshold-voltage mix of both routed levels |
| `make xcheck` | the four-state reset check of `rop_top` in Icarus |
| `make check-floorplan` | the placed slice against the floorplan and scan targets |
| `make pictures` | pictures of the placed and routed levels |
| `make model` | the two Murphi models (about six minutes) |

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
| `tests/cases/` | directed cases from the models' counterexamples |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `runs/` | run table, run records and pictures |
