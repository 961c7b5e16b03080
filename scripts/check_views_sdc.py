import glob
import json
import os
import sys

# usage: check_views_sdc.py compare VIEWS.tsv SIGNOFF_REPORT.json RESULT.json
#        check_views_sdc.py summary CHECK_DIR
#
# The views' SDC, read with the routed netlist and the sign-off extraction,
# must give the sign-off run's worst setup and hold slack of each clock, and
# of the mode and corner, within TOLERANCE. Sign-off lists every end of its
# own run, which is matched end by end to find the clock that captures it.

TOLERANCE = 0.005


def fail(message):
    print(f"SDC FAIL {message}")
    sys.exit(1)


def read_ends(path, views):
    try:
        lines = [line.rstrip("\n").split("\t") for line in open(path)]
    except OSError:
        fail(f"{path} is missing")
    if not lines or lines[-1] != ["end"]:
        fail(f"{path} is incomplete")
    ends = {}
    worst = {}
    case = None
    for fields in lines[:-1]:
        if fields[0] == "slack":
            if views and len(fields) == 7:
                side, role, end, start, clock, slack = fields[1:]
            elif not views and len(fields) == 7:
                side, role, _, slack, end, start = fields[1:]
                clock = None
            else:
                fail(f"{path}: unparsed line: {' '.join(fields)}")
            try:
                ends[(side, role, end, start)] = (clock, float(slack))
            except ValueError:
                fail(f"{path}: unparsed line: {' '.join(fields)}")
        elif fields[0] == "worst" and len(fields) == 3:
            try:
                worst[fields[1]] = float(fields[2])
            except ValueError:
                fail(f"{path}: unparsed line: {' '.join(fields)}")
        elif views and fields[0] == "corner" and len(fields) == 3:
            case = (fields[2], fields[1])
        elif views:
            fail(f"{path}: unparsed line: {' '.join(fields)}")
    if set(worst) != {"max", "min"} or not ends:
        fail(f"{path}: no ends or no worst slack")
    return case, ends, worst


