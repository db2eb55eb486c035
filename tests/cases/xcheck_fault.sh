#!/usr/bin/env bash
# Bad inputs for the four-state simulation, each a copy of the RTL with one
# fault. tb/xcheck.sh must fail on every one, on the output that the fault
# reaches:
# - irq resets to unknown (a control output after reset);
# - bit 0 of VERSION reads unknown (a data output while its valid is high);
# - the packer pads a packet cut by an ingress reset with unknown bytes
#   instead of zeros (only a reset of clk_ing alone in mid-packet cuts one).
set -euo pipefail
cd "$(dirname "$0")/../.."

status=0

# fault NAME FILE SED_SCRIPT CHANGED_TEXT EXPECTED_ERROR
fault() {
  local name=$1 file=$2 script=$3 changed=$4 expected=$5
  local copy=build/tb/xcheck_fault/$name
  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  cp rtl/*.sv "$copy/rtl/"
  sed -i "$script" "$copy/rtl/$file"
  if ! grep -qF "$changed" "$copy/rtl/$file"; then
    echo "FAIL  $name: the fault was not applied to $file"
    status=1
    return
  fi
  if RTL_DIR=$copy/rtl VCB_XCHECK_DIR=$copy/sim tb/xcheck.sh > "$copy/xcheck.log" 2>&1; then
    echo "FAIL  $name: xcheck passed it"
    status=1
  elif ! grep -q "^error: $expected" "$copy/sim/xcheck.log"; then
    echo "FAIL  $name: xcheck failed, but not with 'error: $expected'; see $copy/sim/xcheck.log"
    status=1
  else
    echo "ok    $name: xcheck fails ($(grep -m 1 "^error: $expected" "$copy/sim/xcheck.log"))"
  fi
}

fault irq_unknown regs.sv "s/      irq <= 1'b0;/      irq <= 1'bx;/" "irq <= 1'bx;" "irq is unknown"
fault version_bit_unknown regs.sv "s/      A_VERSION: read_value = VERSION;/      A_VERSION: read_value = {VERSION[31:1], 1'bx};/" \
  "read_value = {VERSION[31:1], 1'bx};" "s_axi_rdata or s_axi_rresp (5643010X, 00) of 0x000"
fault pad_unknown ing_packer.sv "s/  assign stream_data = lookup_valid ? lookup_data\[15:0\] : 16'h0000;/  assign stream_data = lookup_valid ? lookup_data[15:0] : 16'hxxxx;/" \
  "lookup_data[15:0] : 16'hxxxx;" "s_axi_rdata or s_axi_rresp (xxxxxxxx, 00) of 0x120"

if [[ $status -ne 0 ]]; then
  echo "xcheck passed a bad input"
  exit 1
fi
echo "xcheck fails on each of its three bad inputs"
