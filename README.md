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

The layout figures come from commit 663d40f, run 8 and 9 of the run table in
[runs/table.rst](runs/table.rst) (record `runs/r04_lvt_clock_gate.rst`). The bench and mutation figures
come from the CI run of commit 38bf982, which took 1,224 s from a fresh clone. Every timing figure rests on the abstract SRAM models
(typical views, derated by 10%) and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk` | 850 MHz (1.176 ns) | constrained at 1.176 ns in every stage | constraints/ |
| Slice placed WNS at SS, ideal clocks | no worse than -0.059 ns | -0.0085 ns (TNS -0.046 ns) | run 8 |
| Top placed WNS at SS, ideal clocks | no worse than -0.059 ns | +0.020 ns (TNS 0) | run 9 |
| Slice cells at synthesis | about 23,000 (planned; limit 46,000) | 29,416 at `WQ_DEPTH` 32 | run 8, r01 |
| Top cells of its own at synthesis | about 15,000 (planned; limit 30,000) | 16,215 | run 9, r01 |
| Block cells | about 200,000 | 251,543 (8 x 29,416 + 16,215) | run 8, 9 |
| `WQ_DEPTH` | 32 to 48, planned 40 | 32 (the value nearest 23,000 cells) | r01 |
| Slice outline | 52% utilization, near-square | core 101.47 x 101.52 um, die 105.79 x 105.84 um, 53.8% after placement | run 8 |
| Top die | two rows of four, channels at most 12 um | 490.32 x 248.40 um, channels 10.85 um | run 9 |
| SLVT share | at most 35% of cells | slice 5.4%, top 0.3% | run 8, 9 |
| `FIGURE fragments_per_cycle` | at least 8.0 | 8.0 | bench run `workload` |
| Stall rate, overlapping coverage | follows the depth | 0.563 | bench run `overlap` |
| Intake to wake, release to wake | at most 8 and 7 cycles | 7 and 6, exact | bench run `latency` |
| Mutants (slice, top) | 26 of 30 and 14 of 20 caught | both bars met at both levels | CI |
| Slice routed, setup at SS (sign-off) | at least 0 | -0.0152 ns, 25 endpoints (open) | r06 |
| Slice hold at FF, both modes (sign-off) | at least 0 | +0.0156 ns | r06 |
| Slice static IR drop | at most 1.0% | 0.89% (estimate) | r06 |
| Slice DRC, LVS, routing, equivalence, gate-level bench, coverage | clean | pass | r06 |
| Top clock tree, routing, GDS, sign-off, flat timing | sign-off limits | not run yet | |

Closed: the RTL of both levels at full size, the reference model and the bench (twelve runs, all
passing), the mutation check at both levels, the Murphi models, synthesis, scan swap and stitching,
floorplans, power grids and placement of both levels at 850 MHz within 5% of the period. The slice
is routed to GDS (`make slice-final`), and its full `signoff run` passes every check but setup
(-15.2 ps at SS on 25 endpoints) and the run record (record r06, runs 10 and 11, built with the flow
of commit 0dcf0f9).

Open: the slice's last setup paths, its views from the routed layout, the top's clock tree, routing,
GDS and sign-off, flat timing across the hierarchy, coverage in CI, the own scripts for scan shift,
four-state simulation and layout measurements, RTL freeze and the parity ECO. The design is not
signed off. `signoff/pending` lists the open items that the checks see, with their figures.

## Tools

The flow uses the tools installed on the machine and the ASAP7 platform under `$FLOW_HOME`:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command (every check of function, logic, timing, layout and decks) |
| Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan, power grid, placement, repair, timing views |
| Verilator | the bench (run by `signoff`) |
| rumur (Debian package) | the Murphi models, `make model`, outside CI |
| KLayout | layout pictures |
| GNU make, Python 3 | the build |

## Use

| Command | What it does |
|---|---|
| `make test` | the CI test: lock, design, bench and mutants at both levels, the slice through global placement with its checks, `signoff run --early` at both levels |
| `make slice-place`, `make top-place` | a level through detailed placement, checkpoints in `build/LEVEL/` |
| `make slice-abstract` | the slice's LEF and Liberty views for the top |
| `make slice-final` | the slice through clock tree, routing, post-route repair and fill to `build/rop_slice/6_final.gds` |
| `signoff run signoff/rop_slice.toml` | the slice's full sign-off on that layout (about 15 minutes) |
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
