#!/bin/bash
set -euo pipefail
netlist=${1:?usage: gatesim.sh NETLIST WORK_DIR}
work=${2:?usage: gatesim.sh NETLIST WORK_DIR}
root=$(cd "$(dirname "$0")/../.." && pwd)

# TOOLS AND FILES
if [ -z "${FLOW_HOME:-}" ]; then
  echo "GATESIM FAIL FLOW_HOME must point at OpenROAD-flow-scripts"
  exit 1
fi
if ! command -v verilator >/dev/null; then
  echo "GATESIM FAIL verilator not found"
  exit 1
fi
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
sources=(
  "$netlist"
  "$root/scripts/gatesim/gatesim_tb.sv"
  "$root/scripts/scan/scan_cells.v"
  "$root"/rtl/macro_models/fakeram_256x128.v
  "$root"/rtl/macro_models/fakeram7_64x256.v
  "$cell_models"/asap7sc7p5t_{SIMPLE_RVT_TT_201020,INVBUF_RVT_TT_201020,AO_RVT_TT_201020,OA_RVT_TT_201020}.v
  "$cell_models/empty.v"
)
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "GATESIM FAIL missing $file"
    exit 1
  fi
done
mkdir -p "$work"

# NETLIST
# The platform models the RVT cells only. Every flavour has the same
# function, so the netlist is renamed to RVT for simulation.
sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' "$netlist" >"$work/netlist.v"

# BUILD
# Scan flops and the clock gate come from the scan simulation's models.
# Variables without an initial value take the start chosen at run time.
if ! verilator --binary --timing -j 4 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --x-initial unique --x-assign unique \
    --top-module gatesim_tb -Mdir "$work/obj" -o gatesim \
    "$work/netlist.v" "${sources[@]:1}" >"$work/build.log" 2>&1; then
  tail -n 30 "$work/build.log"
  echo "GATESIM FAIL build"
  exit 1
fi

# RUNS
# The scan flops drive the inverse of their state on QN, so a start of zeros
# holds most registers at 1.
failed=0
for start in zeros ones random; do
  case $start in
    zeros) initial=0 ;;
    ones) initial=1 ;;
    random) initial=2 ;;
  esac
  log=$work/gatesim_$start.log
  if ! "$work/obj/gatesim" +verilator+rand+reset+$initial +verilator+seed+7 +start=$start >"$log" 2>&1; then
    failed=1
  fi
  grep '^GATESIM' "$log" || true
  if ! grep -q "^GATESIM PASS $start:" "$log" || grep -q '^GATESIM FAIL' "$log"; then
    if ! grep -q '^GATESIM FAIL' "$log"; then
      tail -n 5 "$log"
      echo "GATESIM FAIL $start: no result"
    fi
    failed=1
  fi
done
exit $failed