def compare(views_path, report_path, result_path):
    case, views, views_worst = read_ends(views_path, True)
    if case is None:
        fail(f"{views_path}: no mode and corner")
    mode, corner = case
    run = os.path.dirname(report_path)
    try:
        figures = json.load(open(report_path))["figures"]
    except (OSError, ValueError, KeyError):
        fail(f"{report_path} is missing or has no figures")
    _, signoff, signoff_worst = read_ends(os.path.join(run, "timing", mode, corner, "sta.tsv"), False)
    problems = []

    # the run's own figures of this mode and corner
    checks = {}
    for side, check in (("max", "setup"), ("min", "hold")):
        key = f"{check}_slack_{mode}_{corner}_ns"
        if key not in figures:
            problems.append(f"{report_path} has no {key}")
            continue
        if abs(figures[key] - signoff_worst[side]) > 1e-5:
            problems.append(f"{key} is {figures[key]}, its timing report {signoff_worst[side]}")
        checks[f"{check} all"] = (views_worst[side], figures[key])

    # each clock, with the ends of both runs matched
    only_signoff = sorted(set(signoff) - set(views))
    only_views = sorted(set(views) - set(signoff))

    # Where two paths to one end tie, the two timers can name different
    # starts. Such an end is matched by the end alone when its slacks agree.
    tied = {}
    for key in only_views:
        tied.setdefault(key[:3], []).append(key)
    unmatched = []
    for key in only_signoff:
        partners = [other for other in tied.get(key[:3], [])
                    if abs(views[other][1] - signoff[key][1]) <= TOLERANCE]
        if partners:
            tied[key[:3]].remove(partners[0])
            only_views.remove(partners[0])
            views[key] = views.pop(partners[0])
        else:
            unmatched.append(key)
    only_signoff = unmatched
    for side, role, end, start in only_signoff[:5]:
        problems.append(f"{role} at {end} from {start}: timed by sign-off only")
    for side, role, end, start in only_views[:5]:
        problems.append(f"{role} at {end} from {start}: timed with the views' SDC only")
    if len(only_signoff) + len(only_views) > 10:
        problems.append(f"{len(only_signoff)} ends timed by sign-off only, {len(only_views)} with the views' SDC only")
    # A sign-off end takes the clock of the same end and start with the
    # views' SDC, or else of the same end from any start.
    capture = {}
    for (side, role, end, start), (clock, slack) in views.items():
        capture[(side, role, end)] = clock
    worst = {}
    for key, (clock, slack) in views.items():
        check = f"{'setup' if key[0] == 'max' else 'hold'} {clock}"
        worst[check] = [min(worst.get(check, [slack])[0], slack), None]
    for key, (_, slack) in signoff.items():
        clock = views[key][0] if key in views else capture.get(key[:3])
        if clock is None:
            problems.append(f"{key[1]} at {key[2]}: no clock with the views' SDC")
            continue
        check = f"{'setup' if key[0] == 'max' else 'hold'} {clock}"
        worst.setdefault(check, [None, None])
        worst[check][1] = slack if worst[check][1] is None else min(worst[check][1], slack)
    for check, (views_slack, signoff_slack) in worst.items():
        if views_slack is None or signoff_slack is None:
            problems.append(f"{check}: timed {'with the views' + chr(39) + ' SDC' if signoff_slack is None else 'by sign-off'} only")
        else:
            checks[check] = (views_slack, signoff_slack)

    worst_end = (0.0, "-")
    for key in sorted(set(signoff) & set(views)):
        difference = views[key][1] - signoff[key][1]
        if abs(difference) > abs(worst_end[0]):
            worst_end = (difference, f"{key[1]} at {key[2]}")

    for check, (views_slack, signoff_slack) in sorted(checks.items()):
        if abs(views_slack - signoff_slack) > TOLERANCE:
            problems.append(f"{check}: {views_slack:.4f} ns with the views' SDC, {signoff_slack:.4f} ns at sign-off")

    result = {
        "mode": mode, "corner": corner, "ends": len(views),
        "checks": {check: [round(a, 6), round(b, 6)] for check, (a, b) in checks.items()},
        "worst_end": [round(worst_end[0], 6), worst_end[1]],
        "problems": len(problems),
    }
    with open(result_path, "w") as output:
        json.dump(result, output, indent=1)

    for problem in problems[:20]:
        print(f"  {problem}")
    differences = ", ".join(f"{check} {a - b:+.4f}" for check, (a, b) in sorted(checks.items()))
    summary = (f"{mode} {corner}: {len(views)} ends, worst slack less sign-off's: {differences} ns; "
               f"largest at one end {worst_end[0]:+.4f} ns ({worst_end[1]})")
    if problems:
        print(f"SDC FAIL {summary}, {len(problems)} problems")
        sys.exit(1)
    print(f"SDC PASS {summary}")


def summary(check_dir):
    paths = sorted(glob.glob(os.path.join(check_dir, "sdc_*.json")))
    if not paths:
        fail(f"{check_dir}: no SDC results")
    results = [json.load(open(path)) for path in paths]
    checks = sorted({check for result in results for check in result["checks"]})
    header = ["mode", "corner"] + checks + ["one end"]
    rows = []
    for result in results:
        row = [result["mode"], result["corner"]]
        for check in checks:
            pair = result["checks"].get(check)
            row.append(f"{pair[0]:.3f} ({pair[0] - pair[1]:+.4f})" if pair else "-")
        row.append(f"{result['worst_end'][0]:+.4f}" + (" FAIL" if result["problems"] else ""))
        rows.append(row)
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print("Views' SDC against the sign-off run, ns: worst slack with the views' SDC (less sign-off's),")
    print("and the largest difference at any one end.")
    print()
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(rule)


if len(sys.argv) == 5 and sys.argv[1] == "compare":
    compare(sys.argv[2], sys.argv[3], sys.argv[4])
elif len(sys.argv) == 3 and sys.argv[1] == "summary":
    summary(sys.argv[2])
else:
    sys.exit("usage: check_views_sdc.py compare VIEWS.tsv SIGNOFF_REPORT.json RESULT.json | summary CHECK_DIR")
