Core reset: stale item lengths in the bit packer
================================================

A core reset that falls between two ``clk`` edges and is shorter than about
two and a half cycles could leave a cut image's codeword at the front of the
next image of one segment. Nothing in the interface bounds the low time of
``rst_n``, so every image after such a reset must still be the model's.

Finding
-------

``make core-reset`` runs ``tests/core_reset_tb.sv`` in Icarus on the RTL.
Both lanes code busy traffic (δ = 65535 in nine samples of ten, segments
alternating, now and then an image end) for 100 to 200 cycles, and ``rst_n``
then falls at one of 29 phases of the ``clk`` period (0.15 to 8.55 ns after
an edge) for one of 15 widths from 0.3 ns to 26.1 ns (three cycles), 450
resets in all, 30 of them on idle lanes. After each reset one image goes to
every segment, from six sets of 8 to 40 samples at PACKET_WORDS 32 and 4,
and every packet word is compared with the model's. On the RTL of commit
93b868f it failed::

    trial 2: phase 0.75 ns width 0.3 ns (0.03 cycles, 0 edges low), busy, set 2: segment 0 word 1 is fffe000088f51acf, model 000223d46b3dfdef; 4 of 4 segments differ
    trial 319: phase 0.15 ns width 20.4 ns (2.35 cycles, 2 edges low), busy, set 1: segment 1 word 0 is a520400000000000, model a530400000000000; 1 of 4 segments differ
    resets by clk edges seen low: 0: 90 of 94 failed, 1: 142 of 147, 2: 1 of 130, 3: 0 of 79
    CORE RESET FAIL 233 of 450 resets spoiled an image

The first word starts with ``fffe``, the 18 bits of a codeword R(65535, 14)
of the cut image, and the header of the second line gives a packet one word
longer than the model's. The bench passed with three-cycle resets alone
(30 resets) and with no traffic before the resets (450).

Cause
-----

``rst_n`` clears the kind registers of the walker (``s5_kind``,
``out_kind``) and the packer's words at once. The walker's stage registers
``s5``, ``s6`` and ``out_*`` and the code selector's head length have no
reset, and still carry the lengths of the cut image's last items for the
next two or three edges. The packer set ``p1_valid`` from the sum of those
lengths. At the first edge after the core reset released, it took a stale
item with ``out_kind`` at ``ITEM_NONE`` and merged its bits into the word of
``p1_segment``, which that segment's next image then continued. A reset seen
low at three edges shifts zero lengths through the stages before the packer
leaves reset.

Change
------

Commit a6512e0 sets ``p1_valid`` only for an item whose kind is not
``ITEM_NONE`` (or for the close item). Every other register without a reset
in the lanes, the assembler and the register core was read for the same
pattern, data taken as valid by its own value: each is qualified by a kind,
valid, count or state register that the core reset clears, so none changed.

The fault ``tests/faults/packer_valid_by_length.patch`` puts the old
condition back, and ``make core-reset`` must then fail (``CORE RESET
FAIL``). It is an entry of the frozen design's sign-off configuration.

Results on the RTL
------------------

::

    resets by clk edges seen low: 0: 0 of 94 failed, 1: 0 of 147, 2: 0 of 130, 3: 0 of 79
    CORE RESET PASS 450 resets, 29 phases, widths 0.3 to 26.1 ns, 116351 samples coded before them, every image as the model

Seven more widths (0.9, 2.4, 5.7, 12.9, 19.5, 22.2 and 24.3 ns, 30 resets
each) also passed. The latency, table reset and four-state checks passed,
and the function checks of the sign-off command gave the figures of the
released RTL: all twelve bench runs, 100% of lines and 99.2% of branches,
and 28 of 30 and 19 of 20 mutants caught, with the same three survivors.

On the routed netlist of the rebuilt frozen design (``9_final.v``), three
widths were run as probes, 30 resets each: 0.3, 8.4 and 20.4 ns. The first
probe at 8.4 ns failed one reset on the bench's own check that no port takes
a transfer while ``rst_n`` is low: ``rst_n`` fell 0.145 ns before an edge,
and the netlist's ``res0_ready``, ``res1_ready`` and ``pkt_valid`` fall two
flop delays (0.2 ns in the models) after it. The bench now leaves an edge
within 1 ns of the fall of ``rst_n`` unjudged, and all three widths passed,
on that netlist and on the netlist of the frozen design's closure ECO. The
full sweep was not run on a netlist, and no run holds ``pkt_ready`` low.

Layout
------

The three designs were rebuilt from commit a6512e0 by ``make signoff`` in a
clean checkout. Synthesis gave 28,484 cells against 28,369 before. The
frozen flow closed as before, with the global route again reading about
0.35 ns worse than the routed design:

================== ============ ============ ============ ============
stage              setup (ns)   hold (ns)    cells        time
================== ============ ============ ============ ============
placement          +0.193       -0.411       30,553       91 s
clock tree         +0.212       +0.050       \-           173 s
global route       -0.053       +0.051       \-           97 s
detailed route     +0.305       +0.047       32,561       539 s
================== ============ ============ ============ ============

Global routing had no overflow (Metal2 45%, Metal3 43%). The routed DEF is
a new file (SHA-256 bbdea4a0...), and a second clean build, made while the
machine carried twice its cores in load, gave the same file, as it did for
the derivative's routed DEF.

Sign-off of that layout failed ``electrical`` at one pin in all three modes
(and ``record``, against release 1.3's figures), and read the fast-corner
hold at +0.005 ns::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_lane0.u_stats.u_ram.u_macro/B_ADDR[3] 0.6011 ns (at most 0.5952)

The flow repairs on the extraction as it is, and sign-off scales it by 1.12
at the slow corner, so the frozen design now gets the closure ECO that the
derivative already had, on the installed kit (specification, Closure ECO).
Its first run added 17 buffers for slew and fanout and 4 hold buffers, and
sign-off then failed ``antenna`` on one net::

    fail nets: 1 nets break an antenna rule: net15073 on Metal2 at scan_in_2_buffer/A (ratio 382.98, at most 200.00)

One hold buffer had gone on the net of ``scan_in[2]`` and been legalized
next to the port, above the south macro row, while the port buffer stands
680 um inside the core. Three diode rounds did not mend the 400 um of Metal2
left on the port buffer's gate. The frozen design's closure therefore keeps
input port nets out of hold repair, which then placed three hold buffers
behind the port buffers, and no antenna violation was left.

================== ================= ================= =================
design             flow, routed      closure           sign-off, func
================== ================= ================= =================
``pinega_hec``     +0.305 / +0.047   +0.198 / +0.050   +0.255 / +0.045
``pinega_hec_eco`` \-                \-                +0.136 / +0.044
compact            +0.348 / +0.051   +0.217 / +0.050   +0.155 / +0.050
================== ================= ================= =================

Setup at the slow corner and hold, the worse of the slow and fast corners,
in ns. The closure ECO of the derivative added 10 buffers for slew and one
hold buffer, on 22 rerouted nets, and the frozen design's 17 and three on
40. The kit update's ECO is described in the kit update run record.
