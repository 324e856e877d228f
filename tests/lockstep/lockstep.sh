#!/bin/bash
# Runs every bench run with the four partitions' pins checked for lockstep and partial-sum timing.
# Usage: tests/lockstep/lockstep.sh BENCH_FOLDER OUT_FOLDER
# BENCH_FOLDER holds a sign-off build.log.cmd of the top bench: a bench folder, or gatesim/synth or
# gatesim/final of either level.
set -e
source=$(realpath $1)
out=$(realpath -m $2)
root=$(cd $(dirname $0)/../.. && pwd)
mkdir -p $out/runs
rm -f $out/runs/*.log

# The check's own build of the bench, with the lockstep checker as the top
[ -f $source/build.log.cmd ] || { echo "FAIL: no build.log.cmd in $source"; exit 1; }
sed -e "s|--Mdir [^ ]*|--Mdir $out/obj|" -e "s|--top-module chofu_tb|--top-module partition_lockstep|" \
    -e "s|\$| $root/tests/lockstep/partition_lockstep.sv --build -j 2|" $source/build.log.cmd > $out/build.cmd
bash $out/build.cmd > $out/build.log 2>&1 || { echo "FAIL: the build failed, see $out/build.log"; exit 1; }

runs=$(python3 -c "import json; print('\n'.join(a.replace(' ', ',') for a in json.load(open('$root/designs/chofu_dep.json'))['bench']['plusargs']))")
echo "$runs" | xargs -P 2 -L 1 bash -c 'cd '$root'; ulimit -t 300;
  '$out'/obj/bench +verilator+seed+1 +verilator+rand+reset+1 ${0//,/ } +period_ns=10 > '$out'/runs/$0.log 2>&1 || true'

failed=0
total=0
for run in $runs; do
  log=$out/runs/$run.log
  summary=$(grep "^LOCKSTEP [0-9]" $log || true)
  if grep -q "FAIL" $log; then
    echo "FAIL: $run: $(grep -m1 FAIL $log)"
    failed=1
  elif ! grep -q "^BENCH PASS" $log || [ -z "$summary" ]; then
    echo "FAIL: $run: no bench pass or no lockstep summary, see $log"
    failed=1
  elif [ "$(echo $summary | cut -d' ' -f2)" != 4 ] || [ "$(echo $summary | cut -d' ' -f4)" = 0 ]; then
    echo "FAIL: $run: $summary"
    failed=1
  else
    echo "pass: $run: $summary"
    total=$((total + $(echo $summary | cut -d' ' -f7)))
  fi
done
[ $total -gt 0 ] || { echo "FAIL: no run checked a whole backprojection pass"; exit 1; }
[ $failed = 0 ] || exit 1
echo "PASS: $total passes checked"
