#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_views.sh : hand-off views that name a tool of the flow
# ----------------------------------------------------------------------------
# Usage: tools/check_views.sh FILE...
set -euo pipefail

# The flow rewrites every header that laypnr writes; a name left anywhere in
# a view would reach the integrator and the released files
if grep -l -i -E 'gatesyn|laypnr|poppy|eqcheck' "$@"; then
  echo "check_views: the views above name a tool of the flow" >&2
  exit 1
fi
