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

The slice figures below come from run 29 of the run table in [runs/table.rst](runs/table.rst),
the top's from run 30, with the flow of commit cb700e0 (record
`runs/r12_slices_lined_up_and_eco_repairs.rst`). The slice's stages up to `6_final` were built from
a fresh clone of commit 5c8cc13, whose scripts build the same stages (its slice clock tree database
equals the one that commit cb700e0 builds, bit for bit); every stage ran at 8 threads. Bench,
coverage and mutation figures come from the CI run of commit cb700e0 (1,267 s from a fresh clone,
beside other runs). Every timing, power and IR figure rests on the abstract SRAM models (typical
views, derated by 10%) and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk` | 850 MHz (1.176 ns) | constrained at 1.176 ns in every stage | constraints/ |
| Slice cells at synthesis | about 23,000 (planned; limit 46,000) | 30,786 at `WQ_DEPTH` 32 | run 15 |
| Top cells of its own at synthesis | about 15,000 (planned; limit 30,000) | 16,215 | run 19 |
| Block cells | about 200,000 | 262,503 (8 x 30,786 + 16,215) | runs 15, 19 |
| Slice outline | 52% utilization, near-square | core 102.492 x 102.600 um, die 106.812 x 106.920 um | run 15 |
| Slice utilization on the routed layout | 52% planned (own tolerance 5 points) | 58.2%, standard cells and macros over the core (open); standard cells alone fill 52.0% of the core outside the macros | run 29 |
| Top outline | two rows of four, channels at most 12 um | die 495.504 x 250.560 um, core 493.344 x 248.400 um, channels 11.124 um | run 24 |
| SLVT share | at most 35% of cells | slice 4.4%, top 0.6% on the final layouts | runs 29, 30 |
| Slice sign-off (`make signoff-slice`, func and shift) | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass (DRC, LVS, routing, equivalence, gate-level bench, power, IR among them); slack open; electrical and clocks fail only on their pending rows for slew and clock slew, now removed | run 29 |
| Slice setup and hold at sign-off | at least 0 | setup -0.0098 ns at SS (87 endpoints, release FIFO registers; open), hold +0.0026 ns at FF | run 29 |
| Slice slew, capacitance, clock slew | sign-off limits | all pass (run 26 had 7 slew pins, and clock slew of 66.4 ps on 14 pins) | run 29 |
| Slice static IR drop | at most 1.0% | 0.62%, 4.36 mV (estimate), 42.7 mW | run 29 |
| Slice scan chains, shift simulation | every chain shifts | 4 chains of 844, 843, 844 and 843 flops pass (127 s) | run 29 |
| Top clock tree | balanced against the slice views, slices lined up with the top | the slices' registers within 2.4 to 8.2 ps of the top's mean at the tree (estimated); on the final layouts the slice copies' means lie 1.5 to 23.5 ps after the top's (46 to 102 ps before it in runs 26 and 28), and the top's registers spread over 106.7 ps (open) | run 30 |
| Top routing and GDS | no overflow, no violations | global route 0 overflow, detailed route and both ECO rounds 0 violations, GDS with the slice GDS merged | run 30 |
| Top sign-off (`make signoff-top`, func and shift) | SIGNOFF PASS | SIGNOFF FAIL: 30 min, 25 checks pass (DRC, LVS, routing, equivalence, gate-level simulation, IR, power 351.8 mW among them); slack, clocks and electrical fail; levels and record are open | run 30 |
| Top setup and hold at sign-off | at least 0 | setup -0.0191 ns at SS (9 endpoints, `frag_data` into `a_match`; open), hold +0.0088 ns at FF | run 30 |
| Top port skew, slew and clock slew | 0.0588 ns, 0.32 ns, 60 ps | port skew 0.0655 ns at SS (open), one slew pin at 0.424 ns (open), clock slew passes | run 30 |
| Top static IR drop | at most 2.0% | 0.79%, 5.56 mV (estimate) | run 30 |
| Top scan chains, shift simulation | every chain shifts | 35 chains pass (`make scanshift-top`, 394 s) | run 30 |
| Flat timing, both levels (`make flat`) | at least 0 | hold passes at SS and FF in both modes (was -41.3 ps); setup -34.3 ps at SS in the functional mode (738 endpoints, `frag_data` inputs into `a_match`; open) | runs 29, 30 |
| `FIGURE fragments_per_cycle` | at least 8.0 | 8.0 | bench run `workload` |
| Stall rate, overlapping coverage | follows the depth | 0.563 | bench run `overlap` |
| Intake to wake, release to wake | at most 8 and 7 cycles | 7 and 6, exact | bench run `latency` |
| Mutants (slice, top) | 26 of 30 and 14 of 20 caught | both bars met at both levels | CI |
| Coverage (slice, top) | the specification's bars | pass at both levels | CI |

Closed: the RTL of both levels at full size and frozen, the reference model and the bench, the
mutation and coverage checks at both levels (in CI), the Murphi models, synthesis, scan swap and
stitching, floorplans, power grids, placement, clock trees (at the top with the slices' registers
lined up with its own), global and detailed routing and a GDS at both levels, the slice views for
the top (one session a corner, from the ECO layout, with the slice's mean clock latency), a timing
ECO in two rounds on the finished layout at both levels, and a full `signoff run` at both levels in
both modes. Both levels' scan chains shift in simulation, and flat timing has run across the
hierarchy, where hold now passes everywhere. At the slice, every check of its own passes at
sign-off except setup (hold, slew, capacitance, clock slew, IR drop, DRC, LVS and the gate-level
bench among them). At the top, hold, clock slew, IR drop, DRC, LVS and the gate-level simulations
pass.

Open: the slice's setup miss (-9.8 ps at 87 endpoints) and its utilization against the plan; the
top's setup miss (-19.1 ps at 9 endpoints), port skew (0.0655 ns against 0.0588) and one slew pin,
all three of which passed in run 28 with the flow before the slices were lined up and the ECO
changed (the top's second ECO round measured some 25 ps worse than its first in run 30 and in trial
run 31); flat setup at the `frag_data` inputs (-34.3 ps); a slew limit on the slice views' input
pins, which neither the flow nor sign-off now bounds (trial run 31 left a 405.7 ps wire into a
slice's scan input); an uninterrupted run of `make signoff` from a
clean checkout (the one started this time was stopped by mistake in the slice's ECO; the stage times
of runs 29 and 30 add up to about 3 h 14 min at 8 threads, 2 h 20 min of it for the layouts); and
the parity ECO. The design is not signed off.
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
| `make slice-abstract` | the slice's LEF and Liberty views for the top, and its mean register clock latency at each corner |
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
