Releases: sign-off of the designs and the hand-off
==================================================

Release 1.4
-----------

Release 1.4 rests on a ``make signoff`` from a clean checkout of commit
0c55f7e, outside the project's own folder, and a ``signoff run ...
--release`` of each of the three configurations on the build of that run,
from a second checkout of the same commit beside the locked limits. Commit
9711248 is the last commit before it that changes a file that the build
reads.

Earlier runs
~~~~~~~~~~~~

A first ``make signoff``, started on commit a6512e0 and moved to 6e6699c
once its frozen flow had written the new routed DEF, whose hash commit
6e6699c records, rebuilt the three designs from the mended RTL. Sign-off
failed the frozen design on one slew
pin (Core reset run record) and ``record`` on all three, since
``runs/signoff.csv`` still held release 1.3's figures. The derivative
passed every other check, and the ECO every check that had run. It was
stopped once the closure ECO of
the frozen design was written.

A second one, started on commit 3934ae9, was moved to commit 9711248 during
the frozen flow. The make process that builds the frozen closure had read
``eco/closure.mk`` before the move, so it ran the closure without keeping
the input port nets out of hold repair, and the frozen design failed
``antenna`` again. It was stopped. A third, on commit 0c55f7e, lost its
top-level make 12 s after the start to a SIGTERM from a process-kill command
whose pattern matched the text of the ``signoff`` recipe. Its sub-makes
finished both flows and both closures, but no sign-off step ran. The run
below was started anew on the same commit.

``runs/signoff.csv`` was written by ``signoff run ... --record`` of each
configuration on the build of the first run, with the frozen closure of
commit 9711248 added (SIGNOFF PASS for all three, the record item aside),
before the run below was started.

Confirming run
~~~~~~~~~~~~~~

``make signoff`` started at 02:12 UTC. It built the kit copy, then the
frozen design (19 minutes to GDS, then 5 minutes of closure ECO) beside the
derivative (22 minutes to GDS, then 9 minutes of closure ECO), then the kit
update's ECO (14 minutes), and signed off each design in func, shift and capture::

    SIGNOFF PASS pinega_hec: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS pinega_hec_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS pinega_hec_eco: 31 passed; not applicable: lock, rebuilt, levels

Each run's record item passed 19 of 19 against ``runs/signoff.csv``, and
every sign-off figure equals that of the record runs above. The frozen
design's routed DEF was again the file that commit 6e6699c records. The own
checks passed on all three designs::

    DEF PASS build/flow/9_final.def equals release 1.4's routed DEF
    LATENCY PASS worst 8 cycles over 120 samples, limit 12
    TABLES PASS 6 core resets, 5 and 4 of them during table reads
    CORE RESET PASS 450 resets, 29 phases, widths 0.3 to 26.1 ns, 116351 samples coded before them, every image as the model
    SWAP PASS 116602 instances, 6471 swapped by the table, nothing else changed
    ok    moved cells: 26090 kept standard cells, 0 moved, 0 removed, 0.00% (limit 5.00%)
    ECO PASS
    ok    starting utilization 51.89% within 1 point of 52% (cells and macros over the core, Floorplan, Outline)
    ok    starting utilization 68.65% within 1 point of 69% (cells and macros over the core, Floorplan, The compact derivative, Outline)
    KIT PASS build/compact used build/kit_update in every stage through eco
    SCAN PASS 8 chains, 3256 cycles at 40 ns                      (each design)
    SCAN PASS resets: rst_n clears 656 cells and reg_rst_n 10, as described

with the four-state run and the table drivers passing on each netlist
(``XCHECK PASS``, ``TABLES PASS``). Every views check passed: 9 SPEF
corners, 3 abstracts, 27 model checks and 27 SDC checks. The largest
difference at one end between the views' SDC and sign-off was 2.8 ps
(frozen design), 2.3 ps (ECO) and 0.7 ps (derivative).

