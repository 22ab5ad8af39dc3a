#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

cd "$(dirname "$0")/../.."
level="${1:-}"
database="${2:-build/$level/7_eco.odb}"
slice_database="${SCANSHIFT_SLICE_DB:-build/rop_slice/7_eco.odb}"
simulator="${SCANSHIFT_SIM:-icarus}"
bad="${SCANSHIFT_BAD:-}"
limit="${SCANSHIFT_TIMEOUT:-3600}"
build="${SCANSHIFT_DIR:-build/scanshift/$level${bad:+-$bad}}"
here=scripts/scanshift
start=$SECONDS

fail() {
  echo "scanshift: FAIL $*"
  exit 1
}

case "$level" in
  rop_slice) bad_chain="${SCANSHIFT_BAD_CHAIN:-1}" ;;
  rop_top) bad_chain="${SCANSHIFT_BAD_CHAIN:-32}" ;;
  *) fail "level must be rop_slice or rop_top, not '$level'" ;;
esac

# Find the tools
tools=(openroad yosys python3 timeout)
case "$simulator" in
  icarus) tools+=(iverilog vvp) ;;
  verilator) tools+=(verilator make) ;;
  *) fail "unknown SCANSHIFT_SIM=$simulator (icarus or verilator)" ;;
esac
for tool in "${tools[@]}"; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$database" ] || fail "$database is missing"
echo "scanshift: $level from $database with $simulator"
rm -rf "$build"
mkdir -p "$build"

# Trace the chains and write the netlists
trace() {
  local level=$1 database=$2 out=$3 slice_chains=${4:-}
  mkdir -p "$out"
  local status=0
  SCANSHIFT_DB="$database" SCANSHIFT_OUT="$out" SCANSHIFT_LEVEL="$level" SCANSHIFT_SLICE_CHAINS="$slice_chains" \
    timeout "$limit" openroad -threads 1 -exit -no_init -log "$out/chains.log" "$here/chains.tcl" \
    > "$out/trace.out" 2>&1 || status=$?
  grep '^scanshift:' "$out/trace.out" || true
  [ "$status" -eq 0 ] || fail "chain trace of $level, see $out/chains.log"
}
netlists=()
more_chains=()
if [ "$level" = rop_top ]; then
  [ -f "$slice_database" ] || fail "$slice_database is missing"
  trace rop_slice "$slice_database" "$build/slice"
  trace rop_top "$database" "$build" "$build/slice/chains.txt"
  netlists+=("$build/slice/netlist.v")
  more_chains+=("$build/slice/chains.txt")
else
  trace rop_slice "$database" "$build"
fi
netlist="$build/netlist.v"

# Apply a bad input on request
if [ -n "$bad" ]; then
  python3 "$here/shift.py" break --mode "$bad" --chain "$bad_chain" --order "$build/order.txt" \
    --netlist "$netlist" --output "$build/netlist_bad.v"
  netlist="$build/netlist_bad.v"
fi
netlists=("$netlist" "${netlists[@]}")

# Build the cell models from the kit's Liberty
# Only the typical corner is read, because the cell functions are the same in every corner.
libraries=()
for vt in LVT SLVT RVT; do
  for part in AO INVBUF OA SEQ SIMPLE; do
    for file in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${part}_${vt}_TT_nldm_*.lib*; do
      case "$file" in *250407*) continue ;; esac
      [ -f "$file" ] || fail "no $part $vt Liberty in the kit"
      libraries+=("$file")
    done
  done
done
echo "scanshift: writing cell models from ${#libraries[@]} Liberty files"
script="$build/models.ys"
: > "$script"
for file in "${libraries[@]}"; do
  echo "read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch $file" >> "$script"
done
echo "write_verilog -noattr $build/cells.v" >> "$script"
yosys -q -l "$build/models.log" -s "$script" > /dev/null || fail "Yosys cell models, see $build/models.log"
python3 "$here/shift.py" models --defined "$build/cells.v" "$here/sram.sv" "${netlists[@]}" \
  --netlists "${netlists[@]}" --output "$build/wrappers.v"

# Write the testbench
python3 "$here/shift.py" bench --chains "$build/chains.txt" --more-chains "${more_chains[@]}" \
  --netlist "$build/netlist.v" --module "$level" --patterns "$build/patterns.mem" --dump "$build/shift.dump" \
  --bench "$build/scanshift_tb.sv"
sources=("$build/scanshift_tb.sv" "${netlists[@]}" "$build/cells.v" "$build/wrappers.v" "$here/clock_gate.v"
  "$here/sram.sv")

# Compile
echo "scanshift: compiling $((SECONDS - start)) s"
case "$simulator" in
  icarus)
    timeout "$limit" iverilog -g2012 -o "$build/shift.vvp" -s scanshift_tb "${sources[@]}" \
      > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; fail "compile error, see $build/compile.log"; }
    ;;
  verilator)
    # Randomize every initial value, because Verilator has no unknown state to show an unflushed flop.
    timeout "$limit" verilator --binary --timing -j 4 --threads 1 -O1 -Wno-fatal -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique --top-module scanshift_tb -Mdir "$build/obj" "${sources[@]}" \
      > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; fail "compile error, see $build/compile.log"; }

    # Stop on a net with two drivers, because Verilator resolves it to one of them where Icarus shows unknowns
    if grep -A2 'MULTIDRIVEN' "$build/compile.log"; then
      fail "nets with several drivers, see $build/compile.log"
    fi
    ;;
esac

# Simulate
echo "scanshift: simulating $((SECONDS - start)) s"
case "$simulator" in
  icarus) run=(vvp -n "$build/shift.vvp") ;;
  verilator) run=("$build/obj/Vscanshift_tb" +verilator+rand+reset+2 +verilator+seed+7) ;;
esac
if timeout "$limit" "${run[@]}" 2>&1 | tee "$build/shift.log" | grep --line-buffered '^scanshift:'; then
  status=0
else
  status=${PIPESTATUS[0]}
fi
[ "$status" -eq 124 ] && fail "simulator time-out after $limit s"
[ "$status" -eq 0 ] || fail "simulator exit status $status, see $build/shift.log"
grep -q '^scanshift: shift done' "$build/shift.log" || fail "no end of shift in $build/shift.log"

# Judge
echo "scanshift: judging $((SECONDS - start)) s"
status=0
python3 "$here/shift.py" judge --chains "$build/chains.txt" --more-chains "${more_chains[@]}" \
  --dump "$build/shift.dump" > "$build/result.txt" || status=$?
cat "$build/result.txt"
[ "$status" -eq 0 ] || fail "$level, see $build/result.txt"
echo "scanshift: $level PASS in $((SECONDS - start)) s"
