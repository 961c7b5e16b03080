#!/usr/bin/env bash
# usage: scripts/scan_shift.sh DATABASE LIBERTY_DIR OUTDIR [DESCRIPTION]
# without DESCRIPTION the chain description is written from DATABASE into OUTDIR
set -euo pipefail
database=$1
liberty_dir=$2
out=$3
description=${4:-$out/chains.json}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
[[ -f $database ]] || { echo "SCAN FAIL no database $database"; exit 1; }

# netlist of the stitched chains
SCAN_SHIFT_NETLIST=$out/pinega_hec.v ${OPENROAD:-openroad} -no_init -no_splash -exit -db "$database" \
    scripts/scan_shift.tcl > "$out/netlist.log" 2>&1 \
    || { tail -5 "$out/netlist.log"; echo "SCAN FAIL no netlist from $database"; exit 1; }

# chain description
if [[ $# -lt 4 ]]; then
    ${OPENROAD:-openroad} -no_init -no_splash -exit -python scripts/write_chains.py "$database" "$liberty_dir" \
        "${SCAN_DESIGN:-pinega_hec}" "$description" > "$out/chains.log" 2>&1 \
        || { grep FAIL "$out/chains.log" | head -20; echo "SCAN FAIL no chain description of $database"; exit 1; }
fi
${PYTHON:-python3} scripts/pattern_sim.py table "$description" "$out/chain_table.svh" \
    || { echo "SCAN FAIL chain description $description is unusable"; exit 1; }

# The kit's flop models change Q at the clock edge itself, so a flop whose clock
# passes more tree buffers than its neighbour's takes the neighbour's new bit.
# The copy puts 0.1 ns on Q, which keeps the shift order at any tree depth.
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    > "$out/sg13g2_stdcell_delayed.v"
grep -q 'buf #0.1 (Q, ' "$out/sg13g2_stdcell_delayed.v" \
    || { echo "SCAN FAIL flop models no longer match the Q delay edit"; exit 1; }

iverilog -g2012 -I "$out" -o "$out/scan_shift.vvp" -s scan_shift_tb tests/scan_shift_tb.sv "$out/pinega_hec.v" \
    "$out/sg13g2_stdcell_delayed.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/compile.log" 2>&1 \
    || { grep -v "warning\|sorry" "$out/compile.log" | head -20; echo "SCAN FAIL netlist does not compile"; exit 1; }
vvp -n "$out/scan_shift.vvp" | tee "$out/scan_shift.log"
grep -q '^SCAN PASS [0-9]* chains' "$out/scan_shift.log"
