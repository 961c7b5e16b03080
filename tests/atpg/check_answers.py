import re
import sys


def fail(message):
    print(f"ATPG SELFTEST FAIL {message}")
    sys.exit(1)


def expand(label):
    found = re.search(r"\{(\d+)\.\.(\d+)\}", label)
    if not found:
        return [label]
    low, high = int(found.group(1)), int(found.group(2))
    return [label[:found.start()] + str(bit) + label[found.end():] for bit in range(low, high + 1)]


def read_answers(path):
    answers = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 3:
                fail(f"{path}:{number}: expected label, polarities and class")
            label, polarities, kind = words
            for name in expand(label):
                for polarity in polarities.split(","):
                    key = (name, polarity)
                    if key in answers:
                        fail(f"{path}:{number}: {name} {polarity} is answered twice")
                    answers[key] = kind
    return answers


def read_patterns(path):
    kinds = {}
    try:
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) >= 3 and words[0] == "pattern" and words[1].isdigit():
                    kinds[words[1]] = words[2]
    except OSError:
        fail(f"no pattern file {path}")
    return kinds


def read_faults(path):
    faults = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if len(words) != 5 or not words[0].isdigit() or words[2] not in ("sa0", "sa1"):
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            faults[(words[1], words[2])] = (words[3], words[4])
    return faults


answers_path, run = sys.argv[1], sys.argv[2]
try:
    with open(f"{run}/report.txt") as source:
        last = source.read().strip().splitlines()[-1]
except (OSError, IndexError):
    fail(f"no report in {run}, see {run}/atpg.log")
if not re.match(r"ATPG (PASS|FAIL) \S+ test coverage ", last):
    fail(f"the run stopped: {last}")

answers = read_answers(answers_path)
faults = read_faults(f"{run}/faults.txt")
kinds = read_patterns(f"{run}/patterns.txt")
# the kinds of pattern that may first detect each class
first = {"chain": {"flush"}, "capture": {"capture", "reset"}, "readback": {"readback"}}
wrong = []
for key, (kind, pattern) in sorted(faults.items()):
    want = answers.get(key)
    if want is None:
        wrong.append(f"{key[0]} {key[1]}: {kind}, no answer written")
    elif want != kind:
        wrong.append(f"{key[0]} {key[1]}: {kind}, answer {want}")
    elif kind in first and kinds.get(pattern) not in first[kind]:
        wrong.append(f"{key[0]} {key[1]}: {kind} class names pattern {pattern} ({kinds.get(pattern, 'none')})")
for key in sorted(answers):
    if key not in faults:
        wrong.append(f"{key[0]} {key[1]}: answered, not in the collapsed list")
for line in wrong:
    print(line)
if wrong:
    fail(f"{answers_path}: {len(wrong)} of {len(answers)} answers differ")
print(f"ATPG SELFTEST PASS {answers_path}: {len(faults)} collapsed faults as answered")
