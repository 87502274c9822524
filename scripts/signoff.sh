#!/bin/bash
# Whole sign-off of the committed tree, from a clean checkout.
#
#   scripts/signoff.sh WORK_DIR        (make signoff)
#
# 1. Clones the commit at HEAD into WORK_DIR/src: committed files only, with
#    a build folder of its own. A clone of the same commit is kept, and its
#    build resumes.
# 2. Builds there from the RTL to the GDS (make final) at NUM_CORES threads.
# 3. Runs the sign-off command on the result: signoff run signoff/bdec.toml,
#    every check, in both modes of the configuration (func and shift). The
#    run writes runs/signoff.csv (--record) where the clone has none, or
#    where SIGNOFF_RECORD is set, and the file is kept in WORK_DIR.
# 4. Runs the project's own scripts on the same result: scan shift through
#    every chain of the final netlist, the four-state reset run, reset while
#    idle on the final netlist from all-ones and random starts, skew at the
#    slow, typical and fast corners on sign-off's extracted parasitics, Vt mix,
#    utilization, idle power and throughput.
# 5. Writes the base's hand-off views (make views, VIEWS_NAME=base).
# 6. Builds the narrowed block from the base's routed database (make
#    narrow_final; its stages up to the global route go on beside steps 3 to
#    5), runs signoff run signoff/bdec_narrow.toml on it, recorded
#    on the same rule under its own name in runs/signoff.csv, the kept-pin
#    check, and the own scripts that judge a layout or a netlist. Throughput
#    and the four-state reset run are RTL runs, which both outlines share.
# 7. Writes the narrowed block's views (VIEWS_NAME=narrow), with the base's
#    sign-off record.
#
# Every step runs whatever the one before it gave, as far as its inputs
# exist; WORK_DIR/summary.txt lists each step's verdict, and the script ends
# non-zero when any step failed or could not run.
set -uo pipefail

work=${1:?usage: signoff.sh WORK_DIR}
cores=${NUM_CORES:-8}
# The checkout to sign off: make runs this from a copy, in the project root.
root=$(cd "${BDEC_ROOT:-$PWD}" && pwd)
mkdir -p "$work"
work=$(cd "$work" && pwd)
summary=$work/summary.txt
: >"$summary"
failed=0

step() {
  local name=$1
  shift
  local log=$work/$name.log
  local start=$SECONDS
  echo "== $name: $*" | tee -a "$summary"
  "$@" >"$log" 2>&1
  local status=$?
  local verdict=PASS
  [ $status -eq 0 ] || { verdict="FAIL (exit $status)"; failed=1; }
  echo "   $name: $verdict in $((SECONDS - start)) s, log $log" | tee -a "$summary"
  return $status
}

commit=$(git -C "$root" rev-parse HEAD) || { echo "not a git checkout"; exit 2; }
if [ -n "$(git -C "$root" status --porcelain --untracked-files=no)" ]; then
  echo "note: the working tree has uncommitted changes; they are not in this run" | tee -a "$summary"
fi
echo "sign-off of commit $commit, $cores threads, started $(date -u +%FT%TZ)" | tee -a "$summary"

# A clone of the same commit with no local change is built on where it
# stopped, since each flow stage reruns only when its inputs' contents change.
# The run's own record in runs/signoff.csv does not count as a change, or a
# run stopped after either sign-off would rebuild from the start.
# A clone of another commit is moved to this one and built on too: its stages
# rerun where the contents of their inputs differ, which the summary names as
# a resumed build with the commit it started from.
if [ -d "$work/src/.git" ] && [ "$(git -C "$work/src" rev-parse HEAD 2>/dev/null)" = "$commit" ] &&
  [ -z "$(git -C "$work/src" status --porcelain --untracked-files=no -- . ':(exclude)runs/signoff.csv')" ]; then
  echo "resuming the build in $work/src" | tee -a "$summary"
elif [ -d "$work/src/.git" ] && [ -d "$work/src/build/flow" ] &&
  previous=$(git -C "$work/src" rev-parse HEAD 2>/dev/null) &&
  git -C "$work/src" fetch --quiet "$root" "$commit" &&
  git -C "$work/src" checkout --quiet --force "$commit"; then
  echo "resuming the build in $work/src, begun at commit $previous; stages whose inputs changed since are built again" | tee -a "$summary"
