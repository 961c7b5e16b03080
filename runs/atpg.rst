Stuck-at patterns
=================

``make atpg`` runs the project's pattern generator and fault simulator
(``atpg/``, C++ with CaDiCaL from python-sat for the deterministic part) on
the routed netlist of each design, with the cell functions read from the
design's kit Liberty at run time and the chain order from the chain
description. The frozen design is run on ``build/flow/9_final.v`` and the
ECO on ``build/eco/4_final.v``, with seed 12345. Release 1.2 adds memory
read-back patterns, a stated scan-in fill and the cross-clock rule of the
flush. The figures below come from the ``make signoff`` run on a clean
checkout of commit 2ee03b6, at 7 threads a design. A development run of the
same code on the same netlists wrote the same ``faults.txt`` and
``patterns.txt`` byte for byte, for both designs, and runs at 6 and 7 threads
gave the same classes. Both designs pass their target of 95% test
coverage::

    class chain 35876 24.24%
    class capture 97194 65.67%
    class readback 5086 3.44%
    class redundant 1199 0.81%
    class tied 4870 3.29%
    class test_mode 32 0.02%
    class macro 1754 1.19%
    class aborted 1990 1.34%
    patterns 4150 (1 flush, 2573 capture and reset, 1576 read-back)
    test coverage 97.36% (138156 of 141900)
    ATPG PASS pinega_hec test coverage 97.36% against at least 95.00%

Results
-------

Every figure is counted on the collapsed fault list. Fault coverage is the
detected share of all collapsed faults. Test coverage leaves out the faults
proven untestable (redundant, tied and test_mode), and counts the macro and
aborted classes against the design. Read-back detections are a class of
their own.

========================== ================ ================ ================== ======================
class                      release 1.1      ``pinega_hec``   ``pinega_hec_eco`` ``pinega_hec_compact``
========================== ================ ================ ================== ======================
faults, collapsed          148,001          148,001          148,001            147,416
chain (flush, pattern 0)   35,602           35,876           35,876             35,542
capture and reset patterns 97,187           97,194           97,194             96,719
read-back patterns         none             5,086            5,077              5,164
redundant                  1,201            1,199            1,199              1,205
tied                       4,870            4,870            4,870              4,870
test_mode                  32               32               32                 30
macro                      6,797            1,754            1,754              1,730
aborted                    2,312            1,990            1,999              2,156
fault coverage             89.72%           93.35%           93.34%             93.22%
test coverage              93.58%           97.36%           97.36%             97.25%
patterns                   2,574            4,150            4,138              4,232
read-back patterns         none             1,576            1,579              1,578
run time                   203 s, 4 threads 997 s, 7 threads 1,007 s, 7 threads 1,959 s, 5 threads
========================== ================ ================ ================== ======================

Release 1.1's column is the frozen design. Its ECO had the same classes. The
ECO's netlist differs in drive strengths, buffers and diodes, so its
patterns differ slightly, and nine more of its scan-enable faults stay
aborted.

The derivative's column comes from the ``make signoff`` run of release 1.3,
in which the three designs ran side by side at 5 threads each; the frozen
design and the ECO gave the classes of their columns there again, in 1,959
and 1,962 s. The derivative's netlist is the same RTL through its own
placement, tree and repair on the updated kit, with 585 fewer collapsed
faults. 2,015 of its 2,156 aborted faults are on scan enable (1,865 in the
frozen design), 1,190 of them where D comes from later cells of the same
chain.

Memory read-back
----------------

The generator models both macro types as the kit's models behave, with
every word and both data outputs unknown at the start of a pattern. A write
of the enabled port takes the data under the bit mask at its clock edge, a
read puts the word on the output, which holds until that port's next read,
and the wrappers' tied BIST and delay pins are applied as the model applies
them. Where the kit's model would skip a write with an unknown enable or
address, the generator makes every word the write could reach unknown, and
a read of a word that the other port writes, or may write, on the same
edge reads unknown in the bits that write can change.

