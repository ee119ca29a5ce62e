#!/usr/bin/env bash
# Four-state reset simulation of the synthesized netlist in Icarus; --skip-reset must fail
set -euo pipefail
cd "$(dirname "$0")/.."

kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
out=build/reset_x
mkdir -p "$out"
plusargs=()
netlist=build/flow/results/ihp-sg13g2/ceq/lanes2/1_2_yosys.v
for argument in "$@"; do
    case "$argument" in
        --skip-reset) plusargs+=(+skip_reset) ;;
        *) netlist="$argument" ;;
    esac
done
[ -f "$netlist" ] || { echo "RESET-X FAIL no netlist $netlist"; exit 1; }

iverilog -g2012 -DFUNCTIONAL -o "$out/reset_x.vvp" -s ceq_reset_x_tb \
    tb/ceq_reset_x_tb.v "$netlist" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
vvp -n "$out/reset_x.vvp" "${plusargs[@]}" | tee "$out/reset_x.log"
grep -q "^RESET-X PASS" "$out/reset_x.log"
