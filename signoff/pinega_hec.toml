include = "signoff/pinega_hec.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/closure/4_final.odb"
gds = "$flow/closure/4_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the eight chains are stitched by placement after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["request", "acknowledge"]
reason = "the two levels of the register port's four-phase handshake, each taken through a two-flop synchronizer on the other side"

[[crossing]]
scheme = "qualified"
from = ["request_write", "request_address", "request_wdata"]
reason = "request fields, held by the port while request is high and sampled by the core only after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["read_data_hold"]
reason = "read data, held by the core while acknowledge is high and sampled by the port only after its acknowledge synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_n", "reg_rst_n"]
reason = "in test mode the reset synchronizers and the register port's copy of the core reset pass the reset pins through; the tester changes rst_n and reg_rst_n only while both clocks are stopped, at least one tester period from any clock pulse"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "reg_rst_n"]
reason = "each domain's reset is asserted at once and released through that domain's own reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset.stage2"]
reason = "the core reset also clears the port's own reset synchronizer on reg_clk, which clears the request and the acknowledge at once and releases them two reg_clk edges after the core"

# clock insertion per corner, recorded for the chip's clock balancing
[[goal]]
figure = "clock_arrival_core_clk_func_slow_1p08V_125C_ns"
[[goal]]
figure = "clock_arrival_core_clk_func_typ_1p20V_25C_ns"
[[goal]]
figure = "clock_arrival_core_clk_func_fast_1p32V_m40C_ns"
[[goal]]
figure = "clock_arrival_reg_clk_func_slow_1p08V_125C_ns"
[[goal]]
figure = "clock_arrival_reg_clk_func_typ_1p20V_25C_ns"
[[goal]]
figure = "clock_arrival_reg_clk_func_fast_1p32V_m40C_ns"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[fault]]
patch = "tests/faults/pkt_valid_unreset.patch"
command = "make xcheck"
says = "XCHECK FAIL"

[[fault]]
patch = "tests/faults/packer_half_rate.patch"
command = "make latency"
says = "LATENCY FAIL"

[[fault]]
patch = "tests/faults/table_stall_async.patch"
command = "make synth table-drivers"
says = "TABLES FAIL"

[[fault]]
patch = "tests/faults/table_kind_async.patch"
command = "make table-reset"
says = "TABLES FAIL"

[[fault]]
patch = "tests/faults/packer_valid_by_length.patch"
command = "make core-reset"
says = "CORE RESET FAIL"

[[fault]]
patch = "tests/faults/floorplan_utilization.patch"
command = "make check-floorplan-settings"
says = "FAIL  setting target_utilization 0.6 within 1 point of 52% (Floorplan, Outline)"

[[fault]]
name = "frozen_def_changed"
build = "sed -i '$ a # one line more' build/flow/9_final.def"
command = "make frozen-def"
says = "DEF FAIL"
needs = ["build/flow/9_final.def"]

# The frozen layout without its antenna diodes must fail the stricter
# antenna check, which passes on the layout as built.
[[fault]]
name = "antenna_no_diodes"
build = "klayout -b -r tests/faults/antenna_no_diodes.py -rd input=build/flow/closure/4_final.gds -rd output=build/flow/closure/4_final.gds"
command = "make antenna-pinega_hec"
says = "ANTENNA FAIL pinega_hec"
needs = ["build/flow/closure/4_final.gds"]

# Release 1.0's way of writing the timing model must fail the one-sided
# model check, and the views' SDC without the input budget of res0_valid,
# which sets the worst setup slack, must fail the SDC check. The views are
# written after the sign-off runs, so these faults run in release runs only.
[[fault]]
patch = "tests/faults/views_release10_model.patch"
command = "make views-model-pinega_hec-func-slow_1p08V_125C views-compare-pinega_hec-func-slow_1p08V_125C"
says = "MODEL FAIL func slow_1p08V_125C"
needs = ["build/flow/closure/4_final.odb", "build/views/pinega_hec/pinega_hec.v", "build/views/pinega_hec/pinega_hec_slow_1p08V_125C.spef"]
release = true

[[fault]]
name = "views_drop_budget"
build = "python3 tests/faults/views_drop_budget.py build/views/pinega_hec/pinega_hec_func.sdc"
command = "make views-sdc-pinega_hec-func-slow_1p08V_125C"
says = "SDC FAIL func slow_1p08V_125C"
needs = ["build/views/pinega_hec/pinega_hec.v", "build/views/pinega_hec/pinega_hec_func.sdc", "build/views/pinega_hec/signoff/report.json", "build/views/pinega_hec/signoff/parasitics/slow_1p08V_125C.spef", "build/views/pinega_hec/signoff/timing/func/slow_1p08V_125C/sta.tsv"]
release = true
