#!/usr/bin/env bash
# Reset four-state check run
set -euo pipefail

cd "$(dirname "$0")/../.."
build=build/xcheck
bad="${XCHECK_BAD:-}"
plusargs=()

fail() {
  echo "xcheck: FAIL $*"
  exit 1
}

# Find the simulator
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
mkdir -p "$build/rtl"
rm -f "$build/reset_xcheck.vvp" "$build/reset_xcheck.log"

# Copy the release queue with Icarus-readable selects
# Icarus 13 rejects a constant select after a variable index of a packed array (x[k][0]) inside a
# procedural loop, so those three selects are rewritten to shift-and-mask forms of the same value.
queue="$build/rtl/rop_release_queue.sv"
sed -e "s/head_accept\[lane_index\[k\]\[0\]\]/head_accept[lane_index[k] \& 7'd1]/" \
    -e "s/bypass_accept\[lane_index\[j\]\[0\]\]/bypass_accept[lane_index[j] \& 7'd1]/" \
    -e "s/lane_accept\[j\] && lane_same_word\[k\]\[j\]/lane_accept[j] \&\& ((lane_same_word[k] >> j) \& 8'd1)/" \
    rtl/rop_release_queue.sv > "$queue"
changed=$(diff rtl/rop_release_queue.sv "$queue" | grep -c '^>' || true)
[ "$changed" -eq 3 ] || fail "release queue rewrite changed $changed lines, expected 3"
echo "xcheck: rewrote 3 selects in rop_release_queue.sv for Icarus"

# Pick the sources
sources=()
for file in rtl/*.sv; do
  case "$file" in
    rtl/rop_release_queue.sv) sources+=("$queue") ;;
    *) sources+=("$file") ;;
  esac
done

# Apply a bad input on request
case "$bad" in
  "") ;;
  no_rst_n)
    plusargs+=(+skip_rst_n)
    ;;
  status_reset)
    mkdir -p "$build/bad"
    sed -e "s/status_q <= '0;/status_q <= status_q;/" rtl/rop_ahb_regs.sv > "$build/bad/rop_ahb_regs.sv"
    cmp -s rtl/rop_ahb_regs.sv "$build/bad/rop_ahb_regs.sv" && fail "status reset not found in rop_ahb_regs.sv"
    for i in "${!sources[@]}"; do
      [ "${sources[$i]}" = rtl/rop_ahb_regs.sv ] && sources[$i]="$build/bad/rop_ahb_regs.sv"
    done
    ;;
  *)
    fail "unknown XCHECK_BAD=$bad (no_rst_n or status_reset)"
    ;;
esac
[ -n "$bad" ] && echo "xcheck: bad input $bad"

# Compile
# Concurrent assertions in the RTL are skipped, because Icarus does not support them.
echo "xcheck: compiling ${#sources[@]} RTL files with plain SRAM models"
iverilog -g2012 -gsupported-assertions -Wall -Wno-timescale -Wno-sensitivity-entire-array \
  -o "$build/reset_xcheck.vvp" -s reset_xcheck_tb \
  scripts/xcheck/fakeregfile_128x64.sv scripts/xcheck/fakeregfile_64x64.sv \
  "${sources[@]}" scripts/xcheck/reset_xcheck_tb.sv > "$build/compile.log" 2>&1 \
  || { cat "$build/compile.log"; fail "compile error"; }

# Simulate
echo "xcheck: simulating"
status=0
timeout 300 vvp -n "$build/reset_xcheck.vvp" "${plusargs[@]}" 2>&1 | tee "$build/reset_xcheck.log" || status=$?
[ "$status" -eq 124 ] && fail "simulator time-out"
[ "$status" -eq 0 ] || fail "vvp exit status $status"

# Judge the log
grep -q '^XCHECK FAIL' "$build/reset_xcheck.log" && fail "see $build/reset_xcheck.log"
grep -q '^XCHECK PASS' "$build/reset_xcheck.log" || fail "no PASS line in $build/reset_xcheck.log"
echo "xcheck: PASS"
