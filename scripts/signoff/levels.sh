#!/bin/bash
# make signoff: both levels from a clean checkout to GDS, ECOs included, both sign-off runs and the project's
# scripts, as one pipeline. Each job's output goes to build/make_signoff/JOB.log; this script prints when each
# starts and ends and exits non-zero if any failed.
#
# Order (the fourth rebuild's, runs/make_signoff_4.rst, made a procedure):
#   1. the partition to its detailed route (10 threads);
#   2. the partition's timing views from that routed database, before its ECO (variant 'early'): OpenRCX
#      parasitics, and one session per corner as for the final views;
#   3. side by side: the partition's ECO, final stage, final views and sign-off run; and the top to its detailed
#      route on the early views (10 threads each);
#      The final abstract then takes the early abstract's obstructions, which the top is routed against, where the
#      final ones lie inside them, and the job fails where they don't (scripts/abstract_envelope.py);
#   4. the top's ECO and final stage on the partition's final views. They are copied into the early folder with
#      the early views' dates, so that make does not run the top's earlier stages again: those stay on the early
#      views, whose clock latency differed from the final ones by 16 ps at most in the fourth rebuild;
#   5. the spare-cell ECO of the top where an SRAM input is still slow (make chofu_dep-eco-spare), variant 'spare';
#   6. the top's sign-off run, with the scan shift, four-state and BIST simulations and the gate-level runs of
#      every power mode beside it; then, from both sign-off runs, the power of every mode, the static drop and
#      feed currents of the mode that draws the most, beside flat timing, the lockstep check, the feed currents
#      of sign-off's own analysis and the targets;
#   7. the hand-off views of both levels (make handoff), which take sign-off's parasitics.
# Thread counts are pinned, since the flow repeats exactly only with the same ones.
#   RECORD=1 passes --record to both sign-off runs, RELEASE=1 --release (and no --record, which signoff refuses
#   in a release run: that run's record check compares its figures with runs/signoff.csv).
#   scripts/signoff/levels.sh JOB runs one job alone (partition_route, early_views, partition_final,
#   partition_signoff, top_route, top_final, top_spare, top_signoff, handoff), for example to go on after a stop;
#   VARIANT names the top's variant for top_signoff and the scripts (script NAME).
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
logs=$root/build/make_signoff
part=$root/build/flow/results/ihp-sg13g2/dep_partition
early=$part/early
record=${RECORD:+--record}
release=${RELEASE:+--release}
# signoff refuses --record with --release: a release run compares its figures with runs/signoff.csv instead.
if [ -n "$release" ] && [ -n "$record" ]; then
  echo "RELEASE=1: the sign-off runs compare their figures with runs/signoff.csv and record none"
  record=
fi
mkdir -p "$logs"
: > "$logs/status"

job() {
  local name=$1
  shift
  [ $# -gt 0 ] || set -- "$name"
  echo "$(date -u +%FT%TZ) start $name"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "$(date -u +%FT%TZ) done  $name"
    echo "$name 0" >> "$logs/status"
  else
    local code=$?
    echo "$(date -u +%FT%TZ) FAIL  $name (exit $code, $logs/$name.log)"
    echo "$name $code" >> "$logs/status"
    return $code
  fi
}

partition_route() {
  make dep_partition-route NUM_CORES=10
}

# Functions chain their steps with &&, since bash ignores set -e in a function that a condition calls.
early_views() {
  rm -rf "$early" && mkdir -p "$early" &&
  cp "$part/base/5_3_fillcell.odb" "$early/5_route_pre_eco.odb" &&
  EARLY_DIR=$early FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
    openroad -no_init -threads 4 -exit "$root/flow/chofu_dep/early_extract.tcl" &&
  make -f flow/chofu_dep/partition_views.mk partition-views NUM_CORES=4 FLOW_VARIANT=early \
    PARTITION_STAGE=5_route_pre_eco
}

partition_final() {
  make dep_partition-eco NUM_CORES=10 &&
  make dep_partition-final NUM_CORES=10 &&
  make -f flow/chofu_dep/partition_views.mk partition-views NUM_CORES=10 &&
  python3 scripts/abstract_envelope.py "$part/base/dep_partition.lef" "$early/dep_partition.lef"
}

partition_signoff() {
  signoff run signoff/dep_partition.toml -j 4 $record $release --out build/signoff/dep_partition
}

top_route() {
  make chofu_dep-route NUM_CORES=10 PARTITION_RESULTS="$early"
}

top_final() {
  touch -r "$early/dep_partition.lef" "$early/stamp" || return 1
  for f in dep_partition.lef dep_partition_fast.lib dep_partition_typ.lib dep_partition_slow.lib 6_final.gds; do
    cp "$part/base/$f" "$early/$f" && touch -r "$early/stamp" "$early/$f" || return 1
  done
  make chofu_dep-eco NUM_CORES=10 PARTITION_RESULTS="$early" &&
  make chofu_dep-final NUM_CORES=10 PARTITION_RESULTS="$early"
}

top_spare() {
  make chofu_dep-eco-spare FLOW_VARIANT=spare ECO_BASE=base NUM_CORES=8 PARTITION_RESULTS="$early"
}

top_signoff() {
  signoff run signoff/chofu_dep.toml -D variant="$variant" -j 12 $record $release --out build/signoff/chofu_dep
}

script() {
  make -k "signoff-$1" TOP_VARIANT="$variant" PARTITION_VARIANT=base POWER_JOBS=6
}

handoff() {
  make handoff NUM_CORES=4
}

if [ $# -gt 0 ]; then
  variant=${VARIANT:-base}
  if [ "$1" = script ]; then
    job "script_$2" script "$2"
  else
    job "$1"
  fi
  exit
fi

status=0
job partition_route partition_route || exit 1
job early_views early_views || exit 1

( job partition_final partition_final && job partition_signoff partition_signoff ) &
partition_pid=$!
job top_route top_route || status=1
# The top's ECO needs the partition's final views, which the sign-off run does not change.
while ! grep -q '^partition_final ' "$logs/status"; do sleep 30; done
grep -q '^partition_final 0$' "$logs/status" || status=1
if [ $status -eq 0 ]; then
  job top_final top_final && job top_spare top_spare || status=1
fi
wait $partition_pid || status=1
[ $status -eq 0 ] || exit 1

variant=$(make -s chofu_dep-spare-variant FLOW_VARIANT=spare ECO_BASE=base)
echo "top variant signed off: $variant"
echo "variant $variant" >> "$logs/status"

job top_signoff top_signoff &
signoff_pid=$!
job script_power-runs script power-runs &
runs_pid=$!
for name in scan-shift xprop bist; do
  job "script_$name" script "$name" || status=1
done
wait $signoff_pid || status=1
wait $runs_pid || status=1

( job script_power script power && job script_ir-mode script ir-mode ) &
power_pid=$!
for name in flat-sta lockstep feeds targets; do
  job "script_$name" script "$name" || status=1
done
wait $power_pid || status=1
job handoff handoff || status=1
exit $status
