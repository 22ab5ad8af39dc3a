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
#
# XCHECK_MODELS_NEGATIVE lists bad inputs that must each fail: one bench is built for all of them, in which each
# model is a wrapper that holds the plain model and every listed faulty copy of it, side by side on the same
# inputs, and passes on the read data of the one that +xcheck_bad=N selects (0 the plain model, N the N-th bad
# input). The run passes only when the plain selection passes every test and each bad input fails at least one.
set -euo pipefail

cd "$(dirname "$0")/../.."
bad="${XCHECK_MODELS_BAD:-}"
negative="${XCHECK_MODELS_NEGATIVE:-}"
jobs="${THREADS:-4}"
[ -z "$bad" ] || [ -z "$negative" ] || { echo "xcheck-models: FAIL XCHECK_MODELS_BAD and XCHECK_MODELS_NEGATIVE both set"; exit 1; }
if [ -n "$negative" ]; then
  build="build/xcheck-models/negative"
else
  build="build/xcheck-models/${bad:-plain}"
fi
tests=(workload overlap latency reset_core reset_ahb ahb protocol reuse cases)

# Print the reason on standard error, which a command substitution does not capture, and stop
fail() {
  echo "xcheck-models: FAIL $*" >&2
  exit 1
}

# Find the tools
for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
mkdir -p "$build"
rm -rf "$build"/*.log "$build"/runs

# Apply bad input $1 to the copy of its model in folder $2; print the model's file name
m64=fakeregfile_64x64.sv
m128=fakeregfile_128x64.sv
apply_fault() {
  local name="$1" dir="$2" file pattern replacement changed
  case "$name" in
    # Read or write on the wrong enable
    wen_64x64) file=$m64 pattern="if (wen_in) begin" replacement="if (!(wen_in)) begin" ;;
    ren_64x64) file=$m64 pattern="if (ren_in) begin" replacement="if (!(ren_in)) begin" ;;
    wen_128x64) file=$m128 pattern="if (wen_in) begin" replacement="if (!(wen_in)) begin" ;;
    ren_128x64) file=$m128 pattern="if (ren_in) begin" replacement="if (!(ren_in)) begin" ;;
    # Keep the masked bits instead of the unmasked ones
    keep_64x64) file=$m64 pattern="(mem\[waddr_in\] & ~wmask_in)" replacement="(mem[waddr_in] \& wmask_in)" ;;
    keep_128x64) file=$m128 pattern="(mem\[waddr_in\] & ~wmask_in)" replacement="(mem[waddr_in] \& wmask_in)" ;;
    # Write the data bits outside the mask too
    data_64x64) file=$m64 pattern="(wdata_in & wmask_in)" replacement="(wdata_in)" ;;
    data_128x64) file=$m128 pattern="(wdata_in & wmask_in)" replacement="(wdata_in)" ;;
    # Read the word at the write address
    raddr_64x64) file=$m64 pattern="rdata_out <= mem\[raddr_in\]" replacement="rdata_out <= mem[waddr_in]" ;;
    raddr_128x64) file=$m128 pattern="rdata_out <= mem\[raddr_in\]" replacement="rdata_out <= mem[waddr_in]" ;;
    # Read or write on the falling clock edge
    rclk_64x64) file=$m64 pattern="posedge rclk" replacement="negedge rclk" ;;
    rclk_128x64) file=$m128 pattern="posedge rclk" replacement="negedge rclk" ;;
    wclk_64x64) file=$m64 pattern="posedge wclk" replacement="negedge wclk" ;;
    wclk_128x64) file=$m128 pattern="posedge wclk" replacement="negedge wclk" ;;
    *) fail "unknown bad input $name (see the list in $0)" ;;
  esac
  cp "scripts/xcheck/$file" "$dir/$file"
  sed -i "s/$pattern/$replacement/" "$dir/$file"
  changed=$(diff "scripts/xcheck/$file" "$dir/$file" | grep -c '^>' || true)
  [ "$changed" -eq 1 ] || fail "bad input $name changed $changed lines of $file, expected 1"
  echo "xcheck-models: bad input $name, $file:" >&2
  diff "scripts/xcheck/$file" "$dir/$file" | grep '^[<>]' >&2 || true
  echo "$file"
}

# Copy the models, and apply a bad input on request
models="$build/models"
rm -rf "$models"
mkdir -p "$models"
cp scripts/xcheck/$m128 scripts/xcheck/$m64 "$models/"
[ -z "$bad" ] || apply_fault "$bad" "$models" > /dev/null

# For a negative run: each model file becomes a wrapper around the plain model and its faulty copies
read -r -a bad_inputs <<< "$negative"
if [ -n "$negative" ]; then
  for module in fakeregfile_64x64 fakeregfile_128x64; do
    mv "$models/$module.sv" "$models/${module}_plain.sv"
    sed -i "s/^module $module (/module ${module}_plain (/" "$models/${module}_plain.sv"
  done
  declare -A variants=([fakeregfile_64x64]="" [fakeregfile_128x64]="")
  for ((i = 0; i < ${#bad_inputs[@]}; i++)); do
    name="${bad_inputs[$i]}"
    for ((j = 0; j < i; j++)); do
      [ "${bad_inputs[$j]}" != "$name" ] || fail "bad input $name listed twice"
    done
    mkdir -p "$models/$name"
    file=$(apply_fault "$name" "$models/$name")
    module="${file%.sv}"
    sed -i "s/^module $module (/module ${module}_$name (/" "$models/$name/$file"
    changed=$(diff "scripts/xcheck/$file" "$models/$name/$file" | grep -c '^>' || true)
    [ "$changed" -eq 2 ] || fail "bad input $name differs from $file in $changed lines after renaming, expected 2"
    variants[$module]+=" $((i + 1)):$name"
  done
  for module in fakeregfile_64x64 fakeregfile_128x64; do
    depth=${module#fakeregfile_}
    depth=${depth%x64}
    abits=$([ "$depth" -eq 64 ] && echo 6 || echo 7)
    count=$(wc -w <<< "${variants[$module]}")
    {
      echo "// Generated by scripts/xcheck/models.sh for a negative run: do not edit"
      echo "// $module with its plain model and $count faulty copies on the same inputs; +xcheck_bad=N selects the read data"
      echo "module $module ("
      echo "    input  logic        rclk,"
      echo "    input  logic        wclk,"
      echo "    input  logic        ren_in,"
      echo "    input  logic [$((abits - 1)):0]  raddr_in,"
      echo "    output logic [63:0] rdata_out,"
      echo "    input  logic        wen_in,"
      echo "    input  logic [$((abits - 1)):0]  waddr_in,"
      echo "    input  logic [63:0] wdata_in,"
      echo "    input  logic [63:0] wmask_in"
      echo ");"
      echo "    int unsigned bad;"
      echo "    initial begin"
      echo "        if (!\$value\$plusargs(\"xcheck_bad=%d\", bad)) \$fatal(1, \"no +xcheck_bad=N\");"
      echo "        if (bad > ${#bad_inputs[@]}) \$fatal(1, \"+xcheck_bad=%0d is not a bad input\", bad);"
      echo "    end"
      echo "    logic [63:0] rdata [0:$count];"
      echo "    ${module}_plain u_plain (.rclk, .wclk, .ren_in, .raddr_in, .rdata_out(rdata[0]), .wen_in, .waddr_in,"
      echo "        .wdata_in, .wmask_in);"
      k=1
      for entry in ${variants[$module]}; do
        echo "    ${module}_${entry#*:} u_${entry#*:} (.rclk, .wclk, .ren_in, .raddr_in, .rdata_out(rdata[$k]), .wen_in,"
        echo "        .waddr_in, .wdata_in, .wmask_in);"
        k=$((k + 1))
      done
      echo "    always_comb begin"
      echo "        case (bad)"
      k=1
      for entry in ${variants[$module]}; do
        echo "            ${entry%%:*}: rdata_out = rdata[$k];"
        k=$((k + 1))
      done
      echo "            default: rdata_out = rdata[0];"
      echo "        endcase"
      echo "    end"
      echo "endmodule"
    } > "$models/$module.sv"
  done
fi
model_files=$(find "$models" -name '*.sv' | sort)

# Build the bench with the plain models, with the Verilator options of the sign-off's bench build but without
# C++ optimisation, which cuts the build from about 250 s to about 60 s at eight jobs
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
[ -n "$rtl" ] || fail "no RTL files in design.json"
echo "xcheck-models: building the reference bench over $models, log $build/build.log"
# shellcheck disable=SC2086
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module rop_tb --Mdir "$build/obj" -o bench -j "$jobs" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
  tb/rop_tb_pkg.sv $model_files $rtl \
  tb/rop_ref_model.sv tb/rop_tb.sv > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; fail "the bench does not build"; }
[ -x "$build/obj/bench" ] || fail "no bench binary in $build/obj"

# Run each test with the extra plusargs $2 and logs in folder $1; print a line for each test and the names of
# the failing tests last. A test passes only with an exit status of 0, one BENCH PASS line and no BENCH FAIL or
# ERROR line.
run_tests() {
  local dir="$1" extra="$2" test log status passes fails errors verdict failed=()
  mkdir -p "$dir"
  for test in "${tests[@]}"; do
    log="$dir/$test.log"
    status=0
    # shellcheck disable=SC2086
    timeout 300 "$build/obj/bench" +test="$test" +period_ns=1.176 $extra > "$log" 2>&1 || status=$?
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
  echo "failed: ${failed[*]}"
}

if [ -z "$negative" ]; then
  out=$(run_tests "$build/runs" "")
  failed=$(sed -n 's/^failed: *//p' <<< "$out")
  grep -v '^failed:' <<< "$out"
  [ -z "$failed" ] || fail "$(wc -w <<< "$failed") of ${#tests[@]} tests: $failed"
  echo "xcheck-models: PASS, ${#tests[@]} bench tests over the plain SRAM models"
  exit 0
