#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_fault.sh : one control register left unreset
# ----------------------------------------------------------------------------
# Usage: scripts/reset_fault.sh rtl SOURCE_DIR OUT_DIR
#        scripts/reset_fault.sh netlist NETLIST OUT_FILE
#
# The register is the APB write-wait register of apb_regs, which drives
# apb_pready. The four-state check must fail on either copy.
set -euo pipefail

kind=$1
source=$2
out=$3

# ============================================================================
# RTL: the reset branch of wait_q is never taken
# ============================================================================

if [ "$kind" = rtl ]; then
  rm -rf "$out"
  mkdir -p "$out"
  cp "$source"/*.sv "$out"/
  perl -0pi -e 's/if \(!presetn\) begin(\s+wait_q <= 1.b0;)/if (1\x27b0) begin$1/' "$out/apb_regs.sv"
  if cmp -s "$source/apb_regs.sv" "$out/apb_regs.sv"; then
    echo "reset_fault: the reset of wait_q was not found in $source/apb_regs.sv" >&2
    exit 1
  fi
  diff "$source/apb_regs.sv" "$out/apb_regs.sv" || true
  exit 0
fi

# ============================================================================
# Netlist: wait_q keeps the value it starts with
# ============================================================================

# Its data pin takes the inverse of its inverting output, so the flop holds
# whatever it powers up with and the reset logic in front of it is cut off
if [ "$kind" = netlist ]; then
  mkdir -p "$(dirname "$out")"
  perl -0pe '
    s{^([ \t]*)(\w+)(\s+\\u_regs\.wait_q\S*\s*\()(.*?)(\);)}{
      my ($indent, $master, $head, $pins, $tail) = ($1, $2, $3, $4, $5);
      $pins =~ /\.QN\(\s*(\S+?)\s*\)/ or die "reset_fault: wait_q has no QN pin\n";
      my $output = $1;
      $pins =~ s/\.D\(\s*\S+?\s*\)/.D(reset_fault_hold)/ or die "reset_fault: wait_q has no D pin\n";
      $main::changed++;
      "${indent}wire reset_fault_hold;\n"
        . "${indent}INVx1_ASAP7_75t_R reset_fault_inverter (.A($output), .Y(reset_fault_hold));\n"
        . "${indent}$master$head$pins$tail"
    }mse;
    END { die "reset_fault: no u_regs.wait_q flop in the netlist\n" unless $main::changed == 1 }
  ' "$source" > "$out.part"
  mv "$out.part" "$out"
  diff "$source" "$out" || true
  exit 0
fi

echo "reset_fault: unknown kind $kind (rtl or netlist)" >&2
exit 1
