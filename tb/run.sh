#!/usr/bin/env bash
# stc testbench runs
# Usage: tb/run.sh [RUN ...], where a run is a test name with optional plusargs after commas (reset,seed=2).
# RTL_FILES, BUILD and PLUSARGS override the design files, the build folder and add plusargs.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD:-build/bench}
threads=4
runs=(workload delays strobe underrun rewrite reinit halt overflow reset corners debt initdiag)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Design files, with the SRAM models where the RTL uses them: the kit's functional cores behind the
# bench's pin monitors (tb/sram_pins.sv first, as the monitors and the bench use its package)
if [ -n "${RTL_FILES:-}" ]; then
  read -r -a rtl <<< "$RTL_FILES"
else
  rtl=(rtl/*.v)
fi
if [ ! -e "${rtl[0]}" ]; then
  echo "run.sh: no RTL in rtl/"
  echo "BENCH FAIL"
  exit 1
fi
models=(tb/sram_pins.sv)
defines=(+define+FUNCTIONAL)
sram_dir="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
if grep -q "RM_IHPSG13_1P_" "${rtl[@]}"; then
  models+=(tb/chip_buffer_sram.sv "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
fi
if grep -q "RM_IHPSG13_2P_" "${rtl[@]}"; then
  models+=(tb/factor_bank_sram.sv "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
fi

# The clock-gate cell, as a latch and an AND, for Verilator
mkdir -p "$build"
if grep -q "sg13g2_slgcp_1" "${rtl[@]}"; then
  cat > "$build/clock_gate_cell.v" <<'EOF_CELL'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always @(CLK or GATE or SCE) if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF_CELL
  models+=("$build/clock_gate_cell.v")
fi

# Build
echo "build: ${#rtl[@]} RTL files, ${#models[@]} cell and SRAM models, into $build"
start=$(date +%s.%N)
verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module stc_tb -Mdir "$build/obj" -o stc_tb \
  "${defines[@]}" "${models[@]}" "${rtl[@]}" tb/stc_tb.sv > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "build failed"
  echo "BENCH FAIL"
  exit 1
}
echo "build: $(awk -v s="$start" -v e="$(date +%s.%N)" 'BEGIN { printf "%.1f", e - s }') s"

# Runs
failed=0
total_start=$(date +%s.%N)
for name in "${runs[@]}"; do
  # An entry "reset,seed=2" runs +test=reset +seed=2
  IFS=, read -r -a parts <<< "$name"
  args=("+test=${parts[0]}")
  for extra in "${parts[@]:1}"; do
    args+=("+$extra")
  done
  log="$build/${name//[,=]/_}.log"
  start=$(date +%s.%N)
  set +e
  "$build/obj/stc_tb" "${args[@]}" ${PLUSARGS:-} +period_ns=7.234 > "$log" 2>&1
  set -e
  seconds=$(awk -v s="$start" -v e="$(date +%s.%N)" 'BEGIN { printf "%.1f", e - s }')
  last=$(grep -v '^- ' "$log" | tail -1)
  cycles=$(sed -n 's/^FIGURE cycles //p' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-10s %s  %8s clk_core cycles  %5s s  %s\n' "$name" "$verdict" "${cycles:-?}" "$seconds" "$log"
  if [ "$verdict" = FAIL ]; then
    grep -m 5 '^ERROR' "$log" | sed 's/^/    /' || true
  fi
done
echo "all runs: $(awk -v s="$total_start" -v e="$(date +%s.%N)" 'BEGIN { printf "%.1f", e - s }') s"
if [ "$failed" -ne 0 ]; then
  echo "$failed of ${#runs[@]} runs failed"
  echo "BENCH FAIL"
  exit 1
fi
echo "BENCH PASS"
