#!/bin/bash
# Checks the assumptions of the mutant proofs against the design: the harness wiring, the formal
# stand-ins and, in every bench run, the pins that the harnesses tie or constrain.
# Usage: tests/mutants/assumptions.sh BENCH_FOLDER OUT_FOLDER [netlist]
# BENCH_FOLDER holds a sign-off build.log.cmd and models.sv of the top bench. With 'netlist' the top is a
# netlist with the partitions as RTL, and the checks bound into the top's own modules have nothing to bind to.
set -e
source=$(realpath $1)
out=$(realpath -m $2)
kind=${3:-rtl}
root=$(cd $(dirname $0)/../.. && pwd)
mutants=$root/tests/mutants
status=0
fail() {
  echo "FAIL: $*"
  status=1
}
mkdir -p $out
for file in build.log.cmd models.sv; do
  [ -f $source/$file ] || { echo "FAIL: no $file in $source"; exit 1; }
done

# HARNESS WIRING
# Each harness against the RTL that holds the same instances, with the compared modules as black boxes
mkdir -p $out/wiring
files=$(cd $root && python3 -c "import json; print(' '.join(json.load(open('designs/chofu_dep.json'))['files']))")
boxes() { for module in "$@"; do echo -n "--blackboxed-module $module "; done; }
keep() { for module in "$@"; do echo -n "t:$module "; done; }
top_boxes="frame_ctrl bist_ctrl part_link dep_partition"
rtl=$root/rtl
cat > $out/wiring/read.ys <<EOS
read_slang -D FUNCTIONAL --top chofu_dep $(boxes $top_boxes sram_1024x64 sram_512x32 clk_gate) $source/models.sv $files
setattr -set keep 1 $(keep $top_boxes)
proc
opt_clean
write_json $out/wiring/chofu_dep.json
design -reset
read_slang -D FUNCTIONAL --top dep_partition $(boxes dep_bank dep_conv dep_backproj sram_1024x64 clk_gate) $source/models.sv $files
setattr -set keep 1 $(keep dep_bank dep_conv dep_backproj)
proc
opt_clean
write_json $out/wiring/dep_partition.json
design -reset
read_slang --top partition_link $(boxes $top_boxes) $mutants/formal_models.sv $rtl/common/sram_1024x64.sv $rtl/partition/*.sv $rtl/top/bist_ctrl.sv $rtl/top/frame_ctrl.sv $rtl/top/part_link.sv $mutants/partition_link.sv
setattr -set keep 1 $(keep $top_boxes)
proc
opt_clean
write_json $out/wiring/partition_link.json
design -reset
read_slang --top dep_bank $mutants/formal_models.sv $rtl/common/sram_1024x64.sv $rtl/partition/dep_bist_cmp.sv $rtl/partition/dep_bank.sv
read_verilog -formal $mutants/bank_read_top.v
hierarchy -top bank_read
blackbox dep_bank
setattr -set keep 1 t:dep_bank
proc
opt_clean
write_json $out/wiring/bank_read.json
design -reset
read_slang --top dep_conv -G KERNEL_TAPS=5 $mutants/formal_models.sv $rtl/partition/dep_conv.sv
read_verilog -formal $mutants/conv_stage_top.v
hierarchy -top conv_stage_top
blackbox dep_conv
setattr -set keep 1 t:dep_conv
proc
opt_clean
write_json $out/wiring/conv_stage.json
design -reset
read_slang --top dep_backproj $mutants/formal_models.sv $rtl/partition/dep_backproj.sv
read_verilog -formal $mutants/backproj_accum_top.v
hierarchy -top backproj_accum_top
blackbox dep_backproj
setattr -set keep 1 t:dep_backproj
proc
opt_clean
write_json $out/wiring/backproj_accum.json
EOS
(cd $root && yosys -q -l $out/wiring/yosys.log -s $out/wiring/read.ys > /dev/null 2>&1) ||
  fail "reading the harnesses and the RTL for the wiring check, see $out/wiring/yosys.log"

wiring() {
  local name=$1
  shift
  if python3 $mutants/harness_wiring.py "$@" > $out/wiring/$name.log 2>&1; then
    echo "pass: wiring $name: $(tail -1 $out/wiring/$name.log)"
  else
    fail "wiring $name: $(grep -m1 FAIL $out/wiring/$name.log), see $out/wiring/$name.log"
  fi
}
for p in 0 1 2 3; do
  wiring partition_link.u_part$p --harness $out/wiring/partition_link.json:partition_link \
    --design $out/wiring/chofu_dep.json:chofu_dep --map u_frame_ctrl=u_frame_ctrl --map u_bist_ctrl=u_bist_ctrl \
    --map "u_link=g_link[$p].u_link" --map u_part=u_part$p
done
for b in 0 1 2 3; do
  wiring bank_read.g_bank$b --harness $out/wiring/bank_read.json:bank_read \
    --design $out/wiring/dep_partition.json:dep_partition --map "u_bank=g_bank[$b].u_bank"
done
wiring conv_stage --harness $out/wiring/conv_stage.json:conv_stage_top \
  --design $out/wiring/dep_partition.json:dep_partition --map u_conv=u_conv
wiring backproj_accum --harness $out/wiring/backproj_accum.json:backproj_accum_top \
  --design $out/wiring/dep_partition.json:dep_partition --map u_backproj=u_backproj

# negative run: partition 2 compared with the link of partition 1
if python3 $mutants/harness_wiring.py --harness $out/wiring/partition_link.json:partition_link \
    --design $out/wiring/chofu_dep.json:chofu_dep --map u_frame_ctrl=u_frame_ctrl --map u_bist_ctrl=u_bist_ctrl \
    --map "u_link=g_link[1].u_link" --map u_part=u_part2 > $out/wiring/negative.log 2>&1; then
  fail "wiring negative run: partition 2 on link 1 passed"
else
  echo "pass: wiring negative run, partition 2 on link 1: $(tail -1 $out/wiring/negative.log)"
fi

# FORMAL STAND-INS
# The clock gate and SRAM stand-ins against the cell and macro models in the bench's models.sv
rm -rf $out/stand_ins
mkdir -p $out/stand_ins
cp $mutants/stand_ins.sby $mutants/stand_ins.v $mutants/formal_models.sv $root/rtl/common/clk_gate.sv $out/stand_ins/
cp $source/models.sv $out/stand_ins/kit_models.sv
for task in clock_gate gate_no_latch sram_read sram_no_write_through; do
  (cd $out/stand_ins && sby -f stand_ins.sby $task > $task.log 2>&1) || fail "stand-in proof $task, see $out/stand_ins/$task.log"
  echo "stand-in $task: $(grep -E 'DONE' $out/stand_ins/$task.log | sed 's/.*DONE/DONE/') $(grep -m1 -o 'failed assertion.*' $out/stand_ins/$task.log)"
done

# BENCH RUNS
# The check's own build of the bench, with the assumption checker as the top
build() {
  local obj=$1
  shift
  sed -e "s|--Mdir [^ ]*|--Mdir $obj|" -e "s|--top-module chofu_tb|--top-module proof_assumptions|" \
      -e "s|\$| $* $mutants/proof_assumptions.sv --build -j 2|" $source/build.log.cmd > $obj.cmd
  bash $obj.cmd > $obj.log 2>&1
}
mkdir -p $out/runs $out/negative
rm -f $out/runs/*.log $out/negative/*.log
build $out/obj || { echo "FAIL: the build failed, see $out/obj.log"; exit 1; }
build $out/obj_negative -DNEGATIVE || { echo "FAIL: the negative build failed, see $out/obj_negative.log"; exit 1; }

runs=$(python3 -c "import json; print('\n'.join(a.replace(' ', ',') for a in json.load(open('$root/designs/chofu_dep.json'))['bench']['plusargs']))")
(echo "$runs" | sed 's|^|obj runs |'; for group in pins reset taps sram gate; do echo "obj_negative negative +test=workload,+break=$group"; done) |
  xargs -P 2 -L 1 bash -c 'cd '$root'; ulimit -t 600;
    '$out'/$0/bench +verilator+seed+1 +verilator+rand+reset+1 ${2//,/ } +period_ns=10 > '$out'/$1/$2.log 2>&1 || true'

# Checks bound into the top's own modules have no instance when the top is a netlist.
top_only="bist_ctrl.scan_en_low bist_ctrl.reset_first frame_ctrl.reset_first part_link.reset_first"
python3 - $out $kind "$top_only" $runs <<'EOF' || status=1
import re, sys
out, kind, top_only, runs = sys.argv[1], sys.argv[2], sys.argv[3].split(), sys.argv[4:]
line = re.compile(r"^ASSUMPTION (\S+) instances (\d+) evaluations (\d+) failures (\d+) before_reset (\d+)$")
totals, failed = {}, False
for run in runs:
    text = open("%s/runs/%s.log" % (out, run), errors="replace").read()
    found = {m.group(1): [int(x) for x in m.groups()[1:]] for m in map(line.match, text.splitlines()) if m}
    problems = [l for l in text.splitlines() if l.startswith("ASSUMPTION FAIL")][:3]
    if "\nBENCH PASS" not in "\n" + text:
        problems.append("no BENCH PASS")
    if not found:
        problems.append("no assumption summary")
    for name, (instances, evaluations, failures, early) in found.items():
        expected_none = kind == "netlist" and name in top_only
        if expected_none and instances != 0:
            problems.append("%s: %d instances in a netlist build" % (name, instances))
        if not expected_none and (instances == 0 or evaluations == 0):
            problems.append("%s: %d instances, %d evaluations" % (name, instances, evaluations))
        if failures or early > instances:
            problems.append("%s: %d failures, %d edges before reset" % (name, failures, early))
        total = totals.setdefault(name, [0, 0, 0, 0])
        total[0] = max(total[0], instances)
        for i in (1, 2, 3):
            total[i] += (evaluations, failures, early)[i - 1]
    print("%s: %s: %s" % ("FAIL" if problems else "pass", run, "; ".join(problems) or "%d checks" % len(found)))
    failed |= bool(problems)
print("%-34s %9s %13s %8s %13s" % ("check", "instances", "evaluations", "failures", "before reset"))
for name, (instances, evaluations, failures, early) in totals.items():
    note = "  (not in a netlist build)" if kind == "netlist" and name in top_only else ""
    print("%-34s %9d %13d %8d %13d%s" % (name, instances, evaluations, failures, early, note))
sys.exit(1 if failed or not totals else 0)
EOF

# Each negative run must fail its own checks, and every check must fail in one of them.
declare -A broken=(
  [pins]="dep_bank.scan_en_low dep_conv.scan_en_low dep_partition.test_mode_low dep_partition.scan_en_low dep_partition.scan_in_low bist_ctrl.scan_en_low"
  [reset]="dep_bank.reset_first dep_conv.reset_first dep_partition.reset_first bist_ctrl.reset_first frame_ctrl.reset_first part_link.reset_first dep_backproj.reset_first"
  [taps]="dep_conv.kernel_taps"
  [sram]="macro_1024x64.dout_moves_on_read"
  [gate]="clk_gate.latched_enable"
)
seen=""
for group in pins reset taps sram gate; do
  log=$out/negative/+test=workload,+break=$group.log
  failing=" $(awk '$1 == "ASSUMPTION" && $7 == "failures" && $8 != 0 {print $2}' $log | tr '\n' ' ')"
  seen="$seen$failing"
  for name in ${broken[$group]}; do
    [[ "$failing" == *" $name "* ]] && continue
    if [ $kind = netlist ] && [[ " $top_only " == *" $name "* ]]; then continue; fi
    fail "negative run $group: $name did not fail, see $log"
  done
  echo "negative run $group: failing checks:$failing"
done
for name in $(awk '$1 == "ASSUMPTION" && $7 == "failures" {print $2}' $out/runs/+test=workload.log); do
  [[ "$seen " == *" $name "* ]] && continue
  if [ $kind = netlist ] && [[ " $top_only " == *" $name "* ]]; then
    echo "negative runs: $name has no instance in a netlist build"
  else
    fail "no negative run failed $name"
  fi
done

[ $status = 0 ] && echo "PASS: the assumptions of the mutant proofs hold in every check" || echo "FAIL: an assumption check failed"
exit $status
