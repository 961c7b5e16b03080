# Pinega-HEC

Pinega-HEC is the hybrid entropy coder of CCSDS 123.0-B-2 (section 5.4.3.3)
for a satellite hyperspectral compressor. It takes mapped quantizer indices
from the predictor on two lanes, codes four column segments of the swath as
independent images in band-interleaved-by-pixel order, and sends packets of
64-bit words to the mass-memory controller. It is built in IHP SG13G2 at
115 MHz as one flat hard block, `pinega_hec`, with six SRAM macros.

![routed layout](doc/images/layout.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the floorplan,
clocking and test notes in [doc/floorplan.rst](doc/floorplan.rst),
integration notes in [doc/integration.rst](doc/integration.rst) and the
design review in [doc/design_review.rst](doc/design_review.rst). The runs of
the flow are in [runs/README.rst](runs/README.rst).

**Sign-off.** `make signoff` on a clean checkout of commit ded8ef8 gave
SIGNOFF PASS (31 checks passed, the record of the main figures among them),
and the project's own checks passed on the same build: floorplan and scan
targets, four-state reset run, latency, table reset simulation, table-driver
check on the routed netlist and scan shift through the routed netlist.
Nothing stands in `signoff/pending`. This build comes from the RTL of commit
66049c0, which a second review of the plan changed after the first freeze
(review rows R13 to R15): the registers ahead of the code tables take the
core reset at a clock edge, and the register port ends an access cut off by a
core reset with the new output `reg_error` instead of performing it again.
The late kit update and its ECO are not done.

## Targets and results

All figures come from the passing `make signoff` run on commit ded8ef8,
whose figures equal those of the recorded run on the same RTL and flow
(record [runs/reset_review.rst](runs/reset_review.rst), figures in
[runs/signoff.csv](runs/signoff.csv)), except the latency, which
`make latency` measures on the RTL.

| target | limit | measured | status |
|---|---|---|---|
| throughput, sustained workload, both lanes | at least 200 Msamples/s | 228.37 Msamples/s | met |
| one segment alone (review R3) | 57.5 Msamples/s stated | 57.56 Msamples/s | met |
| latency, acceptance to Golomb codeword in the packer | at most 12 cycles | 8 cycles | met |
| packet stream against the model, 12 runs | bit for bit, RTL and netlists | 12 of 12 BENCH PASS, gate simulation passed | met |
| line and branch coverage | 90% | 100% lines, 99.2% branches | met |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (three survivors, all equivalent) | met |
| four-state reset run, control outputs known | no unknown | none unknown (`make xcheck`) | met |
| code tables under a core reset (R13) | inputs change only at clock edges | no register with an asynchronous reset ahead of either table in the routed netlist; no change between edges in simulation | met |
| register access cut off by a core reset (R15) | never performed twice | ended with `reg_error`, refused write not repeated (bench `core_reset`) | met |
| scan shift through all eight chains | every chain | 8 of 8 pass on the placed and routed netlists (`make scan-shift`) | met |
| setup slack, func, slow / typical / fast | at least 0 | +0.382 / +1.387 / +1.909 ns | met |
| hold slack, func, slow / typical / fast | at least 0 | +0.171 / +0.089 / +0.035 ns | met |
| setup slack, shift, slow | at least 0 | +3.861 ns | met |
| port skew against the mean arrival | 300 ps | 162 ps | met |
| core_clk insertion delay, slow | short | 1.91 ns mean | met |
| starting utilization | 52% | 51.9% at the floorplan, 54.2% routed | met |
| placed cells | about 32,000 | 32,378 | met |
| die, 3:2 | near 2,055 x 1,370 um | 1,959.7 x 1,306.5 um | met |
| static IR drop per rail | 3% | 0.103% (1.24 mV) | met |
| power, workload | none | 60.1 mW | recorded |
| routing checker, DRC | no marker | 0, 0 | met |
| LVS | clean | clean | met |
| equivalence, crossings, structure, electrical, antennas | pass | pass | met |
| hand-off SPEF against the sign-off extraction | equal, net by net | 3 of 3 corners, 32,628 nets (`make views-check`) | met |
| record of the main figures | within 2% of runs/signoff.csv | 19 of 19 figures | met |

## What is closed and what is open

Closed: the specification, the reference model and its code sets, the RTL
(frozen again at 66049c0 after review rows R13 and R15), the testbench with
all twelve runs, coverage and mutants, the constraints of both modes, and the
flow from synthesis to GDS, with a `make signoff` from a clean checkout that
passed in one go. Three mutants can survive and cannot change an output
(tb/README.rst says why).

Open: the Liberty timing models and the LEF abstract of `make views` are
not compared with anything (their SPEF is, by `make views-check`); the late
kit update and its ECO with their own sign-off configuration. The standard's own
low-entropy code set does not fit the required 512-word table, so the
low-entropy part of the stream follows the project's own code set
(specification, Capacity against the standard's code set).

## Tools

The project needs the sign-off command `signoff`, which judges every result
and is the project's sign-off, and Yosys (with read_slang), OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with the IHP
SG13G2 kit in `$PDK_ROOT` and its OpenROAD platform in `$FLOW_HOME`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, bench, coverage and mutants, four-state reset check, latency, table reset simulation, flow through global placement, table-driver check on the synthesized netlist, floorplan check, scan shift and early sign-off |
| `make place`, `make gds` | the flow into `build/flow`, through placement or to GDS |
| `make signoff` | a clean build to GDS, the whole sign-off run, the project's own checks, the hand-off views and their check |
| `make table-reset`, `make table-drivers` | core resets 0.3 ns after a clock edge in simulation, with no code-table input changing between edges; no register ahead of a code table with an asynchronous reset, in `NETLIST` (the synthesized netlist by default) |
| `make views` | GDS, LEF, Liberty per corner, SPEF, netlist and SDC under `build/views` |
| `make views-check` | each corner's SPEF under `build/views` against the extraction of the sign-off run in `SIGNOFF_RUN` (`build/signoff/pinega_hec` by default), net by net |
| `make cases` | regenerates `tests/cases` from the model |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
