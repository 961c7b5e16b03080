Stuck-at patterns
=================

``make atpg`` runs the project's pattern generator and fault simulator
(``atpg/``, C++ with CaDiCaL from python-sat for the deterministic part) on
the routed netlist of each design, with the cell functions read from the
design's kit Liberty at run time and the chain order from the chain
description. The frozen design was run on ``build/flow/9_final.v`` and the
ECO on ``build/eco/4_final.v``, 4 threads and seed 12345 each. ``make
signoff`` on a clean checkout of commit a339c6d repeated both runs with the
same fault lists. Both runs fail their target of 95% test coverage::

    class chain 35602 24.06%
    class capture 97187 65.67%
    class macro 6797 4.59%
    class aborted 2312 1.56%
    test coverage 93.58% (132789 of 141898)
    ATPG FAIL pinega_hec test coverage 93.58% against at least 95.00%

Results
-------

Every figure is counted on the collapsed fault list. Fault coverage is the
detected share of all collapsed faults. Test coverage leaves out the faults
proven untestable (redundant, tied and test_mode), and counts the macro and
aborted classes against the design.

================================ ================ ================
figure                           ``pinega_hec``   ``pinega_hec_eco``
================================ ================ ================
faults, uncollapsed              220,944          220,964
faults, collapsed                148,001          148,001
left out: fill cells (DEF)       83,718           83,061
left out: tap and decap (DEF)    0                0
left out: tie cells (faults)     1,066 (2,132)    1,066 (2,132)
left out: antenna diodes         51 (102)         58 (116)
left out: macro insides          6 macros         6 macros
chain (flush, pattern 0)         35,602           35,602
capture and reset patterns       97,187           97,187
redundant                        1,201            1,201
tied                             4,870            4,870
test_mode                        32               32
macro                            6,797            6,797
aborted                          2,312            2,312
fault coverage                   89.72%           89.72%
test coverage                    93.58%           93.58%
patterns                         2,574            2,559
run time, 4 threads              203 s            186 s
================================ ================ ================

The ECO changes drive strengths and adds buffers and diodes, so its
collapsed list and its classes come out the same. Two runs of both designs
wrote the same ``faults.txt`` and ``patterns.txt`` byte for byte.

Largest undetected classes
--------------------------

The macro class (6,797) holds the SRAM pins themselves and the address,
data, mask and enable logic whose only load is an SRAM input, plus the
read-data pins that feed the capture registers. Since every SRAM output
reads as unknown, none of them can be seen. Patterns that write a word in
one capture and read it back and capture it in later pulses would reach
most of this class. They need a behavioural model of both SRAM types in the
generator and the same model in the gate-level pattern simulation, and a
sequential search over three pulses. A test-mode bypass around each macro
would do the same in one frame, but it is an RTL change.

The aborted class (2,312) is almost entirely scan-enable faults: 1,757 SCE
pins stuck at 0, 254 at 1, and 299 buffer inputs of the ``scan_en`` tree
stuck at 0. A flop whose scan enable drops takes its D input while
shifting, and D there comes from an SRAM output or from flops that start
unknown and feed back through the chain, so the unload stays unknown. The
flush is simulated with unknown data shifted in during the unload, which
adds to this. The first flop of each chain with SCE stuck at 1 takes
``scan_in``, which the protocol leaves free in capture. Tying ``scan_in``
to 0 in capture in the protocol would settle those few.

How the figures moved
---------------------

The first complete run on the frozen netlist gave 93.27%. Four changes
followed. A fault off the shift path is now settled on the capture frame
with every flop free, macro outputs free and macro inputs seen, instead of
over any frame at any flop pin. A flop whose scan enable a fault can reach
now starts at 0 in one flush run and at 1 in another, as a stopped flop
already did. A shift-path fault that the flush missed is kept from capture
unless its site holds the stuck value while shifting. ``scan_in`` became
unknown in capture, as the protocol leaves it, and the flush values became
0110 repeated, so that a chain of two cells holds both values. The
aborted class shrank by 436 and the chain class grew by 403, 30 more faults
were proven redundant and 18 more blocked by ``test_mode``, and the capture
and macro classes lost 7 and 8.

============================== ================ ================
frozen netlist                 first run        recorded run
============================== ================ ================
chain                          35,199           35,602
capture                        97,194           97,187
redundant                      1,171            1,201
test_mode                      14               32
macro                          6,805            6,797
aborted                        2,748            2,312
test coverage                  93.27%           93.58%
run time, 4 threads            197 s            203 s
============================== ================ ================

The first flush simulation evaluated the whole shift-path logic and every
flop in each of the 1,194 shift cycles, 64 faults at a time. On the
global-route netlist of the same build it took 420 s at 4 threads for
43,603 candidate faults. It now stores the good machine's values of every
net for each cycle once and evaluates only where a group of faults differs
from them, with the faults of a group taken near each other on one chain.
The same flush then took 64 s before the runs with constant starts, and
the whole flush takes 124 to 138 s on the routed netlists.

What was checked and what was not
---------------------------------

``make atpg-selftest`` runs the generator on ``tests/atpg/small.v`` (14
cells of the kit, two chains, a clock gate, a reset mux, a tie cell, a
redundant fault, a fault blocked by ``test_mode`` and an SRAM) and compares
the class of each of its 164 collapsed faults with the answers derived by
hand in ``tests/atpg/answers.txt``. It passes in about one second. It was
seen failing with one answer changed (``u_or/A sa1`` written as capture),
with a cell unknown to the Liberty, and with two cells of a chain swapped in
the description, which the good machine's flush rejects. The frozen
design's description with one inversion flag flipped was rejected the same
way.

Not checked or not covered:

* The patterns were not simulated at gate level by this run. That
  simulation is a separate check.
* A flop that stops, or takes D during the flush, is tried with all such
  flops at 0 and all at 1, not with mixed starting values.
* The capture frame takes a clock used as data at its value with the
  clocks low, and the SAT model of the capture frame leaves out a clear
  that acts inside the frame. Each SAT pattern counts only after fault
  simulation, which models the clear.
* A shift-path fault that the flush missed is kept from capture unless its
  site holds the stuck value all through shifting (2,062 faults), since the
  capture simulation takes the load and unload as intact.
* The proof of an SCE pin fault sees the pin itself, so a fault that no
  pattern can see there (D equal to SCD) stays aborted, not redundant.
