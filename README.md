# kosciuszko-rop interlock

The interlock enforces raster order for programmable 8x multisample resolve in one shader cluster of
a render backend. It accepts up to eight fragments a cycle from the rasterizer on its west edge and
wakes each fragment on its east edge once no older fragment that is waiting or in its critical
section covers any of its samples. It is built on ASAP7 at 850 MHz as eight identical hardened slices
(`rop_slice`, each with four `fakeregfile_128x64` scoreboard banks and one `fakeregfile_64x64`
release table) and a top level (`rop_top`) with the edge registers, dispatch, wake lanes and an
AHB-Lite register block.

![Placed slice](runs/pictures/rop_slice_placed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports, registers and transfer rules are in
[doc/interface.rst](doc/interface.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

## Status

The placed-layout figures come from commit 663d40f, runs 8 and 9 of the run table in
[runs/table.rst](runs/table.rst) (record `runs/r04_lvt_clock_gate.rst`), and the routed slice's
figures from record `runs/r06_slice_first_signoff.rst` (runs 10 and 11, flow of commit 0dcf0f9).
Commit 741e3b3 then changed the release queue's RTL without a change of function (record
`runs/r07_release_lane_fix.rst`); its slice reached run 12 at placement, run 13 at global route and run
14 at detailed route, where the finish step stopped on DRT-1231, and has no sign-off run yet. The bench, coverage and mutation figures come from the CI run of commit 674253b (1,309 s from a
fresh clone); the earlier figures came from commit 38bf982,
and the slice's bench and mutants passed again on commit 741e3b3. Every timing figure rests on the
abstract SRAM models (typical views, derated by 10%) and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk` | 850 MHz (1.176 ns) | constrained at 1.176 ns in every stage | constraints/ |
| Slice placed WNS at SS, ideal clocks | no worse than -0.059 ns | -0.0022 ns (TNS -0.002 ns) | run 12 |
| Top placed WNS at SS, ideal clocks | no worse than -0.059 ns | +0.020 ns (TNS 0) | run 9 |
| Slice cells at synthesis | about 23,000 (planned; limit 46,000) | 30,907 at `WQ_DEPTH` 32 | run 12, r07 |
| Top cells of its own at synthesis | about 15,000 (planned; limit 30,000) | 16,215 | run 9, r01 |
| Block cells | about 200,000 | 263,471 (8 x 30,907 + 16,215) | run 9, 12 |
| `WQ_DEPTH` | 32 to 48, planned 40 | 32 (the value nearest 23,000 cells) | r01 |
| Slice outline | 52% utilization, near-square | core 101.47 x 101.52 um, die 105.79 x 105.84 um, 53.7% after placement | run 12 |
| Slice utilization on the routed layout | 52% planned (own tolerance 5 points) | 57.7%, standard cells and macros over the core (open) | r07, on run 11 |
| Top die | two rows of four, channels at most 12 um | 490.32 x 248.40 um, channels 10.854 um | run 9, r07 |
| SLVT share | at most 35% of cells | slice 6.5% routed, top 0.3% placed | r07 |
| `FIGURE fragments_per_cycle` | at least 8.0 | 8.0 | bench run `workload` |
| Stall rate, overlapping coverage | follows the depth | 0.563 | bench run `overlap` |
| Intake to wake, release to wake | at most 8 and 7 cycles | 7 and 6, exact | bench run `latency` |
| Mutants (slice, top) | 26 of 30 and 14 of 20 caught | both bars met at both levels | CI |
| Coverage (slice, top) | the specification's bars | pass at both levels | r06, CI |
| Slice routed, setup at SS (sign-off) | at least 0 | -0.0152 ns, 25 endpoints (open) | r06 |
| Slice setup at SS after global route and repair | at least 0 | -0.0453 ns, grant register to eligibility (open) | run 13 |
| Slice hold at FF, both modes (sign-off) | at least 0 | +0.0156 ns | r06 |
| Slice static IR drop | at most 1.0% | 0.89% (estimate) | r06 |
| Slice DRC, LVS, routing, equivalence, gate-level bench, coverage | clean | pass | r06 |
| Top clock tree, routing, GDS, sign-off, flat timing | sign-off limits | not run yet | |

Closed: the RTL of both levels at full size, the reference model and the bench (twelve runs, all
passing), the mutation and coverage checks at both levels, the Murphi models, synthesis, scan swap
and stitching, floorplans, power grids and placement of both levels at 850 MHz within 5% of the
period. The slice is routed to GDS (`make slice-final`), and the full `signoff run` of record r06
passed every check but setup and the run record. The slice's views for the top are written from the
routed slice, one session a corner.

Open: the slice's setup at SS (after the release lane fix of commit 741e3b3 the worst paths run from
the grant register into the wait queue's eligibility and back into the grant register), the routed
slice's utilization against the plan's 52%, the top's clock tree, routing, GDS and sign-off, flat
timing across the hierarchy, the own scan-shift script, `make signoff`, RTL freeze and the parity
ECO. The RTL is not frozen and the design is not signed off. `signoff/pending` lists the open items
that the checks see, with their figures.

Own checks outside CI: `make layout-report` (utilization, channels and threshold-voltage mix of the
routed databases; it fails today on the slice's utilization and on the missing routed top) and
`make xcheck` (a four-state Icarus run of `rop_top` in which no control output may be unknown after
reset).

## Tools

The flow uses the tools installed on the machine and the ASAP7 platform under `$FLOW_HOME`:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command (every check of function, logic, timing, layout and decks) |
| Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan, power grid, placement, repair, timing views |
| Verilator | the bench (run by `signoff`) |
| Icarus Verilog | the four-state reset check, `make xcheck` |
| rumur (Debian package) | the Murphi models, `make model`, outside CI |
| KLayout | layout pictures |
| GNU make, Python 3 | the build |

## Use

| Command | What it does |
|---|---|
| `make test` | the CI test: lock, design, bench, coverage and mutants at both levels, the slice through global placement with its checks, `signoff run --early` at both levels |
| `make slice-place`, `make top-place` | a level through detailed placement, checkpoints in `build/LEVEL/` |
| `make slice-abstract` | the slice's LEF and Liberty views for the top |
| `make slice-final` | the slice through clock tree, routing, post-route repair and fill to `build/rop_slice/6_final.gds` |
| `signoff run signoff/rop_slice.toml` | the slice's full sign-off on that layout (about 15 minutes) |
| `make layout-report` | utilization, channels and threshold-voltage mix of both routed levels |
| `make xcheck` | the four-state reset check of `rop_top` in Icarus |
| `make check-floorplan` | the placed slice against the floorplan and scan targets |
| `make pictures` | pictures of the placed slice and the top |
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
