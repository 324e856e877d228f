#!/bin/bash
# Runs every bench run with the power clock gates checked against free-running copies of their registers.
# Usage: tests/gating/gating.sh BENCH_FOLDER OUT_FOLDER
# BENCH_FOLDER holds a sign-off build.log.cmd of the top bench.
set -e
source=$(realpath $1)
out=$(realpath -m $2)
root=$(cd $(dirname $0)/../.. && pwd)
mkdir -p $out/runs
rm -f $out/runs/*.log

# The check's own build of the bench, with the checkers bound in and gate_check as the top
[ -f $source/build.log.cmd ] || { echo "FAIL: no build.log.cmd in $source"; exit 1; }
sed -e "s|--Mdir [^ ]*|--Mdir $out/obj|" -e "s|--top-module chofu_tb|--top-module gate_check|" \
    -e "s|\$| $root/tests/gating/gate_check.sv --build -j 2|" $source/build.log.cmd > $out/build.cmd
bash $out/build.cmd > $out/build.log 2>&1 || { echo "FAIL: the build failed, see $out/build.log"; exit 1; }

runs=$(python3 -c "import json; print('\n'.join(a.replace(' ', ',') for a in json.load(open('$root/designs/chofu_dep.json'))['bench']['plusargs']))")
echo "$runs" | xargs -P 2 -L 1 bash -c 'cd '$root'; ulimit -t 300;
  '$out'/obj/bench +verilator+seed+1 +verilator+rand+reset+1 ${0//,/ } +period_ns=10 > '$out'/runs/$0.log 2>&1 || true'

python3 $root/tests/gating/summary.py $out/runs $runs
