#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_log.sh : laypnr log faults that end a stage
# ----------------------------------------------------------------------------
# Usage: tools/check_log.sh LOG
set -euo pipefail

log=$1

# STA-0366 to STA-0369: an SDC name that matches no port, pin, cell or net.
# PSM-0069: a supply net that check_power_grid finds in pieces.
if grep -E 'STA-036[6-9]|PSM-0069|^Error' "$log"; then
  echo "check_log: $log holds the faults above" >&2
  exit 1
fi
