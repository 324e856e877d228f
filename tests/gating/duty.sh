#!/bin/bash
# Builds the gate duty bench and runs it for the power script's workload, BIST and idle runs.
# Usage: tests/gating/duty.sh BENCH_FOLDER OUT_FOLDER
# BENCH_FOLDER holds a sign-off build.log.cmd of the top bench. The idle run is the power script's own case
# (reset, then 6,000 cycles with clocks only), written here into OUT_FOLDER.
set -e
source=$(realpath $1)
out=$(realpath -m $2)
root=$(cd $(dirname $0)/../.. && pwd)
[ -f $source/build.log.cmd ] || { echo "FAIL: no build.log.cmd in $source"; exit 1; }
mkdir -p $out/bench/tests/cases/power_idle
for name in common workload bist; do ln -sfn $root/tests/cases/$name $out/bench/tests/cases/$name; done
printf '// Written by tests/gating/duty.sh, as scripts/signoff/power_modes.py writes it.\n7f0003e800000000000030d4\n210017700000000000000000\nff0000000000000000000000\n' \
  > $out/bench/tests/cases/power_idle/commands.hex
printf '// Written by tests/gating/duty.sh, as scripts/signoff/power_modes.py writes it.\nff00000000000000\n' \
  > $out/bench/tests/cases/power_idle/images.hex

sed -e "s|--Mdir [^ ]*|--Mdir $out/obj|" -e "s|--top-module chofu_tb|--top-module gate_duty|" \
    -e "s|\$| $root/tests/gating/gate_duty.sv --build -j 2|" $source/build.log.cmd > $out/build.cmd
bash $out/build.cmd > $out/build.log 2>&1 || { echo "FAIL: the build failed, see $out/build.log"; exit 1; }

status=0
for run in workload bist power_idle; do
  (cd $out/bench; ulimit -t 600; $out/obj/bench +verilator+seed+1 +test=$run +period_ns=10 > $out/$run.log 2>&1) || true
  grep -q "^BENCH PASS" $out/$run.log && grep -q "^DUTY " $out/$run.log \
    && echo "pass: $run: $(grep -c '^DUTY ' $out/$run.log) duty lines" \
    || { echo "FAIL: $run: no bench pass or no duty lines, see $out/$run.log"; status=1; }
done
exit $status
