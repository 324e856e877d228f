#!/bin/bash
# Runs the proofs of the mutants that change no top-level output, and their negative runs.
# Usage: tests/mutants/prove.sh OUT_FOLDER
out=$(realpath -m ${1:-build/mutants})
cd $(dirname $0)
mkdir -p $out
status=0
for run in bank_read:prove bank_read:dout_on_write conv_stage:prove conv_stage:taps7 \
           partition_link:prove partition_link:free_bp_start partition_link:free_bist_men; do
  proof=${run%%:*}
  task=${run#*:}
  sby -f -d $out/${proof}_$task $proof.sby $task > $out/${proof}_$task.log 2>&1 || status=1
  grep -E "DONE|failed assertion.*step" $out/${proof}_$task.log | sed "s|$out/||"
done
[ $status = 0 ] && echo "every proof and negative run ended as expected" || echo "FAIL: a proof or negative run did not end as expected"
exit $status
