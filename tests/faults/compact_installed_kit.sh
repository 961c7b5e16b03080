#!/bin/sh
set -u

scratch=build/faults/compact_installed_kit
config=$scratch/pinega_hec_compact.tcl
rm -rf $scratch
mkdir -p $scratch

# the derivative's configuration with its kit pointed back at the installed one
sed 's|^set platform_dir .*|set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2|' flow/pinega_hec_compact.tcl > $config
if ! grep -q '^set platform_dir \$::env(FLOW_HOME)/platforms/ihp-sg13g2$' $config; then
    echo "fault not planted: flow/pinega_hec_compact.tcl sets no platform_dir"
    exit 2
fi

# A flow that stops early must not reach the check, whose missing logs would
# also give KIT FAIL.
make kit-update > $scratch/make.log 2>&1 &&
    make floorplan FLOW=$scratch/flow FLOW_CONFIG=$config >> $scratch/make.log 2>&1 || {
    tail -n 20 $scratch/make.log
    echo "flow stopped before the kit check"
    exit 2
}

python3 scripts/check_kit.py $scratch/flow build/kit_update --through floorplan
