Pinega-HEC specification
========================

Pinega-HEC is the hybrid entropy coder of CCSDS 123.0-B-2 (Low-Complexity
Lossless and Near-Lossless Multispectral and Hyperspectral Image Compression,
section 5.4.3.3) for a satellite hyperspectral compressor. It sits behind the
predictor, takes mapped quantizer indices and sends packets of coded data to
the mass-memory controller. The block is built in IHP SG13G2 at 115 MHz and
hardened as one flat level, ``pinega_hec``.

The swath is split into four column segments, and each segment is coded as
an independent image in band-interleaved-by-pixel (BIP) order. Two lanes are
built. Lane ``l`` codes segments ``2l`` and ``2l+1`` and takes one sample per
cycle when its input alternates between them. Ports and registers are listed
in the Interface page.

Data flow
---------

Each lane has an input stage and four units:

* the statistics unit updates the band's accumulator and the segment's
  counter, held in a two-port 512 x 32 SRAM addressed by {segment, band};
* the code selector compares the statistics with the sixteen thresholds of
  the standard and chooses a reversed Golomb power-of-two (GPO2) code or one
  of the sixteen low-entropy codes;
* the table walker extends the chosen low-entropy code's active prefix
  through a code table in a single-port 512 x 32 SRAM;
* the packer appends the bits of each sample to the segment's 64-bit word.

Completed words go to the packet assembler, which keeps them in a shared
buffer (two two-port 512 x 32 SRAMs side by side, 64 bits wide) and sends
whole packets on a 64-bit valid/ready stream. The register port loads the
configuration and the code tables.

Coding
------

The arithmetic follows CCSDS 123.0-B-2, section 5.4.3.3. Symbols: ``D`` is the
dynamic range, ``Nz`` the number of bands, ``γ0`` the initial count exponent,
``γ*`` the rescaling counter size, ``Umax`` the unary length limit, ``δ`` the
mapped quantizer index, ``Σ`` the high-resolution accumulator of a band and
``Γ`` the counter of a segment. Samples of a segment are numbered by pixel
``t`` (0 for the first pixel) and band ``z``.

Statistics
^^^^^^^^^^

At ``t = 0`` each band's accumulator is set to the value of ``ACC_INIT`` and
the counter to ``2^γ0``. The standard lets the initial accumulator be chosen
for each band. This block takes one value for all bands, which must be below
``2^(D + γ0 + 2)`` so that every later accumulator fits its ``2 + D + γ*``
bits at the segment end.

At band 0 of every pixel ``t > 0`` the counter is updated once for the whole
pixel. If ``Γ(t-1) = 2^γ* - 1`` the pixel is a rescaling pixel and
``Γ(t) = (Γ(t-1) + 1) / 2``, else ``Γ(t) = Γ(t-1) + 1``. For each band of the
pixel::

    rescaling pixel:  Σ(t) = floor((Σ(t-1) + 4δ + 1) / 2), after emitting bit 0 of Σ(t-1)
    otherwise:        Σ(t) = Σ(t-1) + 4δ

The code choice below uses the updated ``Σ(t)`` and ``Γ(t)``. With ``D`` up to
16 and ``γ*`` up to 11, ``Σ`` stays below ``2^29`` and fits the 32-bit word of
the statistics SRAM.

Code choice
^^^^^^^^^^^

A sample at ``t > 0`` is high-entropy when ``Σ · 2^14 >= T0 · Γ``. Its code
parameter ``k`` is the largest ``j`` in ``0 .. D-2`` with
``Γ · 2^(j+2) <= Σ + floor(49 Γ / 2^5)``, or 0 if there is none.

Otherwise the sample is low-entropy and uses code ``i``, the largest index with
``Σ · 2^14 < Γ · Ti``. The thresholds ``Ti`` and input symbol limits ``Li`` are
those of the standard:

== ====== == == ====== ==
i  Ti     Li i  Ti     Li
== ====== == == ====== ==
0  303336 12 8  23331  2
1  225404 10 9  14935  2
2  166979 8  10 9282   2
3  128672 6  11 5510   2
4  95597  6  12 3195   2
5  69670  4  13 1928   2
6  50678  4  14 1112   2
7  34898  4  15 408    0
== ====== == == ====== ==

Codewords
^^^^^^^^^

Bits are listed in the order in which they enter the stream.

