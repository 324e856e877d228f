#!/bin/bash
# The fifth rebuild's commands (runs/make_signoff_5.rst): the top alone, through the jobs of 'make signoff'
# (scripts/signoff/levels.sh), on the fourth rebuild's partition. The clone's build/ held copies of that
# partition's routed database before its ECO (5_3_fillcell.odb), its final views and GDS, and its sign-off run, and
# the SRAM views. The jobs ran one after another in the background, at the commits that the record names.
set -euo pipefail
cd "$(dirname "$0")/../.."

# The early views, from the partition's routed database before its ECO.
scripts/signoff/levels.sh early_views
# The top to detailed routing on the early views, then its ECO and final stage on the final views, then the
# spare-cell ECO where an SRAM input is still slow.
scripts/signoff/levels.sh top_route
scripts/signoff/levels.sh top_final
scripts/signoff/levels.sh top_spare
variant=$(make -s chofu_dep-spare-variant FLOW_VARIANT=spare ECO_BASE=base)
# The top's sign-off run, with the simulations beside it, then the scripts that read both sign-off runs.
VARIANT=$variant scripts/signoff/levels.sh top_signoff &
for name in scan-shift xprop bist; do
  VARIANT=$variant scripts/signoff/levels.sh script "$name" || true
done
wait
for name in flat-sta targets drc-clips; do
  VARIANT=$variant scripts/signoff/levels.sh script "$name" || true
done
