#!/bin/sh
set -u

# The derivative's flow through the floorplan in a scratch folder, with the
# configuration as committed, and the kit check of those stages.
scratch=build/faults/compact_kit_flow
rm -rf $scratch
mkdir -p $scratch

# A flow that stops early must not reach the check, whose missing logs would
# also give KIT FAIL.
make kit-update > $scratch/make.log 2>&1 &&
    make floorplan FLOW=$scratch/flow FLOW_CONFIG=flow/pinega_hec_compact.tcl >> $scratch/make.log 2>&1 || {
    tail -n 20 $scratch/make.log
    echo "flow stopped before the kit check"
    exit 2
}

python3 scripts/check_kit.py $scratch/flow build/kit_update --through floorplan
