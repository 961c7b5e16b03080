#!/usr/bin/env bash
# usage: scripts/icarus_check.sh TOP BENCH.sv OUTDIR [plusargs...]
# four-state Icarus run of a check bench on the RTL, or on the netlist that
# CHECK_NETLIST names, with the kit's SRAM and cell models;
# passes only when the bench prints "<WORDS> PASS"
set -euo pipefail
top=$1
bench=$2
out=$3
shift 3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
if [[ -n ${CHECK_NETLIST:-} ]]; then
    [[ -f $CHECK_NETLIST ]] || { echo "$top: no netlist $CHECK_NETLIST"; exit 1; }
    design=$CHECK_NETLIST
    # Flops behind a deeper tree branch would take their neighbour's new
    # value, so the copy of the models puts 0.1 ns on Q.
    cells=$out/sg13g2_stdcell_delayed.v
    sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$cells"
    grep -q 'buf #0.1 (Q, ' "$cells" || { echo "$top: flop models no longer match the Q delay edit"; exit 1; }
else
    design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
fi
iverilog -g2012 -o "$out/$top.vvp" -s "$top" $design "$bench" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$cells" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" > "$out/$top.compile.log" 2>&1 \
    || { grep -v "warning\|sorry" "$out/$top.compile.log" | head -20; echo "$top: compile failed"; exit 1; }
vvp -n "$out/$top.vvp" "$@" | tee "$out/$top.log"
tail -n 3 "$out/$top.log" | grep -Eq '^[A-Z]+( [A-Z]+)* PASS' || { echo "$top: no PASS line"; exit 1; }
