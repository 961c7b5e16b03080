# Pinega-HEC

Pinega-HEC is the hybrid entropy coder of CCSDS 123.0-B-2 (section 5.4.3.3)
for a satellite hyperspectral compressor. It takes mapped quantizer indices
from the predictor on two lanes, codes four column segments of the swath as
independent images in band-interleaved-by-pixel order, and sends packets of
64-bit words to the mass-memory controller. It is built in IHP SG13G2 at
115 MHz as one flat hard block, `pinega_hec`, with six SRAM macros, and
carried through a late kit update by ECO as `pinega_hec_eco`.

![routed layout](doc/images/layout.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the floorplan,
clocking and test notes in [doc/floorplan.rst](doc/floorplan.rst),
integration notes in [doc/integration.rst](doc/integration.rst), the design
review in [doc/design_review.rst](doc/design_review.rst) and the release
notes in [doc/release.rst](doc/release.rst). The runs of the flow and the
ECO are in [runs/README.rst](runs/README.rst).

**Sign-off.** `make signoff` on a clean checkout of commit 446254c
built the frozen design, the kit copy and the ECO, and gave SIGNOFF PASS for
`pinega_hec` on the installed kit (31 checks) and for `pinega_hec_eco` on the
updated kit (32 checks, the frozen comparison among them), with the record of
the main figures at both levels. The project's own checks passed on both
designs, and so did the checks of both view sets. `signoff run --release`
passed on both configurations (runs/release.rst). Nothing stands in
`signoff/pending`. Release 1.0 is described in doc/release.rst.

## Targets and results

The frozen design is timed on the installed kit and the ECO on the updated
kit copy. Every figure comes from that `make signoff`
run on commit 446254c, whose figures equal those recorded in
[runs/signoff.csv](runs/signoff.csv), except the latency, which
`make latency` measures on the RTL. The ECO's record is
[runs/eco.rst](runs/eco.rst).

| target | limit | `pinega_hec`, installed kit | `pinega_hec_eco`, updated kit | status |
|---|---|---|---|---|
| throughput, sustained workload, both lanes | at least 200 Msamples/s | 228.37 Msamples/s | 228.37 Msamples/s | met |
| one segment alone (review R3) | 57.5 Msamples/s stated | 57.56 Msamples/s | 57.56 Msamples/s | met |
| latency, acceptance to Golomb codeword in the packer | at most 12 cycles | 8 cycles (RTL) | same RTL | met |
| packet stream against the model, 12 runs | bit for bit, RTL and netlists | 12 of 12 on the RTL, gate simulation passed | gate simulation passed | met |
| line and branch coverage | 90% | 100% lines, 99.2% branches | same | met |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (three survivors, all equivalent) | same | met |
| four-state reset run, control outputs known | no unknown | none unknown on the RTL and the routed netlist | none unknown on the ECO netlist | met |
| code tables under a core reset (R13) | inputs change only at clock edges | no asynchronous reset ahead of either table in the routed netlist; none between edges in simulation | none in the ECO netlist | met |
| register access cut off by a core reset (R15) | never performed twice | ended with `reg_error` (bench `core_reset`) | same RTL | met |
| scan shift through all eight chains | every chain | 8 of 8 on the routed netlist | 8 of 8 on the ECO netlist | met |
| setup slack, func, slow / typical / fast | at least 0 | +0.382 / +1.387 / +1.909 ns | +0.366 / +1.374 / +1.899 ns | met |
| hold slack, func, slow / typical / fast | at least 0 | +0.171 / +0.089 / +0.035 ns | +0.196 / +0.109 / +0.038 ns | met |
| setup slack, shift, slow | at least 0 | +3.861 ns | +4.388 ns | met |
| port skew against the mean arrival | 300 ps | 162 ps | 156 ps | met |
| core_clk insertion, mean at the registers, slow / typical / fast | none; recorded for the chip's clock (doc/integration.rst) | 1.909 / 1.213 / 0.821 ns | 1.946 / 1.235 / 0.833 ns | recorded |
| reg_clk insertion, slow / typical / fast | none; recorded | 0.534 / 0.336 / 0.223 ns | 0.550 / 0.345 / 0.228 ns | recorded |
| starting utilization | 52%, within 1 point (`make check-floorplan`) | 51.9% at the floorplan, 54.2% routed | floorplan kept | met |
| die area, 3:2 | `die_area_um2` at most 2,600,000 | 2,560,335 um2 (1,959.72 x 1,306.48 um) | unchanged | met |
| placed cells | about 32,000 | 32,378 | 32,384 | met |
| static IR drop per rail | 3% | 0.103% (1.24 mV) | 0.101% (1.21 mV) | met |
| power, workload | none | 60.1 mW | 60.8 mW | recorded |
| routing checker, DRC | no marker | 0, 0 | 0, 0 | met |
| LVS | clean | clean | clean | met |
| equivalence, crossings, structure, electrical, antennas | pass | pass | pass | met |
| withdrawn cells in the netlist | none (kit update) | 3,769 `sg13g2_buf_1`, 2,608 `sg13g2_inv_1` | 0 | met |
| macros, pins and outline | unchanged (kit update) | | unchanged (`make eco-check`, sign-off `frozen`) | met |
| kept cells moved | at most 5% (kit update) | | 0 of 26,007 (0.00%) | met |
| cells added, resized and moved by the ECO | none | | 6,377 swapped, 2,070 of them moved, 2 buffers and 4 antenna diodes added, 9,180 nets rerouted | recorded |
| hand-off SPEF against the sign-off extraction | equal, net by net | 3 of 3 corners | 3 of 3 corners | met |
| LEF abstract against the routed database | outline, pins, obstructions | pass | pass | met |
| Liberty models against flat timing | within the tolerance of doc/integration.rst | 3 of 3 corners | 3 of 3 corners | met |
| record of the main figures | within 2% of runs/signoff.csv | 19 of 19 | 19 of 19 | met |

## What is closed and what is open

Closed: the specification, the reference model and its code sets, the RTL
(frozen at 66049c0), the testbench with all twelve runs, coverage and
mutants, the constraints of both modes, the flow from synthesis to GDS, the
late kit update applied by script and carried through by ECO on the frozen
database, both designs signed off from one clean `make signoff`, the release
runs, and the hand-off views of both designs with their checks. Three
mutants can survive and cannot change an output (tb/README.rst says why).

Open or limited:

- The standard's own low-entropy code set does not fit the 512-word table,
  so the low-entropy part of the stream follows the project's own code set
  (specification, Capacity against the standard's code set; review row R1).
- The sign-off command can't read the frozen database's 6,377 withdrawn
  cells against the updated kit's Liberty, and counted each as a logic
  change. The ECO's frozen comparison therefore starts from its swap stage,
  and the project's own `scripts/check_swap.py` holds that stage to the
  frozen database (runs/eco.rst).
- The Liberty models promise up to 0.21 ns more hold slack at the block's
  inputs than flat timing at the slow corner, within the derate allowance
  of doc/integration.rst; the views' SDC is not compared with anything, and
  no chip-level run has read the views.
- There is no capture-mode constraint and no scan test pattern set.

## Tools

The project needs the sign-off command `signoff`, which judges every result
and is the project's sign-off, and Yosys (with read_slang), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with the
IHP SG13G2 kit in `$PDK_ROOT` and its OpenROAD platform in `$FLOW_HOME`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: both sign-off configurations read, model self-test, bench, coverage and mutants, four-state reset check, latency, table reset simulation, flow through global placement, table-driver check on the synthesized netlist, floorplan check, scan shift and early sign-off |
| `make place`, `make gds` | the flow into `build/flow`, through placement or to GDS |
| `make kit-update` | the late kit release, applied to a copy of the kit under `build/kit_update` |
| `make eco` | the ECO on the frozen routed database into `build/eco`, one saved database for each stage |
| `make signoff` | a clean build of both designs to GDS, both sign-off runs, the project's own checks on both, the hand-off views and their checks |
| `make frozen-checks`, `make eco-checks` | the own checks of each design: floorplan target, latency, table reset, four-state runs, table drivers, scan shift; for the ECO its measured results (`make eco-check`) |
| `make table-reset`, `make table-drivers` | core resets 0.3 ns after a clock edge in simulation, with no code-table input changing between edges; no register ahead of a code table with an asynchronous reset, in `NETLIST` (the synthesized netlist by default) |
| `make views` | GDS, LEF, Liberty per corner, SPEF, netlists and SDC of both designs under `build/views` |
| `make views-check` | for each design: SPEF against the sign-off extraction, the abstract against the routed database, each corner's Liberty model against flat timing |
| `make cases` | regenerates `tests/cases` from the model |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