fi

# Negative run: the plain selection and each bad input, up to $jobs side by side
mkdir -p "$build/runs"
for ((i = 0; i <= ${#bad_inputs[@]}; i++)); do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n || true; done
  run_tests "$build/runs/$i" "+xcheck_bad=$i" > "$build/runs/$i.out" 2>&1 &
done
wait
result=0
for ((i = 0; i <= ${#bad_inputs[@]}; i++)); do
  [ -f "$build/runs/$i.out" ] && grep -q '^failed:' "$build/runs/$i.out" \
    || fail "selection $i left no result in $build/runs/$i.out"
  failed=$(sed -n 's/^failed: *//p' "$build/runs/$i.out")
  if [ "$i" -eq 0 ]; then
    echo "xcheck-models: the plain models, selection 0 of the negative bench"
    grep -v '^failed:' "$build/runs/$i.out"
    if [ -n "$failed" ]; then
      echo "xcheck-models: FAIL, the plain selection fails $(wc -w <<< "$failed") of ${#tests[@]} tests: $failed"
      result=1
    fi
    continue
  fi
  name="${bad_inputs[$((i - 1))]}"
  echo "xcheck-models: bad input $name, selection $i"
  grep -v '^failed:' "$build/runs/$i.out" | grep -v '^ERROR'
  if [ -n "$failed" ]; then
    echo "xcheck-models: bad input $name fails $(wc -w <<< "$failed") of ${#tests[@]} tests: $failed"
  else
    echo "xcheck-models: FAIL, bad input $name passes every test"
    result=1
  fi
done
[ "$result" -eq 0 ] || fail "negative run, see above"
echo "xcheck-models: negative PASS, the plain selection passes all ${#tests[@]} tests and each of the ${#bad_inputs[@]} bad inputs fails at least one"