else
  rm -rf "$work/src"
  git clone --quiet --no-local --no-hardlinks "$root" "$work/src" || { echo "clone failed"; exit 2; }
  git -C "$work/src" checkout --quiet "$commit" || { echo "checkout failed"; exit 2; }
fi
cd "$work/src"

# A step whose inputs are missing is not started, and fails.
need() {
  local name=$1
  shift
  local file
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "   $name: FAIL, $file does not exist" | tee -a "$summary"
      failed=1
      return 1
    fi
  done
}

step dictionary make dictionary
step workload make workload
step flow make final NUM_CORES="$cores"
flow_ok=$?

results=build/flow/results/asap7/bdec/base
narrow=build/narrow/results/asap7/bdec/narrow

# The narrowed block's stages up to its global route read only the base's
# routed database and floorplan, so they go on beside the base's sign-off,
# own scripts and views (about 50 minutes in run signoff-8), on their own
# thread count. Its detailed route (34 GB in run narrow-4) starts only once
# every base step has ended, since the machine holds one such route at a time.
narrow_pid=
if need narrow_grt $results/6_final.odb $results/2_1_floorplan.odb; then
  step narrow_grt make narrow_grt NUM_CORES="$cores" \
    NARROW_BASE_ODB=$results/6_final.odb NARROW_BASE_FLOORPLAN_ODB=$results/2_1_floorplan.odb &
  narrow_pid=$!
fi
# The first whole run writes the figures that later runs are compared with.
record=
if [ ! -f runs/signoff.csv ] || [ -n "${SIGNOFF_RECORD:-}" ]; then
  record=--record
fi
step signoff signoff run signoff/bdec.toml $record
[ -z "$record" ] || cp runs/signoff.csv "$work/signoff.csv"
grep -E '^SIGNOFF ' "$work/signoff.log" | tail -n 1 | tee -a "$summary"

# Sign-off's extracted parasitics, one file a corner, named by the kit's
# corner (SS, TT, FF), of the configuration named second (bdec by default).
spef() {
  local name
  case $1 in
    slow) name=SS ;;
    typical) name=TT ;;
    fast) name=FF ;;
  esac
  find "build/signoff/${2:-bdec}" -path "*/parasitics/$name.spef" 2>/dev/null | sort | head -n 1
}

step scan_sim make scan_sim SCAN_NETLIST=$results/6_final.v
step xcheck make xcheck
step gatesim make gatesim GATESIM_NETLIST=$results/6_final.v
step vt_mix make target_vt_mix
step utilization make target_utilization
for corner in slow typical fast; do
  file=$(spef $corner)
  if [ -z "$file" ]; then
    echo "   skew_$corner: FAIL, no extracted parasitics for $corner under build/signoff" | tee -a "$summary"
    failed=1
    continue
  fi
  step skew_$corner make target_skew_$corner TARGET_SPEF_$(echo $corner | tr a-z A-Z)=$file
done
# The idle-power run (17 minutes on one thread in run signoff-7) goes on
# beside the throughput bench and the base views; the narrowed block waits
# for it.
typical=$(spef typical)
idle_pid=
if [ -n "$typical" ]; then
  step idle_power make target_idle_power TARGET_SPEF_TYPICAL=$typical &
  idle_pid=$!
else
  echo "   idle_power: FAIL, no typical parasitics under build/signoff" | tee -a "$summary"
  failed=1
fi
step throughput scripts/targets/throughput.sh build/targets/throughput

# BASE VIEWS

need views_base $results/6_final.odb $results/6_final.gds build/signoff/bdec/report.json &&
  step views_base make views VIEWS_NAME=base VIEWS_RELEASE="$work" NUM_CORES="$cores"

# A step run in the background reports its verdict in the summary; its exit
# status counts here.
if [ -n "$idle_pid" ]; then
  wait "$idle_pid" || failed=1
fi

# NARROWED BLOCK

narrow_grt_ok=0
if [ -n "$narrow_pid" ]; then
  if wait "$narrow_pid"; then
    narrow_grt_ok=1
  else
    failed=1
    echo "   narrow_flow: FAIL, not started since narrow_grt failed" | tee -a "$summary"
  fi
