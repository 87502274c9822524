#!/bin/bash
# Copy rate: the bench's copy_rate run at RTL, built once for each allowed
# copy width (8, 12 and 16 bytes). Every width must move a long history copy
# at its full width. Prints COPY RATE PASS or COPY RATE FAIL.
set -uo pipefail

fail() {
  echo "COPY RATE FAIL $*"
  exit 1
}

work=${1:-}
[ -n "$work" ] || fail "usage: copy_rate.sh WORK_DIR"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
command -v verilator >/dev/null || fail "verilator is not installed"
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$work"
work=$(cd "$work" && pwd)
[ -f "$root/build/dictionary/dictionary.hex" ] || fail "no build/dictionary/dictionary.hex (make dictionary)"
[ -f "$root/tests/cases/copy_rate.hex" ] || fail "no tests/cases/copy_rate.hex"

rtl=$(python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json") ||
  fail "design.json unreadable"
bench=$(python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" "$root/design.json") ||
  fail "design.json unreadable"

cd "$root"
[ "$(grep -c '^  parameter COPY_BYTES = [0-9]*$' rtl/bdec.v)" = 1 ] || fail "rtl/bdec.v has no single COPY_BYTES default"

missed=""
for width in 8 12 16; do
  build="$work/w$width"
  mkdir -p "$build"

  # The bench never sets the block's parameters, so each width builds from a
  # copy of the top with its default changed.
  sed "s/^  parameter COPY_BYTES = [0-9]*$/  parameter COPY_BYTES = $width/" rtl/bdec.v >"$build/bdec.v"
  sources=""
  for file in $rtl; do
    [ "$file" = rtl/bdec.v ] && file="$build/bdec.v"
    sources="$sources $file"
  done

  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module bdec_tb -Mdir "$build/obj" -o bench \
      $sources rtl/macro_models/*.v $bench \
      "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
      >"$build/build.log" 2>&1; then
    tail -n 20 "$build/build.log"
    fail "bench build at $width bytes, see $build/build.log"
  fi
  "$build/obj/bench" +test=copy_rate +copy_bytes=$width +period_ns=1.25 >"$build/run.log" 2>&1
  status=$?

  grep '^copy rate at' "$build/run.log"
  reported=$(sed -n 's/^FIGURE copy_bytes \([0-9]*\)$/\1/p' "$build/run.log" | head -n 1)
  lowest=$(sed -n 's/^FIGURE copy_rate_lowest \([0-9.]*\)$/\1/p' "$build/run.log")
  if [ $status -ne 0 ] || ! grep -q '^BENCH PASS$' "$build/run.log" || grep -q '^BENCH FAIL$' "$build/run.log" ||
      [ "$reported" != "$width" ] || [ -z "$lowest" ]; then
    grep '^FAIL\|failures' "$build/run.log" | head -n 5
    echo "copy rate at $width bytes: missed (bench exit $status, ID width ${reported:-none}), see $build/run.log"
    missed="$missed $width"
  else
    echo "copy rate at $width bytes: lowest $lowest bytes a cycle"
  fi
done

[ -z "$missed" ] || fail "at copy widths$missed"
echo "COPY RATE PASS"
