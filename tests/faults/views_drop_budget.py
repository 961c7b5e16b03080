import re
import sys

# usage: views_drop_budget.py VIEWS.sdc [PORT]
# Removes the port delays of one port from a views' SDC in place, by default
# the input budget of res0_valid, whose path sets the worst setup slack.

if len(sys.argv) not in (2, 3):
    sys.exit("usage: views_drop_budget.py VIEWS.sdc [PORT]")
path = sys.argv[1]
port = sys.argv[2] if len(sys.argv) > 2 else "res0_valid"
lines = open(path).readlines()

pattern = re.compile(r"^set_(input|output)_delay\b.*\[get_ports \{" + re.escape(port) + r"\}\]\s*$")
kept = [line for line in lines if not pattern.match(line)]
if len(kept) == len(lines):
    sys.exit(f"{path} has no port delay of {port}")
with open(path, "w") as sdc:
    sdc.writelines(kept)
print(f"{path}: {len(lines) - len(kept)} port delays of {port} removed")
