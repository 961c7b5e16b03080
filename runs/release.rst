Release 1.0: sign-off of both designs and the hand-off views
============================================================

The release rests on three kinds of runs: a ``make signoff`` from a clean
checkout, which builds the frozen design, the kit copy and the ECO and signs
off both; a ``signoff run ... --release`` of each configuration; and the
checks of the hand-off views of both designs.

Confirming run
--------------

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
------------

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
--------------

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
