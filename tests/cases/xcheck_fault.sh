#!/usr/bin/env bash
# Bad input for the four-state simulation: a copy of the RTL whose irq
# register resets to unknown. tb/xcheck.sh must fail on it.
set -euo pipefail
cd "$(dirname "$0")/../.."

copy=build/tb/xcheck_fault/rtl
rm -rf "$copy"
mkdir -p "$copy"
cp rtl/*.sv "$copy"/
sed -i "s/      irq <= 1'b0;/      irq <= 1'bx;/" "$copy/regs.sv"
grep -q "irq <= 1'bx;" "$copy/regs.sv"

if RTL_DIR=$copy tb/xcheck.sh; then
  echo "xcheck passed an irq that resets to unknown"
  exit 1
fi
echo "xcheck fails on an irq that resets to unknown"
