include = "signoff/pinega_hec.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"
eco = "build/eco"
kit = "build/kit_update"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/4_final.odb"
gds = "$eco/4_final.gds"

# the updated kit: Liberty without the withdrawn cells, Metal1 to Metal5
# capacitance raised in the extraction rules
[[corner]]
name = "slow_1p08V_125C"
lib = "$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "$kit/IHP_rcx_patterns.rules"
[[corner]]
name = "typ_1p20V_25C"
lib = "$kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "$kit/IHP_rcx_patterns.rules"
[[corner]]
name = "fast_1p32V_m40C"
lib = "$kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "$kit/IHP_rcx_patterns.rules"

[platform]
lef = ["$kit/lef/sg13g2_tech.lef", "$kit/lef/sg13g2_stdcell.lef"]
gds = ["$kit/gds/sg13g2_stdcell.gds"]
netlist = ["$kit/cdl/sg13g2_stdcell.cdl"]

# The frozen routed database holds 6,377 withdrawn cells, which the updated
# Liberty can't describe, so read against it every one of them counts as a
# logic change. The comparison starts from the ECO's swap stage instead:
# the frozen database with each withdrawn cell replaced in place by the kept
# cell of the same function. make eco-checks holds that stage to the frozen
# database (same cells, places and connections, masters only by the
# replacement table), and macros, pins and outline to the frozen database.
[frozen]
start = "$eco/1_swap.odb"
keep = ["logic", "pins", "pin_order", "outline"]
reason = "the kit update is reclosed by resizing and buffering alone on the frozen layout"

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
patch = "tests/faults/kit_missing_cell.patch"
command = "make kit-update KIT_UPDATE=build/kit_fault"
says = "KIT FAIL sg13g2_buf_0 not found"

[[fault]]
name = "eco_withdrawn_buffer"
build = "openroad -no_init -no_splash -exit -python tests/faults/eco_withdrawn_buffer.py build/eco/4_final.odb build/eco/4_final.v"
command = "make eco-check"
says = "ECO FAIL withdrawn cells"
needs = ["build/flow/9_final.odb", "build/eco/1_swap.odb", "build/eco/4_final.odb", "build/eco/4_final.v"]

[[fault]]
name = "eco_macro_shift"
build = "openroad -no_init -no_splash -exit -python tests/faults/eco_macro_shift.py build/eco/4_final.odb"
command = "make eco-check"
says = "ECO FAIL macros"
needs = ["build/flow/9_final.odb", "build/eco/1_swap.odb", "build/eco/4_final.odb", "build/eco/4_final.v"]

[[fault]]
name = "eco_pin_shift"
build = "openroad -no_init -no_splash -exit -python tests/faults/eco_pin_shift.py build/eco/4_final.odb"
command = "make eco-check"
says = "ECO FAIL pins"
needs = ["build/flow/9_final.odb", "build/eco/1_swap.odb", "build/eco/4_final.odb", "build/eco/4_final.v"]

[[fault]]
name = "eco_die_grow"
build = "openroad -no_init -no_splash -exit -python tests/faults/eco_die_grow.py build/eco/4_final.odb"
command = "make eco-check"
says = "ECO FAIL outline"
needs = ["build/flow/9_final.odb", "build/eco/1_swap.odb", "build/eco/4_final.odb", "build/eco/4_final.v"]

[[fault]]
name = "eco_cells_shift"
build = "openroad -no_init -no_splash -exit -python tests/faults/eco_cells_shift.py build/eco/4_final.odb"
command = "make eco-check"
says = "ECO FAIL moved cells"
needs = ["build/flow/9_final.odb", "build/eco/1_swap.odb", "build/eco/4_final.odb", "build/eco/4_final.v"]

[[fault]]
name = "eco_swap_resize"
build = "openroad -no_init -no_splash -exit -python tests/faults/eco_swap_resize.py build/eco/1_swap.odb"
command = "make eco-check"
says = "SWAP FAIL"
needs = ["build/flow/9_final.odb", "build/eco/1_swap.odb", "build/eco/4_final.odb", "build/eco/4_final.v"]