The stuck-at patterns of the three designs were generated side by side at
5 threads each (18 minutes) and simulated at 5 processes each::

    ATPG PASS pinega_hec test coverage 97.30% against at least 95.00%
    ATPG PASS pinega_hec_eco test coverage 97.30% against at least 95.00%
    ATPG PASS pinega_hec_compact test coverage 97.37% against at least 95.00%
    PATTERNS PASS 321 of 4151 patterns of pinega_hec, 1229177 bits compared, 26.8 min on 5 processes
    PATTERNS PASS 321 of 4176 patterns of pinega_hec_eco, 1225089 bits compared, 27.3 min on 5 processes
    PATTERNS PASS 321 of 4252 patterns of pinega_hec_compact, 1230769 bits compared, 27.6 min on 5 processes
    PARALLEL PASS 4150 of 4151 patterns of pinega_hec (capture 2563, readback 1579, reset 8), 16722100 bits compared, 1.9 min on 5 processes
    PARALLEL PASS 4175 of 4176 patterns of pinega_hec_eco (capture 2582, readback 1585, reset 8), 16832888 bits compared, 1.9 min on 5 processes
    PARALLEL PASS 4251 of 4252 patterns of pinega_hec_compact (capture 2645, readback 1598, reset 8), 17186652 bits compared, 2.0 min on 5 processes
    PLANTED PASS 20 faults, 8 of them detected by readback patterns only, 1 on a macro input pin   (each design)

The macro-pin fault is ``u_lane1.u_stats.u_ram.u_macro/A_ADDR[6]`` stuck at
1 in the frozen design and its ECO, and
``u_lane1.u_walker.u_ram.u_macro/A_DIN[15]`` stuck at 0 in the derivative.

``make signoff`` ended with status 0 after 7,843 s (131 minutes), against
248 for release 1.3, whose run shared the machine with its release runs for
85 minutes. The three release runs below shared the machine with this run's
views checks, pattern generation and pattern simulation.


Release runs
~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release`` ran for the three
configurations on the build of that ``make signoff`` run, from a checkout of
commit 0c55f7e beside the locked limits, each into its own output folder at
4 threads, beside the run's own later steps. The derivative's (16 minutes)
and the ECO's (16 minutes) started once their sign-off runs had passed, the
frozen design's (20 minutes) once the views checks had passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 223 s
    PASS  record       19 of 19 items passed, 0 s
    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS pinega_hec: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS pinega_hec_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS pinega_hec_compact: 31 passed; not applicable: frozen, rebuilt, levels

The frozen design's faults now include the packer's valid by length alone,
which fails ``make core-reset``, and a wrong utilization in its settings,
which fails ``make check-floorplan-settings``. The derivative's include the
same for its configuration. The ECO's faults check passed 7 of 7 and the
derivative's 4 of 4.


Release 1.3
-----------

Release 1.3 rests on a ``make signoff`` from a clean checkout of commit
c058b60, outside the project's own folder, and a ``signoff run ...
--release`` of each of the three configurations on the build of that run,
from a second checkout of the same commit beside the locked limits.

An earlier such run, started on commit f937aca, was moved to c058b60 during
its sign-off stage, when a development run of the derivative's views had
found the views' SDC check failing on a tie between two paths to one end
(c058b60 changes only ``scripts/check_views_sdc.py``). It gave SIGNOFF PASS
for the three designs and passed every own check, and the machine was then
shut down while it wrote the views; its build and logs were lost with the
machine's cache, along with release runs started on its build. Nothing of it
is counted here. The run below was started anew on c058b60.

Confirming run
~~~~~~~~~~~~~~

``make signoff`` started at 12:26 UTC. It built the kit copy, then the
frozen design (45 minutes to GDS) beside the derivative (63 minutes to GDS,
then 25 minutes of closure ECO), and signed off the frozen design beside the
kit update's ECO and the derivative, then the ECO, each in func, shift and
capture::

    SIGNOFF PASS pinega_hec: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS pinega_hec_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS pinega_hec_eco: 31 passed; not applicable: lock, rebuilt, levels

