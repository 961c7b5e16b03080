# Pinega-HEC

Pinega-HEC is the hybrid entropy coder of CCSDS 123.0-B-2 (section 5.4.3.3)
for a satellite hyperspectral compressor. It takes mapped quantizer indices
from the predictor on two lanes, codes four column segments of the swath as
independent images in band-interleaved-by-pixel order, and sends packets of
64-bit words to the mass-memory controller. It is built in IHP SG13G2 at
115 MHz as one flat hard block, `pinega_hec`, with six SRAM macros, and
carried through a late kit update by ECO as `pinega_hec_eco`. A derivative,
`pinega_hec_compact`, lays the same netlist out in a second chip's slot of
1,980 x 990 um on the updated kit (doc/floorplan.rst, The compact
derivative).

![routed layout](doc/images/layout.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the floorplan,
clocking and test notes in [doc/floorplan.rst](doc/floorplan.rst),
integration notes in [doc/integration.rst](doc/integration.rst), the design
review in [doc/design_review.rst](doc/design_review.rst) and the release
notes in [doc/release.rst](doc/release.rst). The runs of the flow and the
ECO are in [runs/README.rst](runs/README.rst).

**Sign-off.** Release 1.5 adds an antenna diode beside every SRAM input
and beside every gate that an SRAM output drives, in every ECO on a routed
database: both closure ECOs and the kit update's ECO. It also adds `make
antenna-checks` to `make signoff`: the kit's antenna deck, made stricter so
that a driver or diode protects a gate only from the metal that joins it,
run on the three GDS files. Sign-off's own antenna check does not see the
metal and gates inside the macros.

- `pinega_hec_eco` and `pinega_hec_compact`: SIGNOFF PASS from `make
  signoff` on a clean checkout of commit ccc54b1 (32 and 31 checks).
- `pinega_hec`: SIGNOFF PASS from `signoff run` on commit 5452988, on that
  build (31 checks).
- The stuck-at patterns and their simulations: `make test-patterns` on that
  build, passed on all three.
- Every other own check and the views' checks passed in that `make
  signoff` run.
- The antenna check passes on all three; one gate of the ECO stands at
  217.2 (Open or limited).

The runs, and the items that failed in `make signoff` and were run again,
are in the run record Antennas at the SRAM macros (runs/antenna.rst).

The release runs (`signoff run --release`) were not made for release 1.5.
Nothing stands in `signoff/pending`. The releases are described in
doc/release.rst.

## Targets and results

The frozen design is timed on the installed kit, and the ECO and the
derivative on the updated kit copy. The sign-off figures of the slack,
clock, utilization, cell, IR drop, power, antenna and ECO rows come from the
`make signoff` run on commit ccc54b1, and the stuck-at rows from `make
test-patterns` on its build (runs/antenna.rst), as do the rows of the
pattern simulations and the planted faults. The rows of the views' models
and SDC, and of the chain test, are release 1.4's, from its run on commit
0c55f7e: the views' checks of the release 1.5 run passed, and their figures
were not read into this table. The
latency comes from `make latency`, which measures the RTL that all three
share. The frozen design's figures are those of its closure ECO's layout,
whose flow's routed DEF is the file that `make frozen-def` holds. The records
are [runs/antenna.rst](runs/antenna.rst) for the diodes,
[runs/core_reset.rst](runs/core_reset.rst) for the rebuild,
[runs/eco.rst](runs/eco.rst) for the ECO,
[runs/compact.rst](runs/compact.rst) for the derivative and
[runs/atpg.rst](runs/atpg.rst) for the patterns.

| target | limit | `pinega_hec`, installed kit | `pinega_hec_eco`, updated kit | `pinega_hec_compact`, updated kit | status |
|---|---|---|---|---|---|
| throughput, both lanes, sustained workload (32 bands, PACKET_WORDS 32, one image of 4,096 samples a segment, about 2.4 coded bits a sample, `pkt_ready` high) | at least 200 Msamples/s | 228.37 Msamples/s | 228.37 Msamples/s | 228.37 Msamples/s | met |
| one segment alone (review R3) | 57.5 Msamples/s stated | 57.56 Msamples/s | 57.56 Msamples/s | 57.56 Msamples/s | met |
| latency, acceptance to Golomb codeword in the packer | at most 12 cycles | 8 cycles (RTL) | same RTL | same RTL | met |
| packet stream against the model, 12 runs | bit for bit, RTL and netlists | 12 of 12 on the RTL, gate simulation passed | gate simulation passed | gate simulation passed | met |
| line and branch coverage | 90% | 100% lines, 99.2% branches | same | same | met |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (three survivors, all equivalent) | same | same | met |
| four-state reset run, control outputs known | no unknown | none unknown on the RTL and the routed netlist | none unknown on the ECO netlist | none unknown on its netlist | met |
| code tables under a core reset (R13) | inputs change only at clock edges | no asynchronous reset ahead of either table in the routed netlist; none between edges in simulation | none in the ECO netlist | none in its netlist | met |
| register access cut off by a core reset (R15) | never performed twice | ended with `reg_error` (bench `core_reset`) | same RTL | same RTL | met |
| next image of every segment after a core reset of any low time | the model's stream, bit for bit | 450 resets of 0.3 ns to three `clk` cycles at 29 phases in mid-traffic, all images as the model (`make core-reset`, RTL); three widths on the routed netlist as probes | same RTL | same RTL | met |
| setup slack, func, slow / typical / fast | at least 0 | +0.255 / +1.277 / +1.867 ns | +0.204 / +1.249 / +1.848 ns | +0.155 / +1.222 / +1.817 ns | met |
| hold slack, func, slow / typical / fast | at least 0 | +0.137 / +0.101 / +0.045 ns | +0.156 / +0.087 / +0.043 ns | +0.213 / +0.118 / +0.051 ns | met |
| recovery slack, func, slow / typical / fast | at least 0 | +4.093 / +5.781 / +6.743 ns | +4.467 / +6.007 / +6.884 ns | +4.627 / +6.104 / +6.957 ns | met |
| setup slack, shift, slow / typical / fast | at least 0 | +4.189 / +5.984 / +6.992 ns | +4.546 / +6.199 / +7.126 ns | +4.632 / +6.225 / +7.146 ns | met |
| recovery slack, shift, slow / typical / fast | at least 0 | +4.191 / +5.984 / +6.992 ns | +4.546 / +6.199 / +7.126 ns | +4.632 / +6.225 / +7.146 ns | met |
| hold slack, shift, slow / typical / fast | at least 0 | +0.137 / +0.101 / +0.045 ns | +0.156 / +0.087 / +0.043 ns | +0.213 / +0.118 / +0.051 ns | met |
| setup slack, capture, slow / typical / fast | at least 0 | +4.189 / +5.984 / +6.992 ns | +4.546 / +6.199 / +7.126 ns | +4.632 / +6.225 / +7.146 ns | met |
| recovery slack, capture, slow / typical / fast | at least 0 | +4.191 / +5.984 / +6.992 ns | +4.546 / +6.199 / +7.126 ns | +4.632 / +6.225 / +7.146 ns | met |
| hold slack, capture, slow / typical / fast | at least 0 | +0.137 / +0.101 / +0.045 ns | +0.156 / +0.087 / +0.043 ns | +0.213 / +0.118 / +0.051 ns | met |
| port skew against the mean arrival | 300 ps | 138 ps | 137 ps | 220 ps | met |
| core_clk insertion, mean at the registers, slow / typical / fast | none; recorded for the chip's clock (doc/integration.rst) | 1.800 / 1.145 / 0.776 ns | 1.844 / 1.172 / 0.792 ns | 2.078 / 1.315 / 0.886 ns | recorded |
| reg_clk insertion, slow / typical / fast | none; recorded | 0.534 / 0.336 / 0.223 ns | 0.547 / 0.344 / 0.228 ns | 0.553 / 0.347 / 0.229 ns | recorded |
| starting utilization | 52%, within 1 point, in the flow's settings and at the floorplan (`make check-floorplan-settings`, `make check-floorplan`); derivative 69%, within 1 point (`make check-floorplan-settings-compact`, `make check-floorplan-compact`) | 51.9% at the floorplan, 54.6% routed | floorplan kept | 68.6% at the floorplan, 72.4% routed | met |
| die area, 3:2 | `die_area_um2` at most 2,600,000 | 2,560,335 um2 (1,959.72 x 1,306.48 um) | unchanged | | met |
| derivative die, width, height and area (R27) | at most 1,980 um, 990 um and 1,960,200 um2 | | | 1,980.00 x 990.00 um, 1,960,200 um2 | met |
| placed cells | about 32,000 | 34,393 (1,812 of them the macro diodes) | 34,383 (1,817 diodes added by the ECO) | 33,883 (1,739 macro diodes) | met |
| static IR drop per rail | 3% | 0.107% (1.29 mV) | 0.109% (1.30 mV) | 0.129% (1.54 mV) | met |
| power, workload | none | 60.0 mW | 60.7 mW | 59.4 mW | recorded |
| power by group: clock, macros, sequential, combinational | none | 17.3, 23.6, 15.0, 4.2 mW | 17.5, 23.6, 15.0, 4.6 mW | 16.3, 23.6, 15.0, 4.5 mW | recorded |
| routing checker, DRC | no marker | 0, 0 | 0, 0 | 0, 0 | met |
| LVS | clean | clean | clean | clean | met |
| antenna ratio with the macros' metal and gates, stricter deck (`make antenna-checks`) | none above 200; the deck's reading of an SRAM's own wire up to 220 stands, listed | pass, none standing | pass, one SRAM gate standing at 217.2 | pass, none standing | met |
| equivalence, crossings, structure, electrical, antennas | pass | pass | pass | pass | met |
| frozen routed DEF (R20) | equal to the release's | equal to release 1.4's, SHA-256 bbdea4a0 (`make frozen-def`) |  |  | met |
| withdrawn cells in the netlist | none (kit update) | 3,821 `sg13g2_buf_1`, 2,650 `sg13g2_inv_1` | 0 | 0 | met |
| macros, pins and outline | unchanged (kit update) |  | unchanged (`make eco-check`, sign-off `frozen`) |  | met |
| kept standard cells moved | at most 5% (kit update) |  | 0 of 26,090 (0.00%) |  | met |
| cells added, resized and moved by the ECO | none | closure ECO: 17 buffers for slew and fanout, 3 hold buffers and 1,812 antenna diodes, 760 nets rerouted | 6,471 swapped (2,037 of them moved), 5 buffers and 1,817 antenna diodes added, 9,924 nets rerouted | closure ECO: 11 buffers and 1,739 antenna diodes, 759 nets rerouted | recorded |
| hand-off SPEF against the sign-off extraction | equal, net by net | 3 of 3 corners | 3 of 3 corners | 3 of 3 corners | met |
| LEF abstract against the routed database | outline, pins, obstructions | pass | pass | pass | met |
| Liberty models against flat timing, 3 modes x 3 corners (R18, R19) | at most 10 ps optimistic; insertion within 20 ps | +0.003 ns optimism at most, insertion within 0.001 ns | +0.003 ns, within 0.001 ns | +0.003 ns, within 0.001 ns | met |
| models' worst pessimism by port group: reset, residual, packet, register, scan | reported; above 0.3 ns explained | 0.000, 0.000, 0.001, 0.002, 0.003 ns | 0.000, 0.000, 0.001, 0.002, 0.003 ns | 0.000, 0.000, 0.002, 0.002, 0.003 ns | met |
| views' SDC against the sign-off run, each clock, mode and corner | within 5 ps | within 2.8 ps | within 2.3 ps | within 0.7 ps | met |
| chain description and scan shift, all eight chains | cell order and resets as described | 8 of 8, both resets clear the listed cells | 8 of 8, same | 8 of 8, same | met |
| chain test (flush, pattern 0) | fault-simulated in shift, fill and scan-in stated | 35,720 faults detected | 35,720 | 35,671 | recorded |
| stuck-at faults, collapsed: capture, read-back, redundant, tied, test_mode, macro, aborted | by class | 97,590, 5,168, 1,156, 4,870, 32, 1,768, 2,114 of 148,418 | 97,590, 5,235, 1,156, 4,870, 32, 1,768, 2,047 of 148,418 | 96,880, 5,263, 1,138, 4,870, 30, 1,717, 2,019 of 147,588 | recorded |
| stuck-at test coverage (fault coverage) | at least 95% | 97.27% (93.30%) | 97.32% (93.35%) | 97.36% (93.38%) | met |
| stuck-at patterns: flush, capture and reset, read-back |  | 1, 2,625, 1,586 | 1, 2,615, 1,590 | 1, 2,650, 1,589 | recorded |
| patterns shifted through the gate simulator: flush, read-back, other | every unmasked bit | 1, 256 (all six macros), 64; 1,222,636 bits, none differ | 1, 256 (all six macros), 64; 1,223,184 bits, none differ | 1, 256 (all six macros), 64; 1,228,356 bits, none differ | met |
| every pattern in the gate simulator, parallel load | every unmasked bit | 4,211 of 4,212 (all but the flush); 16,978,057 bits, none differ | 4,205 of 4,206; 16,946,861 bits, none differ | 4,239 of 4,240; 17,135,152 bits, none differ | met |
| planted detected faults seen by the pattern simulation, read-back only, on a macro pin | 20 of 20, at least 8, at least 1 | 20 of 20, 8, 1 | 20 of 20, 8, 1 | 20 of 20, 8, 1 | met |
| record of the main figures | within 2% of runs/signoff.csv | 19 of 19 | 19 of 19 | 19 of 19 | met |

## What is closed and what is open

Closed: the specification, the reference model and its code sets, the RTL
(frozen at 66049c0, mended at a6512e0 for short core resets), the testbench
with all twelve runs, coverage and mutants, the core reset bench, the
constraints of the three modes, the flow from synthesis to GDS with a
scripted closure ECO on the routed database, the late kit update applied by
script and carried through by ECO on the frozen database with hold repaired
in every mode, the compact derivative built on the updated kit by the same
scripts with its own configuration, all three designs signed off from one
clean `make signoff` (release 1.5: the frozen design's fault item signed
off by a rerun of its configuration on the same build), the release runs of
release 1.4, the antenna diodes at the SRAM macros with the stricter
antenna check, the hand-off views of
all three with one-sided model checks and SDC checks, the chain
description, and the stuck-at patterns with memory read-back, above the
coverage target on all three designs, with their gate simulation at the
tester's pulse. Three mutants can survive and cannot change an output
(tb/README.rst says why).

Open or limited:

- The stricter antenna deck reads one gate of the kit update's ECO at
  217.2 against the LEF's 200: the `A_ADDR[3]` input of
  `u_lane0.u_stats.u_ram.u_macro`, whose diode the router joins through
  Metal3, so the deck counts the macro's own Metal2. The check lets such a
  reading stand up to 220 and lists it; the diode placement does not put
  every diode in line with its pin, since the pins of an SRAM edge are
  0.51 um apart and a diode is 1.44 um wide (runs/antenna.rst).

- The standard's own low-entropy code set does not fit the 512-word table,
  so the low-entropy part of the stream follows the project's own code set
  (specification, Capacity against the standard's code set; review row R1).
- The sign-off command can't read the frozen database's 6,377 withdrawn
  cells against the updated kit's Liberty, and counted each as a logic
  change. The ECO's frozen comparison therefore starts from its swap stage,
  and the project's own `scripts/check_swap.py` holds that stage to the
  frozen database (runs/eco.rst). Tried again with the sign-off command's
  version 1.6d on the release 1.4 build, from the flow's routed database of
  the frozen design: 10,785 changes, so the comparison still starts from the
  swap stage.
- The stuck-at patterns leave 1,768 faults in the macro class on the frozen
  design and its ECO and 1,717 on the derivative (mask pins stuck at 0, tied
  BIST pins, enables that stop every write, and about 390 address faults
  whose problems were unsatisfiable), and 2,019 to 2,114 aborted. In
  release 1.4, 1,863 to 1,945 of its 2,000 to 2,082 aborted faults were on
  scan enable, where a flop that takes D while shifting mostly feeds back
  its own unknown power-up value through later cells of its chain
  (runs/atpg.rst); the aborted faults of release 1.5 were not sorted by pin.
- The gate simulation shifts only a fixed set of the patterns through the
  chains (the flush, 256 read-back and 64 other patterns); the rest are
  simulated with a parallel load, which forces each flop model's data net.
  It has no SDF and checks logic and protocol only. The read-back simulation
  takes an uncertain clock pulse as unknown, as the kit's flop model does,
  while the capture simulation keeps the exact rule; the parallel
  simulation of every capture pattern matched.
- No chip-level run has read the views of any design.
- The flow repairs on the extraction unscaled, so the slow corner's slew at
  the SRAM address pins of the frozen design and of the derivative is left
  to their closure ECOs, which aim 30% below each slew limit (specification,
  Closure ECO). The frozen design's closure leaves input port nets out of
  hold repair. The kit update's ECO starts from the flow's routed database,
  not from the closure's.
- `make core-reset` runs on the RTL. On the frozen design's routed netlist
  three widths (0.3, 8.4 and 20.4 ns, 90 resets) were run once as probes,
  and passed (runs/core_reset.rst). No run holds `pkt_ready` low.
- A stage's stamp hashes the settings of its own section of
  `flow/settings.tcl` only up to the first comment line inside that
  section, so in an existing build a change of a later setting, such as
  the outline's utilization and aspect ratio or the placement padding, does
  not rerun its stage. A clean build, as in CI
  and `make signoff`, is not affected.
- The kit check reads the kit files that each stage names in its log. The
  power grid stage reads none, and the GDS stream's LEF and GDS are not
  named in a log, so the check does not cover them. The SRAM views are held
  to their folder only, since the kit update leaves them as installed.

## Tools

The project needs the sign-off command `signoff`, which judges every result
and is the project's sign-off, and Yosys (with read_slang), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with python-sat, a C++17
compiler and GNU make, with the
IHP SG13G2 kit in `$PDK_ROOT` and its OpenROAD platform in `$FLOW_HOME`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: every sign-off configuration read, the flow's settings against the floorplan targets of both designs, model self-test, bench, coverage and mutants, four-state reset check, latency, table reset simulation, core reset bench, the pattern generator's self-test, the one-sided model check on recorded reports (release 1.0's model must fail), flow through global placement, table-driver check on the synthesized netlist, floorplan check, scan shift and early sign-off; the derivative through placement with its floorplan check and kit check |
| `make place`, `make gds` | the flow into `build/flow`, through placement or to GDS |
| `make kit-update` | the late kit release, applied to a copy of the kit under `build/kit_update` |
| `make eco` | the ECO on the frozen routed database into `build/eco`, one saved database for each stage |
| `make compact-STAGE`, `make compact-eco` | the derivative's flow into `build/compact` through a stage (`synth` to `gds`), and its closure ECO into `build/compact/eco` |
| `make frozen-closure` | the frozen design's closure ECO on its routed database, on the installed kit, into `build/flow/closure` |
| `make signoff` | a clean build of all three designs to GDS, the three sign-off runs, the project's own checks on each, the hand-off views and their checks, the stuck-at patterns with their gate simulation and planted faults; 131 minutes for release 1.4 on 15 cores, with the three release runs beside it |
| `make frozen-checks`, `make eco-checks`, `make compact-checks` | the own checks of each design: the frozen DEF against release 1.4's, floorplan targets, latency, table reset, core reset, four-state runs, table drivers, scan shift; for the ECO its measured results (`make eco-check`); for the derivative its floorplan targets and the kit check (`make check-floorplan-compact`, `make kit-check-compact`) |
| `make compact-images` | the derivative's layout picture and the congestion map of its trial global route, for doc/floorplan.rst |
| `make table-reset`, `make table-drivers` | core resets 0.3 ns after a clock edge in simulation, with no code-table input changing between edges; no register ahead of a code table with an asynchronous reset, in `NETLIST` (the synthesized netlist by default) |
| `make core-reset` | core resets of 0.3 ns to three clk cycles, at 29 phases of the clk period, while both lanes code, each followed by an image on every segment that must match the model bit for bit; run by `make ci` and `make frozen-checks` |
| `make views` | GDS, LEF, a Liberty model for each mode and corner, SPEF, netlists, the SDC of each mode and the chain description of each design under `build/views` |
| `make views-check` | for each design: SPEF against the sign-off extraction, the abstract against the routed database, each mode's and corner's model against flat timing (one-sided), each mode's SDC against the sign-off run; tables in `build/views/NAME/check/summary.txt` |
| `make atpg`, `make atpg-selftest` | stuck-at patterns and fault classes of each design under `build/atpg`; the generator on small netlists with known answers |
| `make pattern-sim-NAME`, `make pattern-load-NAME`, `make planted-NAME` | a fixed set of the patterns shifted through the routed netlist; every pattern with a parallel load; twenty detected faults planted in copies of it |
| `make chains-NAME` | the chain description of a design from its routed database |
| `make cases` | regenerates `tests/cases` from the model |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
