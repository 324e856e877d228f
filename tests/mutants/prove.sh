#!/bin/bash
# Runs the proofs of the mutants that change no top-level output, and their negative runs.
# Usage: tests/mutants/prove.sh OUT_FOLDER
out=$(realpath -m ${1:-build/mutants})
cd $(dirname $0)
mkdir -p $out
status=0
for proof in bank_read conv_stage partition_link; do
  sby -f -j 1 --prefix $out/$proof $proof.sby > $out/$proof.log 2>&1 || status=1
  grep -E "DONE|failed assertion" $out/$proof.log | sed "s|$out/||"
done
[ $status = 0 ] && echo "every proof and negative run ended as expected" || echo "FAIL: a proof or negative run did not end as expected"
exit $status
