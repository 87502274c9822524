#!/bin/bash
set -uo pipefail

fail() {
  echo "FAIL idle_power $*"
  exit 1
}

odb=${1:-}
work=${2:-}
spef=${3:-}
[ -n "$odb" ] && [ -n "$work" ] || fail "usage: idle_power.sh DATABASE WORK_DIR [SPEF]"
[ -f "$odb" ] || fail "database $odb does not exist"
[ -z "$spef" ] || [ -f "$spef" ] || fail "parasitics $spef do not exist"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in openroad verilator python3; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/targets
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work/run/build"
work=$(cd "$work" && pwd)
odb=$(cd "$(dirname "$odb")" && pwd)/$(basename "$odb")
[ -z "$spef" ] || spef=$(cd "$(dirname "$spef")" && pwd)/$(basename "$spef")

# NETLIST

TARGET_ODB=$odb POWER_NETLIST=$work/netlist.v \
  openroad -no_init -no_splash -exit "$here/power_netlist.tcl" >"$work/netlist.log" 2>&1 ||
  fail "writing the netlist failed, see $work/netlist.log"

# The platform models the RVT cells only. Every flavour has the same
# function, so the simulated netlist is renamed to RVT.
sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' "$work/netlist.v" >"$work/netlist_rvt.v"

# BENCH CASES

# The bench reads its cases and the dictionary by relative path.
[ -f "$root/build/workload/workload.hex" ] || fail "build/workload/workload.hex is missing (make workload)"
[ -f "$root/build/dictionary/dictionary.hex" ] || fail "build/dictionary/dictionary.hex is missing (make dictionary)"
ln -sfn "$root/build/workload" "$work/run/build/workload"
ln -sfn "$root/build/dictionary" "$work/run/build/dictionary"

# SIMULATION

# Scan flops and the clock gate come from the scan simulation's models,
# because the platform's sequential UDPs misbehave under Verilator. Most
# cell names begin with an underscore, which Verilator leaves out of its
# traces unless told otherwise.
verilator --cc --exe --build --timing --timescale 1ns/1ps --trace-saif --trace-underscore -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module bdec_tb -Mdir "$work/obj" -o bdec_tb \
  -CFLAGS '-O0 -DTOP_HEADER=\"Vbdec_tb.h\" -DTOP_CLASS=Vbdec_tb' \
  "$root"/tb/*.sv "$work/netlist_rvt.v" "$root"/rtl/macro_models/*.v \
  "$root/scripts/scan/scan_cells.v" \
  "$cell_models"/asap7sc7p5t_{SIMPLE,INVBUF,AO,OA}_RVT_TT_201020.v "$cell_models/empty.v" \
  "$here/saif_window.cpp" >"$work/build.log" 2>&1 ||
  fail "the netlist simulation did not build, see $work/build.log"

cd "$work/run"
"$work/obj/bdec_tb" +test=workload >"$work/workload.log" 2>&1 ||
  fail "the workload run failed, see $work/workload.log"
grep -q "^BENCH PASS" "$work/workload.log" || fail "the workload run did not pass, see $work/workload.log"

for name in work_start_ns work_end_ns idle_start_ns idle_end_ns; do
  value=$(sed -n "s/^FIGURE $name \([0-9.]*\)$/\1/p" "$work/workload.log" | tail -n 1)
  [ -n "$value" ] || fail "the workload run printed no FIGURE $name"
  declare "$name=$value"
done

# Both windows are recorded at once, in two runs of the same bench.
"$work/obj/bdec_tb" +test=workload +saif_from_ns=$work_start_ns +saif_to_ns=$work_end_ns \
  +saif_file="$work/workload.saif" >"$work/workload_saif.log" 2>&1 &
workload_run=$!
"$work/obj/bdec_tb" +test=workload +saif_from_ns=$idle_start_ns +saif_to_ns=$idle_end_ns \
  +saif_file="$work/idle.saif" >"$work/idle_saif.log" 2>&1 &
idle_run=$!
wait $workload_run || fail "the workload window was not recorded, see $work/workload_saif.log"
wait $idle_run || fail "the idle window was not recorded, see $work/idle_saif.log"

# POWER

# Liberty files of the typical corner, as the flow lists them.
eval "$(make --no-print-directory -s -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/config.mk" \
  print-TC_NLDM_LIB_FILES print-ADDITIONAL_LIBS print-PLATFORM_DIR |
  sed -nE 's/^(TC_NLDM_LIB_FILES|ADDITIONAL_LIBS|PLATFORM_DIR): (.*)$/export \1="\2"/p')"
[ -n "${TC_NLDM_LIB_FILES:-}" ] || fail "the flow lists no typical Liberty files"

TARGET_SDC=$root/flow/constraints/bdec.sdc TARGET_ODB=$odb TARGET_SPEF=$spef \
  WORKLOAD_SAIF=$work/workload.saif IDLE_SAIF=$work/idle.saif \
  WORKLOAD_NS="$work_start_ns $work_end_ns" IDLE_NS="$idle_start_ns $idle_end_ns" \
  openroad -no_init -no_splash -exit "$here/idle_power.tcl" >"$work/power.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|  )' "$work/power.log"
grep -qE '^(PASS|FAIL) ' "$work/power.log" || fail "the power analysis stopped, see $work/power.log"
exit $status
