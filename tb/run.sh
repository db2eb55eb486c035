#!/usr/bin/env bash
# Build the vcb testbench with Verilator and run every test, or the tests named
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/tb}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
jobs=${JOBS:-4}
mkdir -p "$build"

# The clock-gate cell and its latch primitive are cut out of the kit's models,
# because Verilator does not read the whole cell library.
{
  echo '`timescale 1ns / 1ps'
  awk '/^primitive ihp_latch /,/^endprimitive/' "$cells/sg13g2_udp.v"
  awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$cells/sg13g2_stdcell.v"
} > "$build/sg13g2_slgcp_1.v"
if ! grep -q endprimitive "$build/sg13g2_slgcp_1.v" || ! grep -q endmodule "$build/sg13g2_slgcp_1.v"; then
  echo "cannot find the model of sg13g2_slgcp_1 in the kit"
  exit 1
fi

rtl_dir=${RTL_DIR:-rtl}
rtl=("$rtl_dir/vcb_pkg.sv" $(ls "$rtl_dir"/*.sv | grep -v "/vcb_pkg.sv$"))
models=(
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$build/sg13g2_slgcp_1.v"
)
bench=(tb/vcb_tb_pkg.sv tb/tb_instrument.sv tb/tb_downlink.sv tb/tb_axi_master.sv tb/tb_pass_through.sv tb/vcb_tb.sv)

# Event counters inside the design, for this build only. Sign-off builds the
# bench from design.json without them, since a bench there must not reach in.
probes=(tb/tb_probes.sv)

# Same switches as the sign-off build: unknown values start random, -O1
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
    -j "$jobs" --Mdir "$build/obj" --top-module vcb_tb -o vcb_tb \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "${rtl[@]}" "${models[@]}" "${bench[@]}" "${probes[@]}" > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log"
  echo "the bench does not build; see $build/build.log"
  exit 1
fi

runs=(
  "+test=workload"
  "+test=packets"
  "+test=reset_core"
  "+test=reset_ing"
  "+test=reset_dl_cfg"
  "+test=reset_all +verilator+rand+reset+2"
  "+test=ecc,scrub_hold"
  "+test=short_flush,last_read"
  "+test=classes"
  "+test=full_buffer"
  "+test=axi"
  "+test=backpressure"
)

# Named tests only, when given. A test that shares a run brings the whole run.
if [[ $# -gt 0 ]]; then
  selected=()
  for run in "${runs[@]}"; do
    name=${run%% *}
    name=${name#+test=}
    for wanted in "$@"; do
      if [[ ",$name," == *",$wanted,"* ]]; then
        selected+=("$run")
        break
      fi
    done
  done
  runs=("${selected[@]}")
fi

one_run() {
  local args=$1
  local name=${args%% *}
  name=${name#+test=}
  local log=$build/run.$name.log
  local start=$SECONDS
  # shellcheck disable=SC2086
  timeout 600 "$build/obj/vcb_tb" +verilator+seed+1 $args +period_ns=8.333 > "$log" 2>&1
  local code=$?
  local last
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$' "$log" | tail -n 1)
  local verdict=PASS
  if [[ $code -ne 0 || "$last" != "BENCH PASS" ]] || grep -q 'BENCH FAIL' "$log"; then
    verdict=FAIL
  fi
  printf '%-14s %s %4ds  %s\n' "$name" "$verdict" $((SECONDS - start)) "$last"
}
export -f one_run
export build

printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I{} bash -c 'one_run "$@"' _ {} > "$build/summary.txt"
sort "$build/summary.txt"
! grep -q ' FAIL ' "$build/summary.txt"
