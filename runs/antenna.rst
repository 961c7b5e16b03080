Antennas at the SRAM macros
===========================

Sign-off's antenna check and OpenROAD's ``check_antennas`` see neither the
metal nor the gates inside the six SRAM macros. The kit's antenna deck for
KLayout counts them, but takes a driver's or a diode's diffusion as
protecting a gate on every layer once any metal joins it. ``make
antenna-checks`` writes a stricter copy of that deck from the installed kit
into ``build/antenna``: a diffusion protects a gate only on the layers from
which the metal joins it, and the cumulative metal ratio (rule Ant.b) is
held to the technology LEF's 200. ``scripts/check_antenna.py`` reads the
report. A gate that only the cumulative metal rules flag, at 220 or less,
is listed as standing, since this deck counts all of an SRAM's own wire on a
layer below the one from which a diode joins it; any other flagged gate
fails the check. The check also fails when the deck does not reach its last
rule or its report lacks any of the deck's 31 rules.

The run takes about six minutes a layout at four threads on this machine.

Before the diodes
-----------------

The release 1.4 layouts, rebuilt on commit 8dd73e7 (the flow's routed DEF
equal to release 1.4's), were read once with the stricter deck, the frozen
design's closure layout only:

========================================  =====================================
gate (place of its two shapes, um)        largest cumulative metal ratio
========================================  =====================================
(1573.340, 188.795) and (1573.340, 190.820)  236.2, from Metal2 up: fails
six more SRAM gates                        206.0 to 217.3: standing
========================================  =====================================

The failing gate is the ``B_ADDR[6]`` input of ``u_buffer.u_ram_low.u_macro``,
at 236.2.
``make antenna-check`` on that layout says ``ANTENNA FAIL``.

The fault entry ``antenna_no_diodes`` of the frozen design's sign-off
configuration takes every ``sg13g2_antennanp`` out of the top cell of a copy
of the frozen layout (``tests/faults/antenna_no_diodes.py``). Run by hand on
the release 1.4 layout, it took out 76 diodes, and the check said::

    ANTENNA FAIL fault_no_diodes: 46 gate shapes flagged, and 14 standing at 220 or less

with a largest ratio of 585.7.

The diodes
----------

The repair stage of every ECO on a routed database (the frozen design's and
the derivative's closure ECOs, and the kit update's ECO) now adds an
``sg13g2_antennanp`` beside each SRAM input pin and beside each standard
cell gate that an SRAM output drives (``macro_diodes`` in
``eco/common.tcl``). A macro pin's diode is put at the pin, just outside the
macro, and placement takes the nearest free site beyond the halo; a gate's
diode goes to its cell. A diode already on the net within 60 um of a macro
pin's place, or 15 um of a gate's cell, counts, and each serves one pin. The
procedure runs in each of the three repair sessions, so that a hold buffer
that splits such a net leaves no pin without its diode. Every net that gains
a diode loses its wires and is routed again.

The designs have 1,560 connected SRAM inputs (1,252 of them tied) and 186
gates on SRAM outputs. In the first build on commit ccc54b1's scripts
(``build`` of the working copy, the flows as built on 8dd73e7):

=================  ==============================  ============  ===========
design             diodes added: func, shift,      nets routed   stricter
                   capture                         again, func   antenna check
=================  ==============================  ============  ===========
pinega_hec         1,741, 63, 8                    760           pass, none standing
pinega_hec_eco     1,741, 65, 0                    10,359        pass, one gate standing at 217.2
pinega_hec_compact 1,731, 5, 7                     759           pass, none standing
=================  ==============================  ============  ===========

The kit update's ECO also reroutes every net of a swapped cell, hence its
count. After detailed routing the router's own antenna check found no
violation in the frozen design's closure, and three nets in each of the
other two, which one diode round mended (4 and 3 diodes).

The standing gate of the ECO, at (384.410, 1117.485) um, is the
``A_ADDR[3]`` input of ``u_lane0.u_stats.u_ram.u_macro``, 51.5 um inside the
macro. Its diode, ``macro_diode_982``, stands 49 um below the pin, and the
router joins it to the pin through Metal3: the pins of that edge are 0.51 um
apart and a diode is 1.44 um wide, so not every diode can stand in line with
its pin on Metal2. The deck then counts the macro's own Metal2 at that gate,
217.2; the release 1.4 layout showed an SRAM gate at the same place in
another macro at 217.3. The frozen design and the derivative show none.

Timing of those layouts, from each ECO's own report (three corners, its
closure's extraction scaled as sign-off scales it):

=================  ===========================  ==========================
design             setup, core_clk, slow (ns)   hold, core_clk, fast (ns)
=================  ===========================  ==========================
pinega_hec         +0.198                       +0.050
pinega_hec_eco     +0.141                       +0.043
pinega_hec_compact +0.217                       +0.051
=================  ===========================  ==========================

Sign-off
--------

``make signoff`` on a clean checkout of commit ccc54b1 (build under
``/var/cache``, 15 cores) ended with status 2:

* ``pinega_hec_eco`` and ``pinega_hec_compact``: SIGNOFF PASS, 32 and 31
  checks, record 19 of 19.
* ``pinega_hec``: SIGNOFF FAIL, 30 checks passed and one failed, ``faults``.
  Sign-off runs a fault's command once without the fault, and the first
  entry checked a GDS that only the fault's build step wrote, so that run
  failed. Commit fee150b strips the diodes from the frozen layout in place
  instead. ``signoff run`` on fee150b and the same build then failed the
  same item in another way: the clean run printed ``ANTENNA FAIL
  pinega_hec``, since make echoed the recipe line that holds those words.
  Commit 5452988 stops the echo.
* The stricter antenna check passed on the three layouts, with the ECO's
  one gate standing at 217.2 as in the first build. The layouts are the
  same as the first build's: the same diodes, and the same standing gate.
* Every other own check passed (frozen DEF equal to release 1.4's, floorplan,
  latency, table reset, core reset, four-state runs, table drivers, scan
  shift, the ECO's measured results), and so did the views and their 69
  checks' lines.
* The stuck-at pattern generation failed on all three at once: the machine
  had lost the Python package ``python-sat`` (``.ci/run`` installs it, and
  ``make signoff`` had run without it), so every pattern simulation after it
  had no patterns to read.

With the package installed again, ``make test-patterns`` and ``signoff
run`` for ``pinega_hec`` on commit 5452988 were run on the same build:

* ``signoff run signoff/pinega_hec.toml``: SIGNOFF PASS, 31 checks, faults
  8 of 8 (the diode fault among them), record 19 of 19, figures equal to the
  first run's.
* Stuck-at patterns: ATPG PASS on all three, test coverage 97.27%, 97.32%
  and 97.36% (fault coverage 93.30%, 93.35%, 93.38%). The generator leaves
  out 1,888, 1,893 and 1,794 antenna diodes, as it leaves out
  every diode.
* Shifted pattern simulation: PATTERNS PASS on all three, 321 patterns each,
  1,222,636, 1,223,184 and 1,228,356 bits compared.
* Parallel pattern simulation: PARALLEL PASS on all three, every pattern
  but the flush, 16,978,057, 16,946,861 and 17,135,152 bits compared.
* Planted faults: PLANTED PASS on all three, 20 faults, 8 of them detected
  by read-back patterns only, 1 on a macro input pin.

``signoff run --release`` was not run for these layouts.
