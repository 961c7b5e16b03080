#!/usr/bin/env bash
# deliberate test bug: a kit source whose typical Liberty lacks sg13g2_buf_1
set -euo pipefail
source=$FLOW_HOME/platforms/ihp-sg13g2
copy=build/kit_fault/platform
rm -rf build/kit_fault
mkdir -p "$copy"
cp -rP "$source/lib" "$source/lef" "$source/gds" "$source/cdl" "$source/setRC.tcl" \
    "$source/IHP_rcx_patterns.rules" "$source/rcx_patterns.rules" "$copy/"
python3 - "$copy/lib/sg13g2_stdcell_typ_1p20V_25C.lib" <<'PYTHON'
import sys

path = sys.argv[1]
text = open(path).read()
start = text.index("cell (\"sg13g2_buf_1\")") if "cell (\"sg13g2_buf_1\")" in text else text.index("cell (sg13g2_buf_1)")
depth = 0
for end in range(text.index("{", start), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
open(path, "w").write(text[:start] + text[end + 1:])
PYTHON
