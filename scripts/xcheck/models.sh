#!/usr/bin/env bash
# Reference bench over the plain SRAM models of the four-state check
#
# The four-state reset check simulates rop_top with the two plain SRAM models of this folder, and it drives no
# traffic, so on its own it cannot show that these models read and write as the macros do. This run builds the
# reference bench (tb/rop_tb.sv with tb/rop_ref_model.sv, which checks every ready, wake and register read at the
# ports of rop_top against the reference model) over the same two model files in place of the bench's own models,
# and runs every bench test that these models can serve.
#
# The parity test is not run: it flips a stored bit through a hook that only the bench's own models have, and
# the plain models have no such hook, so it fails on them by construction.
#
# XCHECK_MODELS_BAD names a bad input, a one-line fault in a copy of one model; the run must then fail.
set -euo pipefail

cd "$(dirname "$0")/../.."
bad="${XCHECK_MODELS_BAD:-}"
jobs="${THREADS:-4}"
build="build/xcheck-models/${bad:-plain}"
tests=(workload overlap latency reset_core reset_ahb ahb protocol reuse cases)

fail() {
  echo "xcheck-models: FAIL $*"
  exit 1
}

# Find the tools
for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
mkdir -p "$build"
rm -f "$build"/*.log

# Copy the models, and apply a bad input on request
models="$build/models"
rm -rf "$models"
mkdir -p "$models"
cp scripts/xcheck/fakeregfile_128x64.sv scripts/xcheck/fakeregfile_64x64.sv "$models/"
fault() {
  local file="$1" pattern="$2" replacement="$3" changed
  sed -i "s/$pattern/$replacement/" "$models/$file"
  changed=$(diff "scripts/xcheck/$file" "$models/$file" | grep -c '^>' || true)
  [ "$changed" -eq 1 ] || fail "bad input $bad changed $changed lines of $file, expected 1"
  echo "xcheck-models: bad input $bad, $file:"
  diff "scripts/xcheck/$file" "$models/$file" | grep '^[<>]' || true
}
m64=fakeregfile_64x64.sv
m128=fakeregfile_128x64.sv
case "$bad" in
  "") ;;
  # Read or write on the wrong enable
  wen_64x64) fault $m64 "if (wen_in) begin" "if (!(wen_in)) begin" ;;
  ren_64x64) fault $m64 "if (ren_in) begin" "if (!(ren_in)) begin" ;;
  wen_128x64) fault $m128 "if (wen_in) begin" "if (!(wen_in)) begin" ;;
  ren_128x64) fault $m128 "if (ren_in) begin" "if (!(ren_in)) begin" ;;
  # Keep the masked bits instead of the unmasked ones
  keep_64x64) fault $m64 "(mem\[waddr_in\] & ~wmask_in)" "(mem[waddr_in] \& wmask_in)" ;;
  keep_128x64) fault $m128 "(mem\[waddr_in\] & ~wmask_in)" "(mem[waddr_in] \& wmask_in)" ;;
  # Write the data bits outside the mask too
  data_64x64) fault $m64 "(wdata_in & wmask_in)" "(wdata_in)" ;;
  data_128x64) fault $m128 "(wdata_in & wmask_in)" "(wdata_in)" ;;
  # Read the word at the write address
  raddr_64x64) fault $m64 "rdata_out <= mem\[raddr_in\]" "rdata_out <= mem[waddr_in]" ;;
  raddr_128x64) fault $m128 "rdata_out <= mem\[raddr_in\]" "rdata_out <= mem[waddr_in]" ;;
  # Read or write on the falling clock edge
  rclk_64x64) fault $m64 "posedge rclk" "negedge rclk" ;;
  rclk_128x64) fault $m128 "posedge rclk" "negedge rclk" ;;
  wclk_64x64) fault $m64 "posedge wclk" "negedge wclk" ;;
  wclk_128x64) fault $m128 "posedge wclk" "negedge wclk" ;;
  *) fail "unknown XCHECK_MODELS_BAD=$bad (see the list in $0)" ;;
esac

# Build the bench with the plain models, with the Verilator options of the sign-off's bench build but without
# C++ optimisation, which cuts the build from about 250 s to about 60 s at eight jobs
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
[ -n "$rtl" ] || fail "no RTL files in design.json"
echo "xcheck-models: building the reference bench over $models, log $build/build.log"
# shellcheck disable=SC2086
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module rop_tb --Mdir "$build/obj" -o bench -j "$jobs" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
  tb/rop_tb_pkg.sv "$models/fakeregfile_128x64.sv" "$models/fakeregfile_64x64.sv" $rtl \
  tb/rop_ref_model.sv tb/rop_tb.sv > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; fail "the bench does not build"; }
[ -x "$build/obj/bench" ] || fail "no bench binary in $build/obj"

# Run each test; a test passes only with an exit status of 0, one BENCH PASS line and no BENCH FAIL or ERROR line
failed=()
for test in "${tests[@]}"; do
  log="$build/$test.log"
  status=0
  timeout 300 "$build/obj/bench" +test="$test" +period_ns=1.176 > "$log" 2>&1 || status=$?
  passes=$(grep -cx 'BENCH PASS' "$log" || true)
  fails=$(grep -c '^BENCH FAIL' "$log" || true)
  errors=$(grep -c '^ERROR' "$log" || true)
  if [ "$status" -eq 124 ]; then
    verdict="FAIL, time-out after 300 s"
  elif [ "$status" -ne 0 ]; then
    verdict="FAIL, exit status $status"
  elif [ "$passes" -eq 1 ] && [ "$fails" -eq 0 ] && [ "$errors" -eq 0 ]; then
    verdict="PASS"
  else
    verdict="FAIL, $passes BENCH PASS, $fails BENCH FAIL and $errors ERROR lines"
  fi
  echo "xcheck-models: test $test $verdict"
  if [ "$verdict" != PASS ]; then
    failed+=("$test")
    grep -m 2 '^ERROR' "$log" | cut -c1-200 || true
  fi
done

[ "${#failed[@]}" -eq 0 ] || fail "${#failed[@]} of ${#tests[@]} tests: ${failed[*]}"
echo "xcheck-models: PASS, ${#tests[@]} bench tests over the plain SRAM models"