The three sign-off runs ended 102, 120 and 132 minutes into the run. Their
figures equal those recorded in runs/signoff.csv (record 19 of 19 each) and
those of the README's table. The lock item had no locked limits to compare
in that checkout, which lies outside the project's folder; the release runs
below compared them.

The own checks passed on all three designs::

    DEF PASS build/flow/9_final.def equals release 1.0's routed DEF
    LATENCY PASS worst 8 cycles over 120 samples, limit 12
    TABLES PASS 6 core resets, 5 and 4 of them during table reads
    SWAP PASS 116102 instances, 6377 swapped by the table, nothing else changed
    ok    moved cells: 26001 kept standard cells, 0 moved, 0 removed, 0.00% (limit 5.00%)
    ECO PASS
    ok    die 1980.00 x 990.00 um is exactly 1980.00 x 990.00 um, long side east-west
    ok    starting utilization 68.64% within 1 point of 69% (cells and macros over the core)
    KIT PASS build/compact/eco/4_final.v instantiates 44 kit cells, no withdrawn cell
    KIT PASS build/compact used build/kit_update in every stage through eco
    SCAN PASS 8 chains, 3256 cycles at 40 ns                      (each design)
    SCAN PASS resets: rst_n clears 656 cells and reg_rst_n 10, as described

with the floorplan targets of the frozen design and of the derivative met,
and the four-state run and the table drivers passing on each netlist
(``XCHECK PASS``, ``TABLES PASS``). The views of each design took about 3
minutes, and every views check passed: 9 SPEF corners, 3 abstracts, 27
model checks and 27 SDC checks. The derivative's::

    ABSTRACT PASS build/views/pinega_hec_compact/pinega_hec_compact.lef: 1980.00 x 990.00 um, 227 pins, obstructions over Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
    VIEWS PASS build/views/pinega_hec_compact/pinega_hec_compact_slow_1p08V_125C.spef: 32057 nets, 309.35 pF, sign-off extraction times 1.12
    MODEL PASS func slow_1p08V_125C: 223 ports, 440 checks, worst optimism +0.003 ns (scan_out[6] setup), insertion core_clk +0.000/+0.000, reg_clk +0.000/+0.000 ns
    SDC PASS func fast_1p32V_m40C: 19471 ends, ... largest at one end -0.0030 ns (output setup at pkt_data[20])

The stuck-at patterns of the three designs were generated side by side at
5 threads each (33 minutes) and simulated at 5 processes each::

    ATPG PASS pinega_hec test coverage 97.36% against at least 95.00%
    ATPG PASS pinega_hec_eco test coverage 97.36% against at least 95.00%
    ATPG PASS pinega_hec_compact test coverage 97.25% against at least 95.00%
    PATTERNS PASS 321 of 4150 patterns of pinega_hec, 1232449 bits compared, 40.6 min on 5 processes
    PATTERNS PASS 321 of 4138 patterns of pinega_hec_eco, 1239590 bits compared, 40.6 min on 5 processes
    PATTERNS PASS 321 of 4232 patterns of pinega_hec_compact, 1231775 bits compared, 41.0 min on 5 processes
    PARALLEL PASS 4149 of 4150 patterns of pinega_hec (capture 2565, readback 1576, reset 8), 16782955 bits compared, 4.0 min on 5 processes
    PARALLEL PASS 4137 of 4138 patterns of pinega_hec_eco (capture 2550, readback 1579, reset 8), 16737901 bits compared, 4.0 min on 5 processes
    PARALLEL PASS 4231 of 4232 patterns of pinega_hec_compact (capture 2645, readback 1578, reset 8), 17116810 bits compared, 3.9 min on 5 processes
    PLANTED PASS 20 faults, 8 of them detected by readback patterns only, 1 on a macro input pin   (each design)

The shifting bench pulses the clocks for the tester's 20 ns in this release.
The frozen design's and the ECO's classes, pattern counts and simulated bits
equal release 1.2's. The derivative's macro-pin fault is
``u_buffer.u_ram_low.u_macro/A_DIN[31]`` stuck at 1.