A read-back pattern gives four pulses of ``clk``: a write of word W1, a
write of W2, which differs from W1 in one address bit, a read of W1, and the
capture of its data output. The two writes carry data that differ in at
least one known bit. A fault that sends the second write to W1, or the read
to W2, then reads the other known word, which one write and one read cannot
show (review R21). The problems are written over the four frames unrolled,
from the loaded flops and the held inputs through clock gates and the table
walker's loop, in three-valued logic, so the solver cannot lean on an
unknown. Two sets were solved:

* Templates, one for each macro, address bit and value of that bit in W1,
  108 a round, three rounds with new solver phases: 324 queries, all
  satisfiable. They gained 1,217, 56 and 37 faults.
* One problem for each fault left in the address logic, which must turn
  the good machine's read of W1 into a read of W2, or its second write into
  a write of W1, in a faulty copy of that frame. The faults are taken from
  the macros in turn, 1,000 at a time: 3,579 queries, 3,196 satisfiable,
  383 unsatisfiable, none undecided. They gained 3,776 faults.

Answers for macros that share no address logic and whose assigned bits agree
are merged into one pattern. Every pattern is then fault-simulated over the
whole sequence, from the load through the four pulses to the unload of every
flop, with the good machine and 63 faults at a time, and a fault counts only
where a known unload bit differs. Only the patterns that detect a fault are
kept. The two table walkers take most of them (748 and 766 patterns), since
their address comes through the state select and the offset adder, where
each fault needs its own pair of words. The walkers of both lanes take their
writes from the one register port, so their patterns cannot merge.

The sequential model only detects. Proofs of untestability keep release
1.1's rule, on the capture frame with macro outputs free and macro inputs
observed (review R22), so a macro that never writes stays in the macro
class. Every kept read-back pattern is also simulated against the 1,231
faults proven redundant or blocked by ``test_mode``, and the run fails if
one is detected. That check found an error in release 1.1's proofs: a fault
on an input of a clock gate, or of a buffer in the clock tree, was applied
to its output with the clock low but not during the pulse, so
``u_buffer.u_capture_gate.u_icg/GATE`` stuck at 0 was proven redundant
although the packet buffer's capture flops then never take the read word.
With the pulse fixed, two faults left the redundant class (1,201 to 1,199).

The macro class that is left, by the role of the first macro pin a fault
reaches (both designs alike):

================== ======= ===========================================================
role               faults  what they are
================== ======= ===========================================================
address            383     address logic of the walkers and statistics that no
                           solved problem reached
mask               640     ``A_BM`` stuck at 0 (a bit never written, so it reads
                           unknown), the tied BIST mask pins
data               571     the tied BIST data pins, ``B_DIN`` of the two-port macros
                           (masked off), and data and read data bits whose both
                           writes carried the same value
enable             130     enables stuck off (the macro never writes), the tied
                           BIST enables
clock              30      the BIST clocks, ``A_DLY`` and ``B_DLY``, which the model
                           ignores
================== ======= ===========================================================

By macro: 266 and 268 on the two packet buffer halves, 334 and 332 on the
statistics macros, 276 and 277 on the table walkers, and one fault that
reaches no macro.

Scan enable and scan-in
-----------------------

The tester drives every scan-in bit. The flush shifts its own load in again
as its fill while it is unloaded, the padding of shorter chains is 0, and
every ``scan_in`` is held at 0 in capture. The pattern file states both
(``fill`` lines and ``scan_in capture 0``). In shift both clocks pulse
together with no hold timed between them, so in the flush simulation a flop
whose scan enable a fault drops takes unknown from any D path that starts at
a flop of the other clock (review R24). The flush now detects 274 more
faults, and the capture patterns 7 more.

The aborted class holds 1,865 scan-enable faults in the frozen design, split
by what keeps the flush from seeing the flop take D while shifting:

======================================= ======= ====================================================
case                                    faults  reason
======================================= ======= ====================================================
``SCE`` stuck at 0, D from later cells  1,026   D depends on cells after the flop in its own chain,
of its chain                                    which carry the flop's unknown power-up value, so
                                                the loop stays unknown in three values
scan enable tree                        218     buffers of the ``scan_en`` tree stuck at 0, each
                                                dropping many flops into the case above
``SCE`` stuck at 1                      207     the flop takes its chain neighbour in capture, and
                                                no pattern found D and the neighbour apart
