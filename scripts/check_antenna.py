"""Reads the stricter antenna deck's report of one GDS and fails on any gate
that it flags, and on a report or a log that is missing, incomplete or not
understood.

usage: check_antenna.py NAME REPORT.lyrdb DECK.log

The deck flags a gate when a ratio reaches the kit's limit for its rule; the
cumulative metal rules (Ant.b) take the technology LEF's 200. A gate is
listed once, with its rules, its place and its largest cumulative metal
ratio. The deck counts all of an SRAM's own wire on a layer below the one
from which a diode joins it, so that a protected SRAM input can read up to
220 (specification, section "Antenna diodes at the macros"). So a gate
flagged only by the cumulative metal rules at 220 or less is listed as
standing, and any other flagged gate fails the check.
"""
import re
import sys
import xml.etree.ElementTree as ET

# The rules that the deck must report on, flagged or not: gate poly and
# contact, cumulative metal and via ratios without and with a diode, and the
# diode rules.
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{r}_{m}" for r in "be" for m in METALS]
         + [f"Ant.{r}_{v}" for r in "df" for v in VIAS])
STANDING = 220.0
PROPERTY = re.compile(r"\[#(\w+)\] float: (\S+)$")


def fail(name, text):
    print(f"ANTENNA FAIL {name}: {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    name, report, log = sys.argv[1:]
    try:
        log_text = open(log).read()
    except OSError as error:
        fail(name, f"no deck log ({error})")
    # the deck logs each rule as it runs it, the last one last
    if "Executing rule Ant.i" not in log_text:
        fail(name, "the deck's log does not reach its last rule, Ant.i")
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(name, f"report not read ({error})")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(name, "report has no categories or no items section")
    found = {c.findtext("name", "").strip("'") for c in categories.findall("category")}
    missing = [rule for rule in RULES if rule not in found]
    if missing:
        fail(name, f"report lacks the rules {', '.join(missing)}")
    gates = {}
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip("'")
        if rule not in found:
            fail(name, f"an item names the unknown rule {rule!r}")
        values = [v.text or "" for v in item.iter("value")]
        polygons = [v for v in values if v.startswith("polygon: ")]
        if len(polygons) != 1:
            fail(name, f"an item of {rule} has {len(polygons)} polygons, not one")
        points = [tuple(float(c) for c in p.split(","))
                  for p in polygons[0][len("polygon: ("):-1].split(";")]
        ratios = {}
        for value in values:
            match = PROPERTY.match(value)
            if match:
                ratios[match.group(1)] = float(match.group(2))
        x = min(p[0] for p in points)
        y = min(p[1] for p in points)
        cumulative = [v for k, v in ratios.items() if k.startswith("sum_m") or k == "m1_ratio"]
        gate = gates.setdefault((round(x, 3), round(y, 3)), {"rules": [], "ratio": None})
        gate["rules"].append(rule)
        if cumulative:
            gate["ratio"] = max(cumulative + ([gate["ratio"]] if gate["ratio"] is not None else []))
    standing = {place: gate for place, gate in gates.items()
                if gate["ratio"] is not None and gate["ratio"] <= STANDING
                and all(rule.startswith("Ant.b_") for rule in gate["rules"])}
    failing = {place: gate for place, gate in gates.items() if place not in standing}

    def listing(found):
        for (x, y), gate in sorted(found.items(), key=lambda g: -(g[1]["ratio"] or 0)):
            ratio = "none read" if gate["ratio"] is None else f"{gate['ratio']:.1f}"
            print(f"  at ({x:.3f}, {y:.3f}) um: {', '.join(gate['rules'])}; "
                  f"largest cumulative metal ratio {ratio}")

    if failing:
        print(f"ANTENNA FAIL {name}: {len(failing)} gate shapes flagged, "
              f"and {len(standing)} standing at {STANDING:.0f} or less")
        listing(failing)
    else:
        print(f"ANTENNA PASS {name}: {len(RULES)} rules read, no gate above {STANDING:.0f}, "
              f"{len(standing)} gate shapes standing at {STANDING:.0f} or less")
    if standing:
        print(f"standing (cumulative metal only, {STANDING:.0f} or less):")
        listing(standing)
    sys.exit(1 if failing else 0)

if __name__ == "__main__":
    main()