``make signoff`` ended with status 0 after 14,902 s (248 minutes), 61 more
than release 1.2's 187. The third design's flow and closure ECO ran beside
the frozen flow; the pattern generation took 33 minutes against 17, and the
fixed set 41 minutes against 26, at 5 processes a design instead of 7; and
from 14:20 to 15:45 the three release runs below shared the machine at 4
threads each. The run ended 4 hours 8 minutes after it started, inside the
six working hours of a session.

Release runs
~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release`` ran for the three
configurations on the build of that ``make signoff`` run, from a checkout of
commit c058b60 beside the locked limits, each into its own output folder at
4 threads, beside the run's own later steps. The derivative's (32 minutes)
and the ECO's (34 minutes) were started once their sign-off runs had passed.
The frozen design's was started as soon as its own had passed, and failed
its faults check alone, since the two views faults run only in a release
run and read the views' copy of the sign-off extraction, which ``make
signoff`` had not yet written::

    ERROR faults       6 of 7 items passed, 267 s
            error views_drop_budget: the command fails without the fault: Error: check_views_sdc.tcl, 37 build/views/pinega_hec/signoff/parasitics/slow_1p08V_125C.spef is missing
    SIGNOFF FAIL pinega_hec (not signed off): 30 passed; failed: faults; not applicable: frozen, rebuilt, levels

Started again once the views checks had passed, it took 37 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 234 s
    PASS  record       19 of 19 items passed, 0 s
    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS pinega_hec: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS pinega_hec_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS pinega_hec_compact: 31 passed; not applicable: frozen, rebuilt, levels

The derivative's faults check passed 3 of 3 (its two kit faults and the
die height) and the ECO's 7 of 7. All three reports carry ``"release":
true`` and nothing not run. The kit's extra DRC rules are left out of a
release run of a design this size by the command itself, so they were not
run for any of the three designs.

Release 1.2
-----------

Release 1.2 rests on a ``make signoff`` from a clean checkout of commit
2ee03b6, outside the project's own folder, and a ``signoff run ...
--release`` of each configuration on the build of that run, from a second
checkout of the same commit beside the locked limits.

Confirming run
~~~~~~~~~~~~~~

``make signoff`` rebuilt the frozen design (28 minutes to GDS), ran its
sign-off beside the kit update and the ECO, and then the ECO's sign-off, in
func, shift and capture::

    SIGNOFF PASS pinega_hec: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS pinega_hec_eco: 31 passed; not applicable: lock, rebuilt, levels

The lock item had no locked limits to compare in that checkout, which lies
outside the project's folder; the release runs below compared them. The
frozen design's routed DEF is still release 1.0's::

    DEF PASS build/flow/9_final.def equals release 1.0's routed DEF

The own checks passed on both designs, the views were written and every
views check passed (36 model and SDC checks)::

    DEF PASS build/flow/9_final.def equals release 1.0's routed DEF
    SCAN PASS resets: rst_n clears 656 cells and reg_rst_n 10, as described
    SCAN PASS 8 chains, 3256 cycles at 40 ns
    SWAP PASS 116102 instances, 6377 swapped by the table, nothing else changed
    ok    moved cells: 26001 kept standard cells, 0 moved, 0 removed, 0.00% (limit 5.00%)
    ECO PASS

The stuck-at patterns of both designs were generated and simulated in the
same run::

    ATPG PASS pinega_hec test coverage 97.36% against at least 95.00%
    ATPG PASS pinega_hec_eco test coverage 97.36% against at least 95.00%
    PATTERNS PASS 321 of 4150 patterns of pinega_hec, 1232449 bits compared, 25.9 min on 7 processes
    PATTERNS PASS 321 of 4138 patterns of pinega_hec_eco, 1239590 bits compared, 26.3 min on 7 processes
    PARALLEL PASS 4149 of 4150 patterns of pinega_hec (capture 2565, readback 1576, reset 8), 16782955 bits compared, 2.5 min on 7 processes
    PARALLEL PASS 4137 of 4138 patterns of pinega_hec_eco (capture 2550, readback 1579, reset 8), 16737901 bits compared, 2.6 min on 7 processes
    PLANTED PASS 20 faults, 8 of them detected by readback patterns only, 1 on a macro input pin
    PLANTED PASS 20 faults, 8 of them detected by readback patterns only, 1 on a macro input pin

