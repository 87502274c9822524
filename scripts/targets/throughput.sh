#!/bin/bash
# Sustained workload: the bench's workload run at RTL (web text through the
# whole block, dictionary latency as in the bench), judged against the
# requirements: at least 0.5 output bytes a cycle, literals under a fifth of
# the bytes. Prints THROUGHPUT PASS or THROUGHPUT FAIL.
set -uo pipefail

fail() {
  echo "THROUGHPUT FAIL $*"
  exit 1
}

work=${1:-}
[ -n "$work" ] || fail "usage: throughput.sh WORK_DIR"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
command -v verilator >/dev/null || fail "verilator is not installed"
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$work"
work=$(cd "$work" && pwd)
[ -f "$root/build/dictionary/dictionary.hex" ] || fail "no build/dictionary/dictionary.hex (make dictionary)"

rtl=$(python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json") ||
  fail "design.json unreadable"
bench=$(python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" "$root/design.json") ||
  fail "design.json unreadable"

cd "$root"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module bdec_tb -Mdir "$work/obj" -o bench \
    $rtl rtl/macro_models/*.v $bench \
    "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    >"$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log"
  fail "bench build, see $work/build.log"
fi
"$work/obj/bench" +test=workload >"$work/run.log" 2>&1
status=$?

python3 - "$work/run.log" "$status" <<'PYTHON'
import re, sys
log, status = open(sys.argv[1]).read(), int(sys.argv[2])
figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", log, re.M))
missing = [k for k in ("bytes_per_cycle", "literal_pct", "cycles", "output_bytes") if k not in figures]
if status != 0 or missing:
    print(f"THROUGHPUT FAIL bench exit {status}, figures missing: {missing}")
    sys.exit(1)
rate, literal = float(figures["bytes_per_cycle"]), float(figures["literal_pct"])
ok = rate >= 0.5 and literal < 20.0
print(f"throughput: {figures['output_bytes']} bytes in {figures['cycles']} cycles, "
      f"{rate:.4f} bytes a cycle (at least 0.5), literals {literal:.2f}% of bytes (under 20%)")
print("THROUGHPUT PASS" if ok else "THROUGHPUT FAIL below target")
sys.exit(0 if ok else 1)
PYTHON
