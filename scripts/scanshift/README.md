# Scan shift simulation

Every flop of the interlock is a muxed scan flop (SDFH), stitched into chains after global placement. The slice
has four chains on `clk`. The top has chains 32 and 33 on `clk`, chain 34 on `hclk`, and chains 0 to 31, where
chain 4n+k runs through chain k of slice `g_slice[n].u_slice`. The SDFH cell has only a QN output, so each stage
inverts.

The shift simulation traces the chains in a database, writes its netlist with `write_verilog`, and shifts a pattern
through every chain at once in a gate-level simulation with `scan_en` asserted and both resets released.

## Running

You run it from the repository root:

```
make scanshift-slice
make scanshift-top
make scanshift-bad
```

| Variable | Default | Meaning |
| --- | --- | --- |
| `SCANSHIFT_SLICE_DB` | `build/rop_slice/7_eco.odb` | Slice database, also read for the slices of the top |
| `SCANSHIFT_TOP_DB` | `build/rop_top/7_eco.odb` | Top database |
| `SCANSHIFT_SLICE_SIM` | `icarus` | Simulator of the slice (`icarus` or `verilator`) |
| `SCANSHIFT_TOP_SIM` | `verilator` | Simulator of the top |
| `SCANSHIFT_BAD` | empty | Bad input applied to the netlist copy (`cut` or `short`) |

Any database from `3_1_place_gp.odb` on holds the chains. For example, you can shift the placed slice with
`make scanshift-slice SCANSHIFT_SLICE_DB=build/rop_slice/3_place.odb`. The results go to
`build/scanshift/LEVEL`, or `build/scanshift/LEVEL-BAD` for a bad input.

## Checks

The trace starts at each `scan_out` port and follows the driver of each net back to the matching `scan_in` port.
It passes through SDFH flops (QN to SI), buffers and inverters, and at the top through the hard slices. The run
fails when:

- a chain ends anywhere but its own `scan_in` port, meets a cell of another kind, or loops,
- a scan flop is on no chain or on two,
- a net other than a scan port's own net carries that port's name, because the written netlist then joins them,
- a chain of the level's own flops holds fewer than 90% of its share of its clock's flops,
- a top chain 4n+k does not run through chain k of slice n alone.

The stitch splits each clock's flops into equal shares, off by at most a run of flops that stay together, so a
chain under 90% of its share has lost flops.

The testbench drives a walking one, a walking zero and a pseudo-random sequence into each chain for twice the
longest chain plus 192 cycles. After the first L cycles of a chain of length L, `scan_out` must equal `scan_in`
delayed by exactly L cycles and inverted when the chain holds an odd number of inverting stages. Any difference or
unknown bit fails the chain. The table also gives the delay and polarity that the chain really shows, or `none`.

## Cell models

The cell models are written by Yosys from the typical-corner Liberty of the PDK into the build folder at each run.
The ICG cells are modelled by hand in `clock_gate.v`, because their Liberty gives no function that Yosys reads.
`sram.sv` holds plain models of both SRAM macros. Pinless physical cells get empty modules.

## Bad inputs

`SCANSHIFT_BAD=cut` ties low the SI pin of the middle flop of chain 1 (chain 32 at the top) in the netlist copy.
`SCANSHIFT_BAD=short` moves that SI pin to the QN of the flop three stages earlier, so two flops drop out of the
chain. The trace still reads the intact database, so both runs must fail in the simulation.

Note that Verilator has no unknown state. Every initial value is randomized instead, so an unflushed flop shows up
as a mismatch rather than an unknown bit. Verilator also resolves a net with two drivers to one of them, so the run
stops when Verilator reports such a net (MULTIDRIVEN).