Both pattern files equal, byte for byte, those of a development run of the
same code on the same netlists. ``make signoff`` ended with status 0 after
146 minutes, 43 more than release 1.1's, most of them in the pattern
generation (17 minutes a design) and the fixed set (26 minutes). The serial
bench of that commit pulses the clocks for 0.05 ns (Integration, Scan
checks); the parallel bench keeps the tester's 20 ns.

Release runs
~~~~~~~~~~~~

``signoff run signoff/pinega_hec.toml --release`` and
``signoff run signoff/pinega_hec_eco.toml --release`` ran on the build of
that ``make signoff`` run, from a checkout of commit 2ee03b6 beside the
locked limits, each into its own output folder. They took 18 and 16 minutes
side by side::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       7 of 7 items passed, 129 s
    PASS  record       19 of 19 items passed, 0 s
    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS pinega_hec: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS pinega_hec_eco: 32 passed; not applicable: rebuilt, levels

Both reports carry ``"release": true`` and nothing not run. The kit's extra
DRC rules are left out of a release run of a design this size by the
command itself, so they were not run for either design.

Release 1.1
-----------

Release 1.1 rests on the same kinds of runs as release 1.0: a ``make
signoff`` from a clean checkout of commit a339c6d, which now also writes the
views of three modes with their checks and runs the stuck-at patterns, and
a ``signoff run ... --release`` of each configuration.

Confirming run
~~~~~~~~~~~~~~

``make signoff`` on a clean checkout of commit a339c6d rebuilt the frozen
design (21 minutes to GDS), then ran its sign-off beside the kit
update and the ECO, and then the ECO's sign-off, both in func, shift and
capture::

    SIGNOFF PASS pinega_hec: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS pinega_hec_eco: 32 passed; not applicable: rebuilt, levels

The frozen design's routed DEF is the file that release 1.0 signed off.
The release 1.0 commit 7d2aee0 was built again in a checkout of its own,
and the two DEFs were compared with ``cmp`` and by SHA-256 (609f889e...,
also the value that ``make frozen-def`` holds). The routed netlists were
equal too. Capture therefore needed no ECO stage of its own: on the frozen
database as built, its setup slack is +3.861 / +5.806 / +6.906 ns and its
hold slack +0.171 / +0.089 / +0.035 ns at slow / typical / fast, the same
hold as func, since the clocks, uncertainty and hold budgets are the same
and the paths between the clocks keep their false hold.

The own checks passed on both designs, among them the new ones::

    DEF PASS build/flow/9_final.def equals release 1.0's routed DEF
    SCAN PASS resets: rst_n clears 656 cells and reg_rst_n 10, as described
    SCAN PASS 8 chains, 3256 cycles at 40 ns
    SWAP PASS 116102 instances, 6377 swapped by the table, nothing else changed
    ok    moved cells: 26001 kept standard cells, 0 moved, 0 removed, 0.00% (limit 5.00%)
    ECO PASS

The stuck-at patterns of both designs were generated and simulated in the
same run::

    ATPG FAIL pinega_hec test coverage 93.58% against at least 95.00%
    ATPG FAIL pinega_hec_eco test coverage 93.58% against at least 95.00%
    PATTERNS PASS 128 patterns, 548137 bits compared (patterns 0 to 127 of 2574 in pinega_hec, 15.5 min, 7 processes)
    PATTERNS PASS 128 patterns, 547881 bits compared (patterns 0 to 127 of 2559 in pinega_hec_eco, 16.1 min, 7 processes)
    PLANTED PASS 20 faults
    PLANTED PASS 20 faults

