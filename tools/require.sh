#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# require.sh : fail when an installed tool is missing
# ----------------------------------------------------------------------------
set -euo pipefail

for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator yosys klayout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "required tool not found: $tool" >&2
    exit 1
  fi
done