``SCE`` stuck at 0, D from a macro      186     the SRAM capture flops, whose D is unknown while
output                                          shifting
``SCE`` stuck at 0, other               89      D known in none of the cycles that the unload sees
``SCE`` stuck at 0, D from the other    79      the cross-clock rule above
clock
``SCE`` stuck at 0, D is the scan data  60      the flop's D and SCD are one net, so no pattern
net                                             can see the fault; the proof sees the pin itself
                                                and cannot call it redundant
======================================= ======= ====================================================

The other 125 aborted faults lie on the shift path, which the flush missed
and the capture simulation takes as intact (1,788 such faults are kept from
capture, most of them in the table above).

What was checked and what was not
---------------------------------

``make atpg-selftest`` runs the generator on two small netlists and
compares the class of every collapsed fault with answers derived by hand:
``tests/atpg/small.v`` (164 faults) and ``tests/atpg/readback.v`` (828
faults, one RM_IHPSG13_2P_512x32 wired as the project's wrapper). The
second has a data fault that one write and a read see, address faults that
need the alias write (R21), faults that stay blocked (R22), a same-edge
read, an unknown write enable and an unknown address answered as unknown
(R23), and a flop fed across clocks with its scan enable stuck at 0 (R24).
It passes in about two seconds and runs in CI. It was seen failing with
``u_unknown_enable/A sa1`` answered as ``readback``. Copies of the generator
with one rule removed at a time moved exactly the answers of that rule (no
same-edge rule: the three R23 faults; unknown enable or address taken as no
write: one fault each; no cross-clock rule: ``write1/SCE sa0`` became
``chain``).

The gate simulation keeps the kit's SRAM models (doc/integration.rst, Scan
checks). In the ``make signoff`` run above:

======================================== ====================== ======================
simulation                               ``pinega_hec``         ``pinega_hec_eco``
======================================== ====================== ======================
shifted: flush, read-back, other         1, 256, 64             1, 256, 64
read-back patterns shifted, by macro     18, 5, 18, 97, 21, 97  18, 5, 18, 98, 20, 97
bits compared, none differing            1,232,449              1,239,590
parallel load: patterns, all but flush   4,149                  4,137
bits compared, none differing            16,782,955             16,737,901
planted faults seen, read-back only      20 of 20, 8            20 of 20, 8
======================================== ====================== ======================

The read-back counts by macro are in the order packet buffer high and low,
lane 0 statistics and table, lane 1 statistics and table. The fixed set
holds one of the eight reset patterns. One planted read-back fault of each
design lies on a macro input pin (``u_lane1.u_stats.u_ram.u_macro/A_DIN[21]``
stuck at 1), and the kit's model showed it in ``stats_q[21]``.

The parallel simulation of the first complete pattern set found 8 bits in 2
read-back patterns where the generator predicted 1 and the kit's flop model
gave X. A clock gate's enable was unknown in the frame before the last
pulse, so its flops saw an unknown clock, and although D equalled Q at the
edge, the flop model turned Q unknown when D changed while that clock was
high. The read-back simulation now takes an uncertain pulse as unknown, as
the model does. No class changed, and every pattern then passed. The capture
simulation keeps the exact rule, and every capture pattern passed the same
check.

Not checked or not covered:

* The search keeps port A quiet on the read's edge, so no pattern rests on a
  collision, an unknown enable or an unknown address in the good machine.
  Only the faulty machine meets them, and the small netlist's R23 cases are
  built that way.
* The stored-word half of the unknown enable and address rules is not
  tested by the small netlist, since no word written on the read's edge is
  read again in a pattern.
* A flop that stops, or takes D during the flush, is tried with all such
  flops at 0 and all at 1, not with mixed starting values.
* The capture frame takes a clock used as data at its value with the
  clocks low, and the SAT model of a frame leaves out a clear that acts
  inside it. Each pattern counts only after fault simulation, which models
  the clear.
* The faulty copy of a read-back problem covers one frame, so a fault that
  also changes earlier frames is judged only by the fault simulation.
* The 383 unsatisfiable address problems are not proofs, and their faults
  stay in the macro class.

Tester pulse in the shifting bench
----------------------------------

