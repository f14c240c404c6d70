#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_fault.sh : RTL copy with one control register unreset
# ----------------------------------------------------------------------------
# Usage: scripts/reset_fault.sh DIR
#
# Copies rtl/ to DIR and takes the reset off the APB write-wait register of
# apb_regs, which drives apb_pready. The four-state check must fail on it.
set -euo pipefail

out=$1
rm -rf "$out"
mkdir -p "$out"
cp rtl/*.sv "$out"/

# The branch that clears wait_q and sent_q is never taken
perl -0pi -e 's/if \(!presetn\) begin(\s+wait_q <= 1.b0;)/if (1\x27b0) begin$1/' "$out/apb_regs.sv"

if cmp -s rtl/apb_regs.sv "$out/apb_regs.sv"; then
  echo "reset_fault: the reset of wait_q was not found in rtl/apb_regs.sv" >&2
  exit 1
fi
diff rtl/apb_regs.sv "$out/apb_regs.sv" || true
