import os
import sys

# usage: compare_views.py VIEW.spef SIGNOFF.spef FACTOR
# The hand-off SPEF of a corner must hold the sign-off extraction of the same
# layout, net by net: resistance equal, capacitance times the corner's factor.

TOLERANCE = 1e-3


def read_spef(path):
    if not os.path.isfile(path):
        print(f"VIEWS FAIL {path} is missing")
        sys.exit(1)
    names = {}
    totals = {}
    resistance = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            word = fields[0]
            if word == "*D_NET":
                net = fields[1]
                totals[net] = float(fields[2])
                resistance[net] = 0.0
                section = None
            elif word == "*RES":
                section = "res"
            elif word.startswith("*") and len(fields) == 2 and net is None:
                names[word] = fields[1]
            elif word.startswith("*"):
                section = None
            elif section == "res":
                resistance[net] += float(fields[-1])
    if not totals:
        sys.exit(f"VIEWS FAIL {path}: no net read")
    return ({names.get(key, key): value for key, value in totals.items()},
            {names.get(key, key): value for key, value in resistance.items()})


view_path, signoff_path, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
view_cap, view_res = read_spef(view_path)
signoff_cap, signoff_res = read_spef(signoff_path)

problems = []
if set(view_cap) != set(signoff_cap):
    problems.append(f"{len(set(view_cap) ^ set(signoff_cap))} nets are in one file only")
for net in sorted(set(view_cap) & set(signoff_cap)):
    expected = signoff_cap[net] * factor
    if abs(view_cap[net] - expected) > TOLERANCE * max(expected, 1e-6):
        problems.append(f"{net}: capacitance {view_cap[net]:.6g}, expected {expected:.6g}")
    if abs(view_res[net] - signoff_res[net]) > TOLERANCE * max(signoff_res[net], 1e-6):
        problems.append(f"{net}: resistance {view_res[net]:.6g}, expected {signoff_res[net]:.6g}")

for problem in problems[:10]:
    print(problem)
if problems:
    print(f"VIEWS FAIL {view_path}: {len(problems)} differences from {signoff_path}")
    sys.exit(1)
print(f"VIEWS PASS {view_path}: {len(view_cap)} nets, {sum(view_cap.values()):.2f} pF, "
      f"sign-off extraction times {factor}")