The coverage target was missed on both designs (run record Stuck-at
patterns), so ``make signoff`` ended with a failure on that check alone,
after 103 minutes.
The record of the main figures passed at both levels (19 of 19). The
capture mode added about 9,700 timed endpoints, two exceptions and about
1,530 excepted endpoints to each design, and the ECO's three-mode repair
changed its slack, so ``runs/signoff.csv`` was renewed from development
runs on the same databases before the release commit, and this run
repeated their figures.

Release runs
~~~~~~~~~~~~

``signoff run signoff/pinega_hec_eco.toml --release`` on the build of that
run, with the configuration of commit a339c6d, into its own output folder::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS pinega_hec_eco: 32 passed; not applicable: rebuilt, levels

The frozen configuration's release run on commit a339c6d failed on one of
its new views faults, before any design check did::

    ERROR faults       6 of 7 items passed, 185 s
            error views_drop_budget: the command fails without the fault: Error: check_views_sdc.tcl, 37 build/signoff/pinega_hec/parasitics/slow_1p08V_125C.spef is missing

The fault's copy of the project had no ``build/signoff`` folder, although
the fault named the file under ``needs``, so its clean run could not read
the sign-off extraction. Commit c206b0d makes ``make views-check`` copy the
sign-off run's report, extraction and timed ends beside the views and read
them there, and the fault now needs those copies. ``make views
views-check`` of commit c206b0d then rewrote and checked both view sets on
the same build (all checks passed, with the same figures), and the frozen
configuration of commit c206b0d was run with ``--release``::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  faults       7 of 7 items passed, 106 s
    SIGNOFF PASS pinega_hec: 31 passed; not applicable: frozen, rebuilt, levels

The ECO's configuration is the same in both commits. Both passing reports
carry ``"release": true`` and nothing not run. The kit's extra DRC rules
are left out of a release run of a design this size by the command itself,
so they were not run for either design.

Hand-off views
~~~~~~~~~~~~~~

``make views`` wrote 27 Liberty models for each design, one for each mode
and corner, and ``make views-check`` passed on both. Optimism and
pessimism are the model's slack less flat timing's, with the chip's derates
applied to the model, in ns:

=================================================== ================ ==================
check, 3 modes x 3 corners                          ``pinega_hec``   ``pinega_hec_eco``
=================================================== ================ ==================
worst optimism (limit +0.010)                       +0.003           +0.003
worst pessimism: reset, residual, packet            0.000, 0.000,    0.000, 0.000,
                                                    0.001            0.001
worst pessimism: register, scan                     0.002, 0.003     0.002, 0.003
pessimism above 0.3 ns                              none             none
insertion, earliest and latest (limit 0.020)        within 0.001     within 0.001
views' SDC, each clock (limit 0.005)                within 0.0019    within 0.0040
SPEF (3 corners) and abstract                       pass             pass
=================================================== ================ ==================

Each check was seen to fail on a bad input. Release 1.0's way of writing
the model (``tests/faults/views_release10_model.patch``) failed the
one-sided check at the slow corner in func::

    MODEL FAIL func slow_1p08V_125C: 223 ports, 440 checks, worst optimism +1.799 ns (rst_n setup), insertion core_clk -0.075/-0.075, reg_clk -0.061/-0.061 ns, 327 problems

and the views' SDC with the input budget of ``res0_valid`` removed
(``tests/faults/views_drop_budget.py``) failed the SDC check::

    SDC FAIL func slow_1p08V_125C: 19469 ends, worst slack less sign-off's: ... setup all +0.1206 ... 13 problems

Both are faults of the frozen configuration that run in release runs.
``make model-check-test`` repeats the first on recorded reports in CI.

Not checked: no chip-level run has read the views, and the gate
simulation of the patterns has no SDF.

Release 1.0
-----------

The release rests on three kinds of runs: a ``make signoff`` from a clean
checkout, which builds the frozen design, the kit copy and the ECO and signs
off both; a ``signoff run ... --release`` of each configuration; and the
checks of the hand-off views of both designs.

