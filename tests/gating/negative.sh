#!/bin/bash
# Builds the gate check on RTL with one gate enable broken at a time and requires a GATECHECK FAIL in the named run.
# Usage: tests/gating/negative.sh BENCH_FOLDER OUT_FOLDER
set -e
source=$(realpath $1)
out=$(realpath -m $2)
root=$(cd $(dirname $0)/../.. && pwd)
[ -f $source/build.log.cmd ] || { echo "FAIL: no build.log.cmd in $source"; exit 1; }
rm -rf $out
mkdir -p $out

# name@RTL file@text of the enable@broken enable@run
cases="sequence@rtl/top/cfg_regs.sv@.enable      (req | (state_q != IDLE) | (|part_rvalid)),@.enable      (req | (|part_rvalid)),@+test=conflicts
pipeline@rtl/partition/dep_deposit.sv@| update_valid_q[b] | forward_valid_q[b];@| update_valid_q[b];@+test=workload
core@rtl/partition/dep_partition.sv@assign core_enable = ctrl_busy;@assign core_enable = ctrl_busy & ~frame_start_q;@+test=workload"

failed=0
while IFS='@' read -r name file good bad run; do
  mkdir -p $out/$name/rtl
  copy=$out/$name/rtl/$(basename $file)
  python3 - "$root/$file" "$copy" "$good" "$bad" <<'EOF'
import sys
text = open(sys.argv[1]).read()
if text.count(sys.argv[3]) != 1:
    sys.exit(f"FAIL: the enable text is not found exactly once in {sys.argv[1]}")
open(sys.argv[2], "w").write(text.replace(sys.argv[3], sys.argv[4]))
EOF
  sed -e "s|--Mdir [^ ]*|--Mdir $out/$name/obj|" -e "s|--top-module chofu_tb|--top-module gate_check|" \
      -e "s|$root/$file|$copy|" \
      -e "s|\$| $root/tests/gating/gate_check.sv --build -j 2|" $source/build.log.cmd > $out/$name/build.cmd
  grep -q "$copy" $out/$name/build.cmd || { echo "FAIL: $name: $file is not in the bench build"; failed=1; continue; }
  if ! bash $out/$name/build.cmd > $out/$name/build.log 2>&1; then
    echo "FAIL: $name: the build failed, see $out/$name/build.log"
    failed=1
    continue
  fi
  (cd $root; ulimit -t 300; $out/$name/obj/bench +verilator+seed+1 +verilator+rand+reset+1 ${run//,/ } +period_ns=10 \
    > $out/$name/run.log 2>&1 || true)
  line=$(grep -m1 "GATECHECK FAIL" $out/$name/run.log || true)
  if [ -n "$line" ]; then
    echo "pass: $name: $line"
  else
    echo "FAIL: $name: no GATECHECK FAIL in $run, see $out/$name/run.log"
    failed=1
  fi
done <<< "$cases"

[ $failed = 0 ] && echo "PASS: every broken enable failed the gate check" || exit 1