* ``t = 0``: ``δ`` in ``D`` bits, most significant first.
* Reversed GPO2 codeword ``R(j, k)``: with ``u = floor(j / 2^k)``, if
  ``u < Umax`` the ``k`` low bits of ``j`` (most significant first), a 1 and
  ``u`` zeros; otherwise ``j`` in ``D`` bits and ``Umax`` zeros.
* High-entropy sample: ``R(δ, k)``.
* Low-entropy sample with code ``i``: the input symbol is ``δ`` if
  ``δ <= Li``, else the escape symbol ``X``, which first emits
  ``R(δ - Li - 1, 0)``. The symbol then extends the active prefix of code
  ``i``. When the extended prefix is a complete input codeword, its output
  codeword is emitted and the prefix becomes empty.
* On a rescaling pixel, bit 0 of the old accumulator comes before the
  sample's other bits.

Segment end
^^^^^^^^^^^

After the sample with the end flag, the segment's stream closes with the
flush word of the active prefix of each code ``i = 0 .. 15``, then each band's
final accumulator ``Σz`` for ``z = 0 .. Nz-1`` in ``2 + D + γ*`` bits (most
significant first), then a single 1. The last word is padded with zeros. The
standard's image header is not produced here; the mass-memory controller
adds it.

Low-entropy code tables
-----------------------

The code set is loaded into each lane's table SRAM over the register port.
The walker follows whatever set is loaded. Each prefix of code ``i`` is a
node of ``Li + 3`` consecutive words at its base address ``b``:

=================== ==========================================
address             content
=================== ==========================================
``b + s``           entry for input symbol ``s = 0 .. Li``
``b + Li + 1``      entry for the escape symbol ``X``
``b + Li + 2``      flush word of this prefix
=================== ==========================================

The empty prefix (root) of code ``i`` is at the fixed base
``Ri = sum of (Lj + 3) for j < i``, so the sixteen roots take words 0 to 115.
Child nodes may lie anywhere from word 116 to 511.

======= ============================================================
bits    entry word
======= ============================================================
31      1: complete input codeword, 0: the prefix continues
30:26   complete: codeword length ``n`` (0 to 26)
25:0    complete: codeword in bits ``n-1 .. 0``, bit ``n-1`` first
8:0     continue: base address of the child node
======= ============================================================

A flush word has the complete format (bit 31 is not read). Bits above
``n-1`` of a complete entry or a flush word, and bits 30:9 of a continue
entry, are ignored. The codewords are stored in the order in which they
leave the block, already reversed, so that the ground decoder, which reads a
segment from its end, sees a prefix-free code.

Capacity against the standard's code set
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The standard's sixteen codes have 2,068 complete input codewords, 688
incomplete prefixes with their flush words and 20,614 bits of output
codewords. Walked one entry per edge they need 3,428 words, and their output
codewords alone exceed the 16,384 bits of a 512 x 32 SRAM. The requirements
fix that SRAM, so the standard's own code set cannot be loaded, and the block
does not produce a standard low-entropy bitstream with it. The walk does not
depend on the table size. A derivative with 4,096 words a lane (two
RM_IHPSG13_1P_1024x64, 7.35 ns read at the slow corner) needs only the memory
and a wider address.

The tests use the project's own code set, written by ``model/code_set.py``.
It keeps the standard's ``Li`` and ``Ti``, has a zero-run code (code 15) with a
chain of 32 prefixes, stores reversed output codewords and has a flush word
for every incomplete prefix. A second set from the same script, used by one
case, keeps the layout but gives escape codewords of up to 26 bits, so that a
single sample can complete two words.

Lane pipeline
-------------

======= ================================================================ =====================
stage   work                                                             register at the end
======= ================================================================ =====================
I       skid buffer of two entries, so that ready comes from a flop;     input register
        same-segment spacing rule
S1      statistics read address {segment, band}; counter update          RAM address, counter
S2      statistics read data captured at the macro; forwarding select;   ``stats_q``, counter,
        ``3 Γ``                                                          select, ``3 Γ``
S3      forwarding mux, accumulator update or rescale, write-back;       accumulator, products
        ``Ti · Γ`` for the sixteen thresholds from the counter alone
