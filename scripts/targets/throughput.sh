#!/bin/bash
# Sustained workload at RTL on every page and quality of build/workload/workload_all.
# Every job must reach 0.5 output bytes a cycle with literals under a fifth of
# its bytes.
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
[ -f "$root/build/workload/workload_all.hex" ] || fail "no build/workload/workload_all.hex (make workload)"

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
"$work/obj/bench" +test=workload +workload=workload_all >"$work/run.log" 2>&1
status=$?

python3 - "$work/run.log" "$status" <<'PYTHON'
import re, sys
log, status = open(sys.argv[1]).read(), int(sys.argv[2])
figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", log, re.M))
jobs = re.findall(r"^JOB \d+ (.+?): (\d+) bytes in (\d+) cycles, ([\d.]+) bytes a cycle, "
                  r"literals ([\d.]+)%, dictionary words ([\d.]+)%$", log, re.M)

print(f"{'job':<22}{'bytes':>7}{'cycles':>8}{'bytes/cycle':>13}{'literals':>10}{'dict words':>12}")
for name, size, cycles, rate, literal, dictionary in jobs:
    print(f"{name:<22}{size:>7}{cycles:>8}{float(rate):>13.4f}{float(literal):>9.2f}%{float(dictionary):>11.2f}%")
missing = [k for k in ("jobs", "bytes_per_cycle", "aggregate_bytes_per_cycle", "cycles") if k not in figures]
if status != 0 or missing or not jobs or len(jobs) != int(figures["jobs"]):
    print(f"THROUGHPUT FAIL bench exit {status}, figures missing: {missing}, {len(jobs)} job lines")
    sys.exit(1)
misses = [name for name, _, _, rate, literal, _ in jobs if float(rate) < 0.5 or float(literal) >= 20.0]
others = re.findall(r"^FAIL .*$", log, re.M)
print(f"lowest {float(figures['bytes_per_cycle']):.4f} bytes a cycle (at least 0.5), "
      f"aggregate {float(figures['aggregate_bytes_per_cycle']):.4f}, {figures['cycles']} cycles in all")
verdict = []
if misses:
    verdict.append("below target: " + ", ".join(misses))
if others or "BENCH PASS" not in log:
    verdict.append("bench failed: " + (others[0] if others else "no BENCH PASS"))
print("THROUGHPUT FAIL " + "; ".join(verdict) if verdict else "THROUGHPUT PASS")
sys.exit(1 if verdict else 0)
PYTHON
