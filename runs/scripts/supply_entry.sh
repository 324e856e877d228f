#!/bin/bash
# The supply-entry run's commands (runs/top_supply_entry.rst): the whole top again, from synthesis, through the
# jobs of 'make signoff' (scripts/signoff/levels.sh), on the release 1.0 build's partition. The clone's build/ is
# a copy of that build folder, whose partition stages, views and sign-off run stand; the top's are removed.
set -euo pipefail
cd "$(dirname "$0")/../.."

# Copied stages count as up to date for make, and nothing of the top is left.
find build/ -exec touch -h -d @1766700000 {} +
for kind in results logs reports objects; do
  rm -rf build/flow/$kind/ihp-sg13g2/chofu_dep
done
rm -rf build/signoff/chofu_dep build/signoff_scripts build/handoff build/make_signoff

# The partition's early views again, since the release build's top_final copied the final views over them.
scripts/signoff/levels.sh early_views
scripts/signoff/levels.sh top_route
scripts/signoff/levels.sh top_final
scripts/signoff/levels.sh top_spare
variant=$(make -s chofu_dep-spare-variant FLOW_VARIANT=spare ECO_BASE=base)

# The top's sign-off run records its figures; the simulations run beside it.
RECORD=1 VARIANT=$variant scripts/signoff/levels.sh top_signoff &
signoff_pid=$!
status=0
for name in scan-shift xprop bist; do
  VARIANT=$variant scripts/signoff/levels.sh script "$name" || status=1
done
wait $signoff_pid || status=1
for name in flat-sta targets; do
  VARIANT=$variant scripts/signoff/levels.sh script "$name" || status=1
done
scripts/signoff/levels.sh handoff || status=1
exit $status