S4      sixteen threshold compares, ``k`` compares                       code choice
S5      input symbol, prefix-state select, table address                 table address
S6      table read data captured at the macro                            ``table_q``
S7      prefix update; codeword or continue                              codeword
P1, P2  packer merge and word emit                                       packer word
======= ================================================================ =====================

A sample's Golomb codeword reaches the packer's input register 7 cycles after
the sample is accepted, or 8 when the spacing rule holds it at the input,
within the 12 cycles that the requirements allow.

Same-segment spacing
^^^^^^^^^^^^^^^^^^^^

A segment's next table address depends on the table word that its previous
low-entropy sample read two stages earlier (S7 feeds S5). With alternating
input the loop closes in one cycle: the word captured in S6 is decoded in S7,
and the new state goes straight into the address of the same segment's next
sample, which is then in S5. The code is known only in S4, so the input stage
does not issue a sample in the cycle right after a sample of the same
segment. Input that alternates between the lane's two segments runs at one
sample per cycle (115 Msamples/s) while the other lane is idle. With both
lanes busy and ``pkt_ready`` high, a lane loses up to about 80 cycles in
20,000, because the assembler takes one word a cycle and a packer stalls
with two of its three queue entries full. Input of one segment alone runs at
half rate (57.5 Msamples/s), whatever the codes. The skid buffer makes up no
lost cycle.

Statistics forwarding window
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Port B reads the accumulator at the edge that ends S1. Port A writes the
updated accumulator at the edge that ends S3, straight from the S3 logic. A
later sample of the same segment and band whose read is latched ``d`` edges
after the earlier one's read sees:

