import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--pending", required=True)
parser.add_argument("--stage", default="route", help="the stage name that starts the log's figure lines")
parser.add_argument("--design", required=True, help="the configuration's name, which a pending row must give")
args = parser.parse_args()

keys = []
try:
    with open(args.pending) as pending:
        keys = [line.split()[0] for line in pending if line.strip() and not line.startswith("#")]
except FileNotFoundError:
    pass


def listed(check, item):
    for key in keys:
        parts = key.split(":")
        if len(parts) < 2 or parts[0] != args.design or parts[1] != check:
            continue
        if len(parts) == 2 or re.fullmatch(parts[2].replace("*", ".*"), item):
            return True
    return False


text = open(args.log).read()
failures = []
found = re.search(rf"^{args.stage}: (\d+) router violations", text, re.M)
if not found:
    failures.append("no count of router violations in the log")
elif int(found.group(1)) and not listed("routing", "rules/*"):
    failures.append(f"{found.group(1)} router violations")

slacks = re.findall(rf"^{args.stage}: (slow|fast) setup wns (\S+) ps tns \S+ ps, hold wns (\S+) ps", text, re.M)
if len(slacks) != 2:
    failures.append("no slack of both corners in the log")
corner_names = {"slow": "SS", "fast": "FF"}
for corner, setup, hold in slacks:
    for kind, value in (("setup", setup), ("hold", hold)):
        if float(value) < 0 and not listed("slack", f"{kind}/func/{corner_names[corner]}"):
            failures.append(f"{kind} slack {value} ps at the {corner} corner")

for failure in failures:
    print(f"check_route: FAIL {failure}")
if not failures:
    print("check_route: pass, no router violation or negative slack outside tb/pending")
sys.exit(1 if failures else 0)
