#!/bin/bash
# The fourth rebuild's commands (runs/make_signoff_4.rst), gathered in one file in the order they ran, from a
# clean checkout with an empty build/. They ran as separate background jobs, not as this one script; the
# record gives the commits and times. Thread counts are pinned, since the flow repeats exactly only with the
# same ones.
#
# What differed from 'make signoff' at the time: the top did not wait for the partition's ECO. Its stages up to detailed
# routing read timing views written from the partition's routed database before the ECO (variant 'early'); the
# partition's final views are then copied into that folder with the early views' dates, so that make does not
# run the top's earlier stages again, and the top's ECO and final stage read them. The partition's abstract
# (LEF) is the same file in both.
set -euo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
part=$root/build/flow/results/ihp-sg13g2/dep_partition
early=$part/early

step=${1:-all}

partition_route() {
  make dep_partition-route NUM_CORES=10
}

early_views() {
  # dep_partition-eco starts by copying 5_3_fillcell.odb to 5_route_pre_eco.odb; that copy was taken.
  mkdir -p "$early"
  cp "$part/base/5_3_fillcell.odb" "$early/5_route_pre_eco.odb"
  cat > "$early/extract.tcl" <<'TCL'
read_db $::env(EARLY_DIR)/5_route_pre_eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(EARLY_DIR)/5_route_pre_eco.spef
exit
TCL
  EARLY_DIR=$early FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} openroad -no_init -threads 4 -exit "$early/extract.tcl"
  make -f flow/chofu_dep/partition_views.mk partition-views NUM_CORES=4 FLOW_VARIANT=early PARTITION_STAGE=5_route_pre_eco
}

partition_final() {
  # beside top_route
  make dep_partition-eco NUM_CORES=10
  make dep_partition-final NUM_CORES=10
  make -f flow/chofu_dep/partition_views.mk partition-views NUM_CORES=10
}

top_route() {
  make chofu_dep-route NUM_CORES=10 PARTITION_RESULTS=$early
}

partition_signoff() {
  signoff run signoff/dep_partition.toml -j 4 --record --out build/signoff/dep_partition
}

top_final() {
  touch -r "$early/dep_partition.lef" "$early/stamp"
  for f in dep_partition.lef dep_partition_fast.lib dep_partition_typ.lib dep_partition_slow.lib 6_final.gds; do
    cp "$part/base/$f" "$early/$f"
    touch -r "$early/stamp" "$early/$f"
  done
  make chofu_dep-eco NUM_CORES=10 PARTITION_RESULTS=$early
  make chofu_dep-final NUM_CORES=10 PARTITION_RESULTS=$early
}

top_spare() {
  # At d533c80 the pair was set in flow/flow.mk; it is named here since the pick became automatic.
  make chofu_dep-eco-spare FLOW_VARIANT=spare1 NUM_CORES=8 PARTITION_RESULTS=$early ECO_SPARE_SWAPS="place9888 spare_32_6"
}

top_signoff() {
  signoff run signoff/chofu_dep.toml -D variant=spare1 -j 12 --record --out build/signoff/chofu_dep_spare1
}

case $step in
  all)
    partition_route
    early_views
    partition_final &
    top_route
    wait
    partition_signoff &
    top_final
    top_spare
    wait
    top_signoff
    ;;
  *) $step ;;
esac