Confirming run
~~~~~~~~~~~~~~

``make signoff`` on a clean checkout of commit 446254c rebuilt the frozen
design (38 minutes to GDS), then ran its sign-off beside the kit update and
the ECO (14 minutes), and then the ECO's sign-off. The frozen design's
routed DEF was identical to the one built earlier in the working tree, and
so was the ECO's, which shows the ECO repeats exactly at its eight threads::

    SIGNOFF PASS pinega_hec: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS pinega_hec_eco: 32 passed; not applicable: rebuilt, levels

The own checks then passed on both designs: the floorplan and scan targets,
latency, the table reset simulation, the four-state reset run on the RTL,
the routed netlist and the ECO netlist, the table-driver check and scan
shift through all eight chains on both netlists, and for the ECO::

    SWAP PASS 116102 instances, 6377 swapped by the table, nothing else changed
    ECO PASS

The views of both designs were written and checked in the same run (below).
The record of the main figures passed at both levels (19 of 19), so every
figure equals the recorded runs in ``runs/signoff.csv``.

Release runs
~~~~~~~~~~~~

``signoff run signoff/pinega_hec.toml --release`` and
``signoff run signoff/pinega_hec_eco.toml --release`` were run with the
configurations of commit 446254c on the build of the working tree, whose
frozen database and ECO the committed flow and ECO scripts had made, each
into its own output folder::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS pinega_hec: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS pinega_hec_eco: 32 passed; not applicable: rebuilt, levels

Both reports carry ``"release": true`` and nothing not run. The kit's extra
DRC rules are left out of a release run of a design this size by the
command itself, so they were not run for either design.

Hand-off views
~~~~~~~~~~~~~~

``make views`` wrote both view sets, and ``make views-check`` passed on
both::

    VIEWS PASS build/views/pinega_hec_eco/pinega_hec_eco_slow_1p08V_125C.spef: 32630 nets, 327.35 pF, sign-off extraction times 1.12
    ABSTRACT PASS build/views/pinega_hec_eco/pinega_hec_eco.lef: 1959.72 x 1306.48 um, 227 pins, obstructions over Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
    MODEL PASS slow_1p08V_125C: 223 ports, 440 checks, worst difference setup +0.149 ns (scan_in[4]), hold +0.208 ns (res0_valid), insertion -0.079 ns (core_clk min)

=========================  ======================  ======================
check                      ``pinega_hec``          ``pinega_hec_eco``
=========================  ======================  ======================
SPEF, 3 corners            32,628 nets, equal      32,630 nets, equal
abstract                   pass                    pass
model, slow: worst setup,  +0.137, +0.205,         +0.149, +0.208,
hold, insertion (ns)       -0.075                  -0.079
model, typical             +0.091, +0.116, -0.033  +0.088, +0.118, -0.035
model, fast                +0.068, +0.073, -0.013  +0.064, +0.078, -0.015
=========================  ======================  ======================

Each check was seen to fail on a bad input. On a copy of the ECO's views,
``tests/faults/views_drop_arc.py`` removed the setup arc of ``res0_valid``
from the slow model and ``tests/faults/views_move_pin.py`` moved the first
shape of ``pkt_valid`` 0.84 um north in the abstract, and
``make views-check-pinega_hec_eco VIEWS=...`` stopped with::

    ABSTRACT FAIL .../pinega_hec_eco.lef: 1959.72 x 1306.48 um, 227 pins, ...: 1 problems
    MODEL FAIL slow_1p08V_125C: 223 ports, 439 checks, ... 1 problems

The SPEF check stops with ``VIEWS FAIL .../parasitics/slow_1p08V_125C.spef
is missing`` when the sign-off run's extraction is absent. The abstract of
the first view scripts left a 1 um strip along the north edge without
obstruction on every layer; the abstract check found it and the abstract
now has a whole-die obstruction on each layer.

Not checked: the views' SDC files are written from the sign-off SDC but not
compared with anything, and no chip-level run has read the views.