* ``d = 1``: the old word. This cannot occur, by the spacing rule.
* ``d = 2``: a read and a write on one address at the same edge. The macro
  gives no defined read data, so S3 takes the earlier sample's result from
  the register that holds it one stage ahead (the code selector's input).
  The select is compared in S2 and registered, so only a 2:1 mux stands
  ahead of the S3 adder.
* ``d >= 3``: the written word, since the write completes within the cycle
  (write cycle time of the macro below the 8.695 ns period).

With alternation, ``Nz = 1`` gives ``d = 2`` on every sample. The bench runs
``Nz`` of 1, 2 and 3 with random idle cycles.

Backpressure
^^^^^^^^^^^^

When the assembler does not take the packer's words (a full buffer region),
the packer's small output queue fills, and a registered stall freezes the
whole lane pipeline, SRAM read and write enables included. The SRAMs' read
outputs hold while no read is issued, so a frozen stage keeps its data.

Segment start and end
---------------------

A segment opens with its first sample after reset or after its previous
image ended. At that moment it copies the configuration registers, resets
its counter, clears its sixteen prefixes to their roots and sets its packet
sequence number to 0.

At the sample with the end flag the lane's ready falls. Right behind the end
sample, the lane emits the flush word of each of the sixteen prefixes (read
from the table), each band's accumulator (read from the statistics SRAM) and
the closing bit, and pads the last word, which ends the segment's last
packet. Counting the ``clk`` edge that transfers the end sample as edge 0,
and with ``pkt_ready`` high, ready is first high again at edge ``Nz + 28``
when the end sample enters the pipeline at once, and one or two edges later
when it waits behind a sample of its own segment. Backpressure lengthens the
flush. The other segment of the lane waits during the flush, so a lane never
has two flushes pending.

Packets
-------

The assembler takes at most one word per cycle, round-robin between the
lanes, and writes it into the segment's 128-word region of the shared buffer.
A packet holds ``PACKET_WORDS`` payload words (1 to 128), or fewer when the
segment ends. It is sent only when all its words are in the buffer, so
``pkt_valid`` stays high from the header word to ``pkt_last``. The first bit of
a segment's stream is bit 63 of its first payload word. Packets of one
segment leave in order. The order between segments is free. When a region is
full, the assembler stops accepting that segment's words, and that lane
stalls. The words of a segment's next image also wait until the last packet
of its previous image has left, so that a region never holds two image ends.

With ``PACKET_WORDS`` 128 a region holds a single packet, so a lane also
stalls while that packet waits for the port. With full-scale 16-bit noise,
both lanes together take 196.6 Msamples/s in RTL simulation on images of
6,000 samples, and about 202 to 204 Msamples/s on images of 30,000.

================ =============================================================
header bits      field
================ =============================================================
63:56            8'hA5
55:53            segment number
52               1 when this packet ends the segment's image
51:44            payload words, 1 to 128
43:28            sequence number within the image, from 0, modulo 2^16
27:0             zero
================ =============================================================

Configuration
-------------

Configuration registers live in the core clock domain. A write takes effect
for a segment when that segment next opens, so a segment in progress is never
changed. Code tables can be read at any time. A table write is refused while
a segment of that lane is open.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
through a two-flop synchronizer. What each reset alone does is given in
the Interface page, with the outcome at each phase of a register access.

Two groups of flops do not follow that rule, because an asynchronous change
would reach a memory or a handshake between clock edges:

* The flops whose outputs reach the code-table memories' inputs through
  logic alone (in each lane the stall, the kind of the item entering S5 and
  the kind of the item in S6) take a synchronous reset. It is the core
  reset taken through two more flops, so it asserts two or three core cycles
  after ``rst_n`` falls and releases two cycles after the core reset. The
  prefix states, ``table_q`` and the access fields have no reset. A macro
  whose address or enable changes inside its hold window after a clock edge
  can open two word lines and damage stored words, and the tables are loaded
  only at boot, so they must never see such a change. Between ``rst_n``
  falling and the synchronous reset, the lanes run on for those cycles from
  flops that change only at clock edges.
* The register port sees the core reset through a reset synchronizer of its
  own on ``reg_clk``. Its output clears the request flop, ``reg_ack`` and
  ``reg_error`` at once and holds them until two ``reg_clk`` edges after
  the core reset releases, so the core, which comes out of reset first,
  always sees the request low before it can serve another one. A flag that
  only ``reg_rst_n`` clears records that the host still waits on an access.
  Once a two-flop copy of the synchronizer's output shows the core out of
  reset, such an access is ended with ``reg_error``, and a new request is
  started only while that copy is high. The acknowledge synchronizer is not
  cleared by the core reset, so every decision of the port rests on
  synchronized signals, and the asynchronous clear acts only on single flops
  whose cleared state is safe.

Lane count
----------

Two lanes are built, ``u_lane0`` behind ``res0_*`` and ``u_lane1`` behind
``res1_*``, and each alternates between two segments of its own. The
requirements allow three. Three lanes and the shared logic come near 32,000
placed cells only with lanes under about 9,700 cells, and a lane synthesizes
to about 13,150 cells (First placement of the full RTL run record). A third
lane would also bring res2_* ports, eight SRAMs (the buffer becomes two
RM_IHPSG13_2P_1024x32) and a new floorplan.

RTL freeze
----------

The RTL is frozen at commit 4356ff9, after the first pass through clock tree,
routing and a whole sign-off run, whose failures lie in the layout and not in
the RTL. A later change of the RTL needs a reason from a timing or sign-off
report, a review finding or a failing test, and is recorded with it.

Review findings R13 and R15 changed the RTL after the freeze, at commit
66049c0: the synchronous reset of the table drivers and the register port's
own view of the core reset, with the output ``reg_error``. A core reset
shorter than about two and a half ``clk`` cycles changed the bit packer at
commit a6512e0, which takes a P1 item as valid only by its kind (Core reset
run record). All three designs were rebuilt from that commit.

Closure ECO
-----------

The flow's repairs time two corners on the extraction as it is, while
sign-off scales the capacitance by 1.12 at the slow corner and times three
corners in three modes. A closure ECO (``eco/closure.mk``) therefore follows
the flow on the routed database of the frozen design and of the derivative.
It runs the kit update's repair, route and finishing scripts, timed as
sign-off times it, with electrical repair aimed 30% below each slew limit,
because a net that the repair splits is only estimated until it is routed.
The frozen design is closed on the installed kit into
``build/flow/closure``, and its flow's routed DEF stays the file that ``make
frozen-def`` holds. The kit update's ECO starts from that routed database,
as the flow left it.

Antenna diodes at the macros
----------------------------

Sign-off's antenna check and the router's see neither the metal nor the
gates inside the SRAM macros, and an SRAM's own wire takes up to 41% of the
technology LEF's cumulative ratio of 200. The repair stage of every ECO on
a routed database (the closure ECOs and the kit update's ECO) therefore adds
an ``sg13g2_antennanp`` diode beside each SRAM input pin and beside each
standard cell gate that an SRAM output drives, in each of its repair
sessions, so that a hold buffer that splits such a net leaves no pin
without one. ``make antenna-checks`` runs the kit's antenna deck for
KLayout on each finished GDS, made stricter at build time so that a driver
or a diode protects a gate only on the layers from which the metal joins
it. A gate above 220 on that deck fails the check; a gate that only the
cumulative metal rules flag at 220 or less is listed as standing, since the
deck counts all of an SRAM's own wire on a layer below the one from which a
diode joins it.

Kit update
----------

A late release of the kit withdraws the delay cells (``sg13g2_dlygate4sd1_1``,
``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``) and the drive-1 buffer and
inverter (``sg13g2_buf_1``, ``sg13g2_inv_1``), and raises the wire
capacitance of Metal1 to Metal5 by 10%. The design is not rebuilt for it.
The frozen design's RTL and flow stay as they are, so that ``make`` still
rebuilds its routed database, and the release is carried through as an ECO
on that database, named ``pinega_hec_eco``.

``eco/kit_update.py`` applies the release at build time to a copy of the
installed kit under ``build/kit_update``. The copy holds the three corners'
Liberty, the cell LEF, GDS, CDL and SPICE netlists without the withdrawn
cells, the extraction rules with the coupling and fringe capacitance of every
Metal1 to Metal5 table raised by 10%, and the per-layer RC of the estimates
raised the same way. A capacitance is charged to the layer whose table holds
it, so Metal5 under TopMetal1 is raised and TopMetal1 over Metal5 is not.
The script stops when a withdrawn cell is missing from a file that it edits
or a layer is left unscaled.

The ECO is a sequence of scripts in ``eco/``, each saving a database under
``build/eco``:

=========  ==================================================================
stage      work
=========  ==================================================================
measure    the frozen design on the installed and on the updated extraction
           rules, before any change
swap       every withdrawn cell becomes the kept cell of the same function
           and the next drive (``sg13g2_buf_2``, ``sg13g2_inv_2``; a delay
           cell becomes ``sg13g2_buf_2``, and hold repair rebuilds its delay
           from kept buffers)
repair     slew, capacitance, setup and hold at the three corners on the
           updated Liberty and extraction, with the withdrawn cells set
           dont_use; every unchanged cell is locked while new and resized
           cells are legalized; nets whose pins changed or moved lose their
           wires and are routed globally again; a diode beside each SRAM
           input and each gate on an SRAM output (Antenna diodes at the
           macros)
route      detailed routing of those nets, antenna repair
final      fill, and the finished layout read into a database built from the
           updated kit's views alone; GDS from the updated cell GDS
=========  ==================================================================

The ECO's measured results, besides the sign-off command's own checks on the
updated kit, are these, checked by ``make eco-check``:

* No withdrawn cell remains in the ECO's database or netlist.
* Macros (name, place, orientation), pins and the outline are unchanged.
* At most 5% of the cells that the release keeps move from their frozen
  places. Filler cells are not counted, since fill is removed for the repair
  and placed again after routing. A kept cell that the ECO removes counts as
  moved.

Compact derivative
------------------

A second chip takes the coder in a slot of 1,980 x 990 um and is built after
the late kit release. ``pinega_hec_compact`` is that derivative. Its RTL,
constraints and test protocol are the released ones, and the frozen design
and its ECO stay as they are. It is not an ECO but a whole flow, from
synthesis to GDS, on the updated kit copy under ``build/kit_update``. Its
limits are the released design's clocks, modes, port budgets, layers, IR
drop and throughput, with a die of at most 1,980 um wide, 990 um high and
1,960,200 um2.

The derivative is a configuration of the released scripts.
``flow/pinega_hec_compact.tcl`` sets each figure that it changes (the kit,
the die, the utilization that the floorplan check holds, the band-side halo,
the south row's gap and the placement density), and ``make compact-STAGE``
runs the flow into ``build/compact``. Its outline, macros and pins are given
in the Floorplan page, section The compact derivative. The withdrawn cells
are never used, and every layer RC and extraction is the updated kit's.
``scripts/check_kit.py`` holds the log of each stage to that, by the kit
files that each stage names, and the netlists and databases to the withdrawn
cells.

The derivative's closure ECO (Closure ECO, above) runs on the updated kit
copy. Its finished layout under ``build/compact/eco`` is the derivative's
sign-off layout and the source of its views.
