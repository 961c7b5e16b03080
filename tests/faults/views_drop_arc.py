import re
import sys

# usage: views_drop_arc.py MODEL.lib [PIN [TIMING_TYPE]]
# Removes one timing arc of a timing model in place, by default the setup
# check of res0_valid.

if len(sys.argv) not in (2, 3, 4):
    sys.exit("usage: views_drop_arc.py MODEL.lib [PIN [TIMING_TYPE]]")
path = sys.argv[1]
pin = sys.argv[2] if len(sys.argv) > 2 else "res0_valid"
timing_type = sys.argv[3] if len(sys.argv) > 3 else "setup_rising"
text = open(path).read()


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"{path}: unbalanced braces after offset {start}")


match = re.search(r'pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text)
if not match:
    sys.exit(f"{path} has no pin {pin}")
pin_end = group_end(text, match.start())
for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", text[match.start():pin_end]):
    start = match.start() + timing.start()
    end = group_end(text, start)
    if re.search(r"timing_type\s*:\s*" + timing_type + r"\s*;", text[start:end]):
        with open(path, "w") as model:
            model.write(text[:start] + text[end:])
        print(f"{path}: {timing_type} arc of {pin} removed")
        sys.exit(0)
sys.exit(f"{path}: pin {pin} has no {timing_type} arc")
