#!/usr/bin/env bash
# Scan chain trace and gate-level shift simulation of ceq_top, which must refuse a cut chain (--cut)
set -uo pipefail

input=""
cut_chain=""
for argument in "$@"; do
    case "$argument" in
        --cut) cut_chain=3 ;;
        --cut=*) cut_chain="${argument#--cut=}" ;;
        -*) echo "SCAN FAIL unknown option $argument"; exit 2 ;;
        *) input="$argument" ;;
    esac
done
if [ -z "$input" ]; then
    echo "usage: scripts/scan_shift_sim.sh [--cut[=CHAIN]] NETLIST.v|DATABASE.odb"
    exit 2
fi
[ -f "$input" ] || { echo "SCAN FAIL no file $input"; exit 2; }
input="$(realpath "$input")"
cd "$(dirname "$0")/.."
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
out=${SCAN_SIM_OUT:-build/checks/scan${cut_chain:+_cut}}
rm -rf "$out"
mkdir -p "$out"

liberty=(
    --liberty "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    --liberty "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib"
    --liberty "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
)

# Netlist
netlist="$input"
if [[ "$input" == *.odb ]]; then
    netlist="$out/ceq_top.v"
    cat > "$out/write_netlist.tcl" <<EOF
read_db $input
write_verilog $netlist
EOF
    timeout 600 openroad -no_init -no_splash -threads 4 -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1
    status=$?
    if [ "$status" -ne 0 ] || [ ! -s "$netlist" ]; then
        echo "SCAN FAIL openroad could not write the netlist (exit $status), see $out/write_netlist.log"
        exit 2
    fi
fi

# Cell models
# read_liberty leaves out the clock gate, whose behaviour is a statetable, so its model is written here.
timeout 300 yosys -q -l "$out/models.log" -p "
    read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    write_verilog -noattr $out/cells.v
    design -reset
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
    write_verilog -noattr -blackboxes $out/macros.v" || { echo "SCAN FAIL yosys could not write the cell models"; exit 2; }
cat > "$out/clock_gate.v" <<'EOF'
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
    output GCLK;
    input GATE;
    input CLK;
    input SCE;
    reg enable;
    always @(*)
        if (!CLK)
            enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule
EOF

# Chain trace
timeout 600 python3 scripts/scan_chains.py "$netlist" "${liberty[@]}" \
    --order "$out/chains.txt" --plusargs "$out/expected.args" | tee "$out/trace.log"
trace_status=${PIPESTATUS[0]}
if [ "$trace_status" -gt 1 ]; then
    echo "SCAN FAIL the trace could not run (exit $trace_status)"
    exit 2
fi

# A copy with one chain cut, judged against the intact netlist's chains
if [ -n "$cut_chain" ]; then
    if [ "$trace_status" -ne 0 ]; then
        echo "SCAN FAIL the netlist to cut does not pass on its own"
        exit 2
    fi
    timeout 600 python3 scripts/scan_chains.py "$netlist" "${liberty[@]}" \
        --cut "$cut_chain" --cut-output "$out/ceq_top_cut.v" || { echo "SCAN FAIL could not cut chain $cut_chain"; exit 2; }
    netlist="$out/ceq_top_cut.v"
    timeout 600 python3 scripts/scan_chains.py "$netlist" "${liberty[@]}" | tee "$out/trace_cut.log"
    trace_status=${PIPESTATUS[0]}
    if [ "$trace_status" -gt 1 ]; then
        echo "SCAN FAIL the trace of the cut copy could not run (exit $trace_status)"
        exit 2
    fi
elif [ "$trace_status" -ne 0 ]; then
    echo "SCAN FAIL chain trace"
    exit 1
fi

# Shift simulation
# Verilator is two-state, so every variable starts at a random value, and a stage that is never loaded fails the comparison.
timeout 1800 verilator --binary -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --x-initial unique --x-assign unique --top-module ceq_scan_tb -Mdir "$out/obj" -CFLAGS -O1 \
    tb/ceq_scan_tb.sv "$netlist" "$out/cells.v" "$out/macros.v" "$out/clock_gate.v" > "$out/verilator.log" 2>&1
status=$?
if [ "$status" -ne 0 ] || [ ! -x "$out/obj/Vceq_scan_tb" ]; then
    echo "SCAN FAIL Verilator could not build the simulation (exit $status), see $out/verilator.log"
    exit 2
fi
mapfile -t expected < "$out/expected.args"
timeout 600 "$out/obj/Vceq_scan_tb" "${expected[@]}" +verilator+rand+reset+2 +verilator+seed+11 | tee "$out/shift.log"
status=${PIPESTATUS[0]}
if grep -q "^SCAN-SIM FAIL" "$out/shift.log"; then
    sim_status=1
elif [ "$status" -eq 0 ] && grep -q "^SCAN-SIM PASS" "$out/shift.log"; then
    sim_status=0
else
    echo "SCAN FAIL the simulation ended without a verdict (exit $status)"
    exit 2
fi

if [ "$trace_status" -ne 0 ] || [ "$sim_status" -ne 0 ]; then
    echo "SCAN FAIL trace exit $trace_status, simulation exit $sim_status"
    exit 1
fi
echo "SCAN PASS"
