#!/bin/bash
# Runs the proofs of the mutants that change no top-level output, their negative runs, the checks that
# each induction is neither empty nor shorter than it needs, and the covers that show each proof is not vacuous.
# Usage: tests/mutants/prove.sh OUT_FOLDER [deep]
# 'deep' also runs the solver's own covers of the partition link, which take from minutes to hours.
out=$(realpath -m ${1:-build/mutants})
deep=${2:-}
cd $(dirname $0)
mkdir -p $out
status=0

# PROOFS, NEGATIVE RUNS, INDUCTION CHECKS AND COVERS
runs="bank_read:prove bank_read:dout_on_write bank_read:short bank_read:cover
      conv_stage:prove conv_stage:taps7 conv_stage:deep_done conv_stage:cover
      partition_link:prove partition_link:free_bp_start partition_link:free_bist_men partition_link:short
      partition_link:deep_bp backproj_accum:prove backproj_accum:free_clock backproj_accum:deep_done backproj_accum:cover
      conv_pad:prove conv_pad:neg_slot conv_pad:neg_plus_one conv_pad:cover"
[ "$deep" = deep ] && runs="$runs partition_link:cover_bist partition_link:cover_pass"
echo $runs | tr ' ' '\n' | xargs -P 2 -I RUN bash -c 'run=RUN; proof=${run%%:*}; task=${run#*:};
  sby -f -d '$out'/${proof}_$task $proof.sby $task > '$out'/${proof}_$task.log 2>&1 || touch '$out'/${proof}_$task.failed'
for run in $runs; do
  proof=${run%%:*}
  task=${run#*:}
  log=$out/${proof}_$task.log
  [ -f $out/${proof}_$task.failed ] && { status=1; rm $out/${proof}_$task.failed; }
  grep -E "DONE|failed assertion.*step|reached cover statement|unreached cover" $log | sed "s|$out/||" | sed 's/^SBY *[0-9:]* //'
  grep -q "DONE" $log || { echo "FAIL: $proof $task did not finish, see $log"; status=1; }
done

# Every assertion of a proof is in the model and in the solver's input, and the induction checks add one.
for entry in bank_read_prove:3 bank_read_dout_on_write:3 bank_read_short:3 conv_stage_prove:1 conv_stage_taps7:1 \
             conv_stage_deep_done:2 partition_link_prove:5 partition_link_free_bp_start:5 partition_link_free_bist_men:5 \
             partition_link_short:5 partition_link_deep_bp:6 backproj_accum_prove:9 backproj_accum_free_clock:9 \
             backproj_accum_deep_done:10 conv_pad_prove:1 conv_pad_neg_slot:1 conv_pad_neg_plus_one:1; do
  task=${entry%%:*}
  expected=${entry#*:}
  cells=$(grep -c 'parameter .FLAVOR "assert"' $out/$task/model/design.il 2>/dev/null)
  solved=$(grep -c '^; yosys-smt2-assert ' $out/$task/model/design_smt2.smt2 2>/dev/null)
  if [ "$cells" = "$expected" ] && [ "$solved" = "$expected" ]; then
    echo "$task: $cells assert cells in the model, $solved assertions in the solver's input"
  else
    echo "FAIL: $task: $cells assert cells in the model and $solved assertions in the solver's input, not $expected"
    status=1
  fi
done

# COVERS OF THE PARTITION LINK BY SIMULATION
# The covers of the partition link lie 2,081 to 18,621 steps from reset. A stimulus of the harness's inputs
# is simulated on the same model as the proof's, and must meet its assumption and reach each cover.
# The negative run leaves out the reset at the start.
files="formal_models.sv ../../rtl/common/sram_1024x64.sv ../../rtl/partition/dep_backproj.sv ../../rtl/partition/dep_bank.sv
       ../../rtl/partition/dep_bin_fifo.sv ../../rtl/partition/dep_bist_cmp.sv ../../rtl/partition/dep_conv.sv
       ../../rtl/partition/dep_ctrl.sv ../../rtl/partition/dep_deposit.sv ../../rtl/partition/dep_partition.sv
       ../../rtl/partition/dep_view_regs.sv ../../rtl/top/bist_ctrl.sv ../../rtl/top/frame_ctrl.sv
       ../../rtl/top/part_link.sv partition_link.sv"
mkdir -p $out/witness
for run in bist:4300:2 pass:18700:2 bist:4300:0; do
  stimulus=${run%%:*}
  steps=$(echo $run | cut -d: -f2)
  expected=${run##*:}
  name=$stimulus
  [ $expected = 0 ] && name=${stimulus}_no_reset
  python3 cover_witness.py $stimulus $steps $out/witness/$name.yw
  [ $expected = 0 ] && python3 -c "
import json; path = '$out/witness/$name.yw'; trace = json.load(open(path))
trace['steps'][0]['bits'] = trace['steps'][0]['bits'][:-1] + '1'
json.dump(trace, open(path, 'w'))"
  yosys -q -l $out/witness/$name.log -p "
    read_slang -D COVER -D COVER_${stimulus^^} --top partition_link $(echo $files)
    read_verilog -formal -sv partition_link_top.v
    prep -top partition_link_top
    hierarchy -smtcheck
    scc -select; simplemap; select -clear
    memory_nordff
    clk2fflogic
    formalff -setundef -clk2ff -ff2anyinit -hierarchy
    chformal -live -fair -remove
    setundef -undriven -anyseq
    opt -fast
    sim -r $out/witness/$name.yw -scope partition_link_top -summary $out/witness/$name.json -q" > /dev/null 2>&1
  python3 - $out/witness/$name.json $expected $name <<'EOF' || status=1
import json, sys
path, expected, name = sys.argv[1], int(sys.argv[2]), sys.argv[3]
try:
    summary = json.load(open(path))
except (OSError, ValueError):
    print("FAIL: witness %s: no simulation summary" % name)
    sys.exit(1)
first, broken = {}, []
for item in summary["assertions"]:
    if item["type"] == "$cover":
        first.setdefault(item["src"], item["step"])
    else:
        broken.append("%s at %s step %d" % (item["type"][1:], item["src"], item["step"]))
text = ", ".join("%s step %d" % (src, step) for src, step in sorted(first.items(), key=lambda item: item[1]))
if expected == 0:
    ok = any(item.startswith("assume") for item in broken)
    print("%s: witness %s: %s" % ("pass" if ok else "FAIL", name, broken[0] if broken else "no assumption failed"))
else:
    ok = not broken and len(first) == expected
    print("%s: witness %s, %d steps: covers reached: %s%s" % ("pass" if ok else "FAIL", name, summary["steps"],
          text or "none", "; failed: " + ", ".join(broken[:3]) if broken else ""))
sys.exit(0 if ok else 1)
EOF
done

[ $status = 0 ] && echo "every proof, negative run, check and cover ended as expected" || echo "FAIL: a proof, negative run, check or cover did not end as expected"
exit $status