fi
[ $narrow_grt_ok -eq 1 ] && need narrow_flow $results/6_final.odb $results/2_1_floorplan.odb &&
  step narrow_flow make narrow_final NUM_CORES="$cores" \
    NARROW_BASE_ODB=$results/6_final.odb NARROW_BASE_FLOORPLAN_ODB=$results/2_1_floorplan.odb

# Both configurations keep their figures in runs/signoff.csv, each under its
# own name. The narrowed folder of an earlier run is removed, so that its
# parasitics never stand in for this run's.
narrow_record=
if ! grep -q '^bdec_narrow,' runs/signoff.csv 2>/dev/null || [ -n "${SIGNOFF_RECORD:-}" ]; then
  narrow_record=--record
fi
rm -rf build/signoff/bdec_narrow
if need narrow_signoff $narrow/6_final.odb $narrow/6_final.gds $results/6_final.v $results/1_2_yosys.v; then
  step narrow_signoff signoff run signoff/bdec_narrow.toml $narrow_record
  [ -z "$narrow_record" ] || cp runs/signoff.csv "$work/signoff.csv"
  grep -E '^SIGNOFF ' "$work/narrow_signoff.log" | tail -n 1 | tee -a "$summary"
fi

need kept_pins $results/6_final.odb $narrow/6_final.odb &&
  step kept_pins make kept_pins KEPT_BASE_ODB=$results/6_final.odb KEPT_NARROW_ODB=$narrow/6_final.odb

need narrow_scan_sim $narrow/6_final.v &&
  step narrow_scan_sim make scan_sim SCAN_NETLIST=$narrow/6_final.v SCAN_DIR=build/narrow/scan
need narrow_gatesim $narrow/6_final.v &&
  step narrow_gatesim make gatesim GATESIM_NETLIST=$narrow/6_final.v GATESIM_DIR=build/narrow/gatesim
need narrow_vt_mix $narrow/6_final.odb &&
  step narrow_vt_mix make target_vt_mix TARGET_ODB=$narrow/6_final.odb
need narrow_utilization $narrow/6_final.odb $results/2_1_floorplan.odb &&
  step narrow_utilization make narrow_target_utilization NARROW_TARGET_ODB=$narrow/6_final.odb \
    NARROW_BASE_FLOORPLAN_ODB=$results/2_1_floorplan.odb
for corner in slow typical fast; do
  file=$(spef $corner bdec_narrow)
  if [ -z "$file" ]; then
    echo "   narrow_skew_$corner: FAIL, no extracted parasitics for $corner under build/signoff/bdec_narrow" | tee -a "$summary"
    failed=1
    continue
  fi
  need narrow_skew_$corner $narrow/6_final.odb &&
    step narrow_skew_$corner make narrow_target_skew_$corner NARROW_TARGET_ODB=$narrow/6_final.odb \
      TARGET_SPEF_$(echo $corner | tr a-z A-Z)=$file
done
narrow_typical=$(spef typical bdec_narrow)
if [ -z "$narrow_typical" ]; then
  echo "   narrow_idle_power: FAIL, no typical parasitics under build/signoff/bdec_narrow" | tee -a "$summary"
  failed=1
else
  need narrow_idle_power $narrow/6_final.odb &&
    step narrow_idle_power make narrow_target_idle_power NARROW_TARGET_ODB=$narrow/6_final.odb \
      TARGET_SPEF_TYPICAL=$narrow_typical
fi
echo "note: throughput and xcheck run on the RTL, which both outlines share" | tee -a "$summary"

# NARROWED VIEWS

# The narrowed views go to the top with the base's sign-off record, while
# their models are compared with the narrowed block's own sign-off timing.
need views_narrow $narrow/6_final.odb $narrow/6_final.gds build/signoff/bdec_narrow/report.json &&
  step views_narrow make views VIEWS_ODB=$narrow/6_final.odb VIEWS_NAME=narrow VIEWS_RELEASE="$work" \
    VIEWS_SIGNOFF=build/signoff/bdec_narrow NUM_CORES="$cores"

echo "finished $(date -u +%FT%TZ); $([ $failed -eq 0 ] && echo 'every step passed' || echo 'some steps failed')" | tee -a "$summary"
exit $failed
