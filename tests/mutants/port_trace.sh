#!/bin/bash
# Compares the top-level outputs of every bench run with each mutant against the run without one.
# Usage: tests/mutants/port_trace.sh MUTANTS_FOLDER OUT_FOLDER "MUTANT ..."
# MUTANTS_FOLDER is the mutants folder of a sign-off mutant check of signoff/chofu_dep.toml.
set -e
source=$(realpath $1)
out=$(realpath -m $2)
mutants=$3
root=$(cd $(dirname $0)/../.. && pwd)
mkdir -p $out/runs

# The check's own build of the bench on the mutated netlist, with this hash as the top
sed -e "s|--Mdir [^ ]*|--Mdir $out/obj|" -e "s|--top-module chofu_tb|--top-module port_trace|" \
    -e "s|\$| $root/tests/mutants/port_trace.sv --build -j 4|" $source/bench0/build.log.cmd > $out/build.cmd
bash $out/build.cmd > $out/build.log 2>&1 || { echo "FAIL: the build failed, see $out/build.log"; exit 1; }

runs=$(python3 -c "import json; print('\n'.join(a.replace(' ', ',') for a in json.load(open('$root/designs/chofu_dep.json'))['bench']['plusargs']))")
for mutant in none $mutants; do
  for run in $runs; do
    echo "$mutant $run"
  done
done | xargs -P 4 -L 1 bash -c 'cd '$root'; extra=""; [ $0 = none ] || extra="+signoff_mutant=$0";
  ulimit -t 120; '$out'/obj/bench +verilator+seed+1 +verilator+rand+reset+1 ${1//,/ } +period_ns=10 $extra > '$out'/runs/$0.$1.log 2>&1 || true'

for mutant in $mutants; do
  for run in $runs; do
    reference=$out/runs/none.$run.log
    log=$out/runs/$mutant.$run.log
    if ! grep -q "^BENCH PASS" $reference || ! grep -q "^TRACE END" $log; then
      echo "FAIL: mutant $mutant, $run: no reference pass or no trace"
      continue
    fi
    verdict=$(grep -q "^BENCH PASS" $log && echo pass || echo fail)
    if [ "$(grep '^TRACE END' $reference)" = "$(grep '^TRACE END' $log)" ]; then
      echo "mutant $mutant, $run: bench $verdict, outputs identical ($(grep '^TRACE END' $log | cut -d' ' -f5) changes)"
    else
      first=$(diff <(grep '^TRACE' $reference) <(grep '^TRACE' $log) | grep '^>' | head -1 | cut -d' ' -f3)
      echo "mutant $mutant, $run: bench $verdict, outputs differ from $first ns"
    fi
  done
done