In release 1.2 the shifting bench of ``make pattern-sim-NAME`` and
``make planted-NAME`` held each clock pulse for 0.05 ns. It now pulses the
clocks with the tester's timing, high for the first 20 ns of the 40 ns
period with the inputs changing at 10 ns, as the parallel-load bench and
the scan shift bench already did. The fixed set and the planted faults were
run again on the release 1.2 routed netlists and pattern files, four
processes at a time::

    PATTERNS PASS 321 of 4150 patterns of pinega_hec, 1232449 bits compared, 33.4 min on 4 processes
    PATTERNS PASS 321 of 4138 patterns of pinega_hec_eco, 1239590 bits compared, 40.7 min on 4 processes
    PLANTED PASS 20 faults, 8 of them detected by readback patterns only, 1 on a macro input pin
    PLANTED PASS 20 faults, 8 of them detected by readback patterns only, 1 on a macro input pin

============================================= ============= ============
shifting bench                                0.05 ns pulse 20 ns pulse
============================================= ============= ============
``pinega_hec`` patterns shifted               321           321
``pinega_hec`` bits compared, differing       1,232,449, 0  1,232,449, 0
``pinega_hec_eco`` patterns shifted           321           321
``pinega_hec_eco`` bits compared, differing   1,239,590, 0  1,239,590, 0
planted faults seen, both designs             20 of 20      20 of 20
first chunk of ``pinega_hec``, 13 patterns on 309 s         304 s
one process, side by side
============================================= ============= ============

The set of patterns was the same, and every planted fault gave the same
mismatches, bit for bit, at both pulses. Each pattern takes about 25 s of
one process, flush included, with the machine shared.

The short pulse had been chosen because the kit's flop model turns ``Q``
unknown when ``D`` changes while its clock is unknown. Every one of the 102
clock gates in both netlists takes its test enable from ``scan_en`` through
buffers only, so no gated clock is unknown while shifting. For capture, the
parallel-load bench was run over every pattern of both designs with a
monitor on the 102 gated clocks, once with the kit's flop primitive and once
with a copy that ignores ``D`` while its clock is unknown. Gated clocks were
unknown in 171 read-back patterns of ``pinega_hec`` and 174 of
``pinega_hec_eco``, and in no capture or reset pattern. The two primitives
differ in 8 bits of two read-back patterns of ``pinega_hec`` (2916 and 3112,
``stored_word`` bits of a packer segment), which the generator already
writes as unknown, and nowhere in ``pinega_hec_eco``. That diagnostic is not
kept in the repository.

Not checked: the runs used the release 1.2 build, not a ``make signoff``
from a clean checkout. The planted faults remain the 20 drawn with seed 1.

Release 1.4: the rebuilt netlists
---------------------------------

The core-reset mend rebuilt all three netlists, and the frozen design's
patterns now come from its closure ECO's netlist. ``make signoff`` on
commit 0c55f7e generated the three sets side by side at 5 threads each,
with seed 12345:

========================== ================ ================== ======================
class                      ``pinega_hec``   ``pinega_hec_eco`` ``pinega_hec_compact``
========================== ================ ================== ======================
faults, collapsed          148,418          148,418            147,588
chain (flush, pattern 0)   35,720           35,720             35,671
capture and reset patterns 97,590           97,590             96,880
read-back patterns         5,200            5,210              5,276
redundant                  1,156            1,156              1,138
tied                       4,870            4,870              4,870
test_mode                  32               32                 30
macro                      1,768            1,768              1,723
aborted                    2,082            2,072              2,000
fault coverage             93.32%           93.33%             93.39%
test coverage              97.30%           97.30%             97.37%
patterns                   4,151            4,176              4,252
read-back patterns         1,579            1,585              1,598
run time, 5 threads        1,049 s          1,043 s            1,053 s
========================== ================ ================== ======================

The collapsed list of the frozen design grew by 417 faults on the rebuilt
netlist. Of the aborted faults, 1,945, 1,935 and 1,863 are on scan enable,
1,107, 1,107 and 1,106 of them where D comes from later cells of the same
chain. The macro class holds 391 address
faults in the frozen design and the ECO and 383 in the derivative.
