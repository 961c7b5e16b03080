Releases
========

Release 1.5
-----------

Release 1.5 protects the SRAM macros' inputs from antenna damage that
sign-off's antenna check does not see. Its ``make signoff`` run was made on
a clean checkout of commit ccc54b1 (Antennas at the SRAM macros run
record).

What changed
~~~~~~~~~~~~

* Every ECO on a routed database (the frozen design's and the derivative's
  closure ECOs, and the kit update's ECO) adds an ``sg13g2_antennanp``
  diode beside each SRAM input and beside each gate that an SRAM output
  drives, in each of its repair sessions (specification, Antenna diodes at
  the macros). The flow's scripts are unchanged, and the frozen design's
  routed DEF is still release 1.4's.
* ``make antenna-checks`` runs the kit's antenna deck for KLayout, made
  stricter at build time, on the three GDS files. ``make signoff`` runs it,
  and a fault entry that takes the diodes out of the frozen layout must fail
  it.

What is left
~~~~~~~~~~~~

* The kit update's ECO keeps one SRAM gate at 217.2 on the stricter deck,
  which the check lets stand up to 220 and lists.
* ``signoff run --release`` was not run for this release.
* No single ``make signoff`` run passed in full: the frozen design's
  sign-off and the stuck-at patterns passed on that run's build, run again
  on their own (Antennas at the SRAM macros run record).

Release 1.4
-----------

Release 1.4 mends a core reset shorter than about two and a half ``clk``
cycles, which could leave a cut image's bits at the front of a segment's
next image (Core reset run record). All three designs are rebuilt from the
mended RTL and signed off again. The release is the commit that adds this
section. Its ``make signoff`` run was made on a clean checkout of commit
0c55f7e. Commit 9711248 is the last commit before it that changes a file
that the build reads, and the commits after it change documents and run
records only.

What changed
~~~~~~~~~~~~

* The bit packer takes a P1 item as valid only by its kind (commit
  a6512e0). ``make core-reset`` sweeps core resets from 0.3 ns to three
  ``clk`` cycles over the ``clk`` period while both lanes code, and compares
  the next image of every segment with the model. It runs in ``make ci``
  and ``make frozen-checks``, and a fault with the old condition must fail
  it.
* The frozen design is rebuilt from that RTL, so its routed DEF is a new
  file, which ``make frozen-def`` holds. A closure ECO on its routed
  database (``make frozen-closure``) repairs slew and hold as sign-off times
  them, on the installed kit, and leaves input port nets to the flow's port
  buffers. Its layout under ``build/flow/closure`` is the frozen design's
  sign-off layout and the source of its views and patterns. The kit
  update's ECO starts from the flow's routed database, as before.
* The floorplan check takes its targets from a table of the specification's
  figures (``scripts/floorplan_targets.toml``), which the flow does not read,
  and holds the flow's settings and the placed design to them. ``make
  check-floorplan-settings`` and its derivative's twin run in ``make ci``,
  and a wrong utilization in either design's settings must fail them.
* The interface, specification and integration pages state the register
  clock's lower limit on its period (more than three ``clk`` periods), the
  write status, unused register bits, what clears STATUS[16], when a segment
  is open, the sample intake of one segment alone, the edge at which ready
  rises after a flush, the throughput of two busy lanes, spare bits of table
  words, undefined streams, that ``rst_n`` acts at any low time, and the
  register port's rules for a request at a register reset. The test pattern
  section describes the released pattern sets, and the specification says
  that two lanes are built.

What was run
~~~~~~~~~~~~

============================================ ====================================
run                                          result
============================================ ====================================
``make core-reset`` on the RTL of 93b868f    CORE RESET FAIL, 233 of 450 resets
and of a6512e0                               spoiled an image; then PASS, 450
``make signoff`` on a clean checkout of      SIGNOFF PASS for ``pinega_hec``,
0c55f7e: three designs built, two closure    ``pinega_hec_eco`` and
ECOs and the kit update's ECO, three         ``pinega_hec_compact`` in func,
sign-off runs, own checks, views and their   shift and capture; every own check,
checks, stuck-at patterns, the fixed set     views check, pattern simulation and
shifted and every pattern loaded in          planted-fault check passed; test
parallel on each routed netlist, planted     coverage 97.30%, 97.30% and 97.37%;
faults                                       131 minutes
``signoff run ... --release`` of the three   SIGNOFF PASS, all three
configurations on that run's build
``make ci`` (CI on every landing)            passed
============================================ ====================================

Known limits
~~~~~~~~~~~~

* The rebuilt frozen design has less setup margin at the slow corner than
  release 1.3's: +0.255 ns on the installed kit and +0.136 ns after the kit
  update's ECO, against +0.382 and +0.369 ns. The derivative has +0.155 ns.
* The kit update's ECO starts from the frozen design's routed database as
  the flow left it, so the 20 buffers of the frozen design's closure ECO are
  not in it. The ECO repairs slew and hold under its own rules.
* ``make core-reset`` runs on the RTL. On routed netlists it was run as a
  probe at three widths only, and no run holds ``pkt_ready`` low.
* A stage's stamp misses the settings that follow a comment line in its
  section, so an existing build does not rerun a stage for them. Clean
  builds are not affected.
* No chip-level run has read the views of any design.
* The ECO's frozen comparison still starts from its swap stage: read from
  the rebuilt frozen design's routed database, the sign-off command's
  version 1.6d counted 10,785 changes.

The results are in the README and in the run records Release, Core reset,
Compact derivative and Stuck-at patterns.

Release 1.3
-----------

Release 1.3 adds ``pinega_hec_compact``, the coder in a second chip's slot
of 1,980 x 990 um, 23.4% less die area than the released design, laid out
on the updated kit from synthesis on. The RTL, the constraints and the test
protocol are the released ones. The frozen design's routed DEF is still the
file that release 1.0 signed off, and the ECO's measured results are
unchanged. The release is the commit that adds this section. Its ``make
signoff`` run was made on a clean checkout of commit c058b60, the last
commit that changes a file that the build reads; the commits after it change
documents and run records only.

What changed
~~~~~~~~~~~~

* The flow's settings take a derivative's configuration
  (``flow/pinega_hec_compact.tcl``), which sets the updated kit copy, a
  given die, the halo on the band side, the south row's gap, the utilization
  that the floorplan check holds and the placement density. ``make
  compact-STAGE`` runs the flow into ``build/compact``. The scripts' other
  figures and every object they find by query are shared.
* A closure ECO (``eco/closure.mk``) runs the kit update's repair, route and
  finishing scripts on the derivative's routed database, timed at three
  corners and in three modes with the extraction scaled as sign-off scales
  it, and with electrical repair aimed 30% below each slew limit.
* Every stage names the kit files that it reads in its log, and
  ``scripts/check_kit.py`` holds them to the updated kit copy. The
  derivative's sign-off configuration carries two kit faults.
* The floorplan check reads its targets from each design's configuration,
  and CI runs it on both outlines.
* The shifting bench of the pattern simulation pulses the clocks for the
  tester's 20 ns. The fixed set and the planted faults gave the same results
  as release 1.2's 0.05 ns pulse.
* ``make signoff`` builds, signs off and checks all three designs, with the
  derivative's flow beside the frozen design's, and writes the views and
  patterns of all three.
* The views' SDC check matches an end whose two worst paths tie by the end
  alone when the slacks agree. On the derivative two setup paths to one
  register differ by 15 fs, and the two timers named different starts.
* The floorplan page gives the released middle band as 827.3 um and the
  gaps between macros as 68.1 and 68.2 um, from the flow's floorplan.

What was run
~~~~~~~~~~~~

============================================ ====================================
run                                          result
============================================ ====================================
``make signoff`` on a clean checkout of      SIGNOFF PASS for ``pinega_hec``,
c058b60: three designs built, three          ``pinega_hec_eco`` and
sign-off runs, own checks, views and their   ``pinega_hec_compact`` in func,
checks, stuck-at patterns, the fixed set     shift and capture; every own check,
shifted and every pattern loaded in          views check, pattern simulation and
parallel on each routed netlist, planted     planted-fault check passed; test
faults                                       coverage 97.36%, 97.36% and 97.25%;
                                             248 minutes
``signoff run ... --release`` of the three   SIGNOFF PASS, all three (the
configurations on that run's build           frozen design's after a first try
                                             ahead of its views failed on its
                                             views faults)
``make ci`` (CI on every landing)            passed
============================================ ====================================

Known limits
~~~~~~~~~~~~

* The derivative's func hold at the fast corner is +0.029 ns, 6 ps under
  the frozen design's, and its flow leaves slew at the SRAM address pins to
  the closure ECO.
* The kit check does not cover the power grid stage, which reads no kit
  file, or the GDS stream's LEF and GDS.
* No chip-level run has read the views of any design.
* The ECO's frozen comparison still starts from its swap stage: read from
  the frozen routed database, the sign-off command's version 1.6d still
  counted 10,691 changes.

The results are in the README and in the run records Release, Compact
derivative and Stuck-at patterns.

Release 1.2
-----------

Release 1.2 closes the stuck-at coverage target of both designs. It adds
memory read-back patterns to the project's pattern generator, states the
scan-in fill and the capture value of ``scan_in`` in the test protocol, and
simulates a fixed set of the patterns by shifting and every pattern with a
parallel load. The RTL, the flow's scripts, the constraints, the frozen
database and the ECO's database are those of release 1.1, and the frozen
design's routed DEF is still the file that release 1.0 signed off. The
release is the commit that adds this section. Its ``make signoff`` run was
made on commit 2ee03b6, and the commits after it change documents and
run records only.

What changed
~~~~~~~~~~~~

* The generator models both SRAM types with the kit's behaviour and
  unknown where the kit's model is optimistic, and builds read-back
  patterns of four ``clk`` pulses: two writes to words that differ in one
  address bit, a read of the first, and a capture. They are solved over
  the unrolled frames, for each macro and address bit and for each fault
  left in the address logic, and counted only after fault simulation of the
  whole sequence. Read-back detections are a class of their own.
* The flush shifts in its own load again while it is unloaded, and every
  ``scan_in`` is 0 in capture. The pattern file (format 2) states both, and
  the flush simulation takes unknown from a D path of the other clock into
  a flop whose scan enable a fault drops.
* Every read-back pattern is also simulated against the faults proven
  untestable. That check found an error in release 1.1's proofs for faults
  on clock gate and clock buffer inputs, now fixed, which moved two faults
  out of the redundant class.
* ``make signoff`` shifts a fixed set of patterns through each routed
  netlist (the flush, 256 read-back patterns spread over the six macros and
  64 others), simulates every pattern with a parallel load, and plants
  twenty faults, eight of them detected only by read-back patterns, one on a
  macro input pin. The set no longer depends on the machine's speed.
* ``make atpg-selftest`` gains a second small netlist with an SRAM and hand
  answers for review rows R21 to R24.
* The README names the recovery slack of shift and capture as recovery, and
  gives their setup slack beside it.

What was run
~~~~~~~~~~~~

============================================ ====================================
run                                          result
============================================ ====================================
``make signoff`` on a clean checkout of      SIGNOFF PASS for ``pinega_hec`` and
2ee03b6: both designs built, both sign-off   ``pinega_hec_eco`` in func, shift
runs, own checks, views and their checks,    and capture; every own check, views
stuck-at patterns, the fixed set shifted     check, pattern simulation and
and every pattern loaded in parallel on      planted-fault check passed; test
each routed netlist, planted faults          coverage 97.36% on both designs
``signoff run ... --release`` of both        SIGNOFF PASS, both
configurations on that run's build
``make ci`` (CI on every landing)            passed
============================================ ====================================

The results are in the README and in the run records Release and Stuck-at
patterns.

Known limitations
~~~~~~~~~~~~~~~~~

* 1,754 faults stay in the macro class on each design, and about 1,990 are
  aborted, most of them scan-enable faults whose flop feeds its own unknown
  power-up value back through later cells of its chain (run record
  Stuck-at patterns).
* The gate simulation shifts only the fixed set through the chains, and
  simulates the other patterns with a parallel load. It has no SDF.
* The read-back simulation takes an uncertain clock pulse as unknown, as the
  kit's flop model does, and the capture simulation keeps the exact rule.
* The ECO's views SDC reads the function mode's fast-corner setup slack
  4.0 ps from the sign-off run's, against a 5 ps limit. No chip-level run
  has read the views.

Release 1.1
-----------

Release 1.1 adds the test and timing-model hand-off to both designs of
release 1.0, the frozen design ``pinega_hec`` and its ECO
``pinega_hec_eco``. It changes no RTL and no flow script, and the frozen
design's routed DEF is the file that release 1.0 signed off. The release
is the commit that adds this section. Its ``make signoff`` run was made on
commit a339c6d. Commit c206b0d then changed where the views checks read the
sign-off run, and the commits after it change documents and run records
only.

What changed
~~~~~~~~~~~~

* Capture mode. ``constraints/capture.sdc`` holds ``scan_en`` at 0 and
  ``test_mode`` at 1, with both clocks at 40 ns from the tester and every
  data port at 20 ns each way. Both sign-off configurations gain the mode,
  and a crossing entry of its own covers the resets in shift and capture.
  Capture meets setup and hold on the frozen database as built, so no
  capture ECO stage was needed.
* The kit-update ECO repairs hold in func, shift and capture, one session
  for each mode, with withdrawn cells kept out and kept cells locked. It
  added three hold buffers for shift. The kept-cell figure now counts
  standard cells only (26,001, none moved).
* Timing models for each mode and corner, with nominal delay arcs and clock
  insertion and the block's derates in the input checks only, written for a
  stated input driver and clock transition. ``make views-check`` is
  one-sided, and each mode's views SDC is held to the sign-off run's slack.
* A chain description for each view set, written from the routed database,
  which the scan shift simulation reads.
* The project's own stuck-at pattern generator and fault simulator, with
  the chain flush fault-simulated in shift mode. A share of the patterns is
  simulated on each routed netlist, and twenty planted faults must each be
  seen.
* ``eco/kit_update.py`` gained a header, and ``make frozen-def`` holds the
  rebuilt frozen DEF to release 1.0's.

What was run
~~~~~~~~~~~~

============================================ ====================================
run                                          result
============================================ ====================================
``make signoff`` on a clean checkout of      SIGNOFF PASS for ``pinega_hec`` and
a339c6d: both designs built, both sign-off   ``pinega_hec_eco`` in func, shift
runs, own checks, views and their checks,    and capture; every own check,
stuck-at patterns, 128 of them simulated     views check, pattern simulation and
on each routed netlist, planted faults       planted-fault check passed; test
                                             coverage 93.58%, target missed
``signoff run ... --release``, ECO,          SIGNOFF PASS
configuration of a339c6d
``signoff run ... --release``, frozen        failed on the ``views_drop_budget``
design, configuration of a339c6d             fault's copy, fixed in c206b0d
``signoff run ... --release``, frozen        SIGNOFF PASS
design, configuration of c206b0d
``make ci`` (CI on every landing)            passed
============================================ ====================================

The results are in the README and in the run records Release, Kit update
by ECO and Stuck-at patterns.

Known limitations
~~~~~~~~~~~~~~~~~

* Test coverage is 93.58% on both designs, short of the 95% target. The
  faults blocked by the SRAMs (6,797) and the scan-enable faults that the
  chain flush cannot settle (2,312) make up the gap (run record Stuck-at
  patterns).
* Only the first 128 patterns of each design are simulated at gate level by
  ``make signoff``. The gate simulation has no SDF and checks logic and
  protocol only.
* The ECO's views SDC reads the function mode's fast-corner setup slack
  4.0 ps from the sign-off run's, against a 5 ps limit, because it takes one
  reference register for all three corners.
* No chip-level run has read the views.

Release 1.0
-----------

Release 1.0 of Pinega-HEC is the frozen design ``pinega_hec`` on the
installed IHP SG13G2 kit and its ECO ``pinega_hec_eco`` on the kit with the
late release applied. The release is the commit that adds this page.
Its sign-off runs were made on commit 446254c, and the commits after it
change documents and run records only.

Contents
~~~~~~~~

=========================== ==================================================
part                        where
=========================== ==================================================
RTL, 19 files               ``rtl/``, listed in ``design.json``
reference model             ``model/``, with the generated cases in
                            ``tests/cases/``
testbench, twelve runs      ``tb/``
own checks                  ``tests/``, ``scripts/``
constraints, func and shift ``constraints/``
flow, synthesis to GDS      ``flow/``, driven by the Makefile
kit update and ECO          ``eco/``
sign-off configurations     ``signoff/pinega_hec.toml``,
                            ``signoff/pinega_hec_eco.toml``
documents                   ``doc/``
run records                 ``runs/``
=========================== ==================================================

The hand-off views are built, not committed. ``make signoff`` writes them
for both designs under ``build/views``: GDS, LEF abstract, a Liberty model
for each of the three corners, the netlist with and without supply pins,
SPEF for each corner and SDC for each mode. The Integration page says which
set serves which kit.

What was run
~~~~~~~~~~~~

============================================ =================================
run                                          result
============================================ =================================
``make signoff`` on a clean checkout of      SIGNOFF PASS for ``pinega_hec``
446254c: both designs built, both sign-off   and ``pinega_hec_eco``, own
runs, own checks, views and their checks     checks and view checks passed
``signoff run ... --release``, both          SIGNOFF PASS, both
configurations
``make ci`` (CI on every landing)            passed
============================================ =================================

The run records are in ``runs/``: the ECO in the record Kit update by ECO,
the release runs and the view checks in the record Release 1.0.

Known limitations
~~~~~~~~~~~~~~~~~

* The standard's own low-entropy code set needs 3,428 table words and does
  not fit the 512-word code table of a lane (design review, row R1). The
  low-entropy part of the stream is decodable only with the code set that
  was loaded, and the tests use the project's own set.
* The sign-off command reads the frozen database against the updated kit's
  Liberty, which has no model for the 6,377 withdrawn cells, and then counts
  each of them as a logic change. The ECO's frozen comparison therefore
  starts from its swap stage, and ``make eco-check`` holds that stage to the
  frozen database (specification, Kit update).
* The Liberty models promise up to 0.205 ns more hold slack on the block's
  inputs than flat timing at the slow corner, within the allowance for the
  derate that the model leaves out (Integration, Timing models).
* core_clk reaches the registers 1.9 ns after the clock pin at the slow
  corner, and the chip's clock must balance that insertion. The SRAM clocks
  are taken early, the code tables by about 0.35 ns.
* The scan ports have no budget in function mode and are bounded by one core
  period. There is no capture-mode constraint and no test pattern set, and
  the code tables must be loaded again after a scan test.
* A register request sampled at the first two ``reg_clk`` edges after
  ``rst_n`` falls may end with ``reg_error`` (Interface, Resets).
* Three mutants survive the bench, each shown to be equivalent
  (``tb/README.rst``).
