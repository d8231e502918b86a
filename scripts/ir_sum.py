import argparse
import datetime
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--slice", default="build/signoff/srch_slice/report.json", help="signoff report of srch_slice")
parser.add_argument("--top", default="build/signoff/srch_top/report.json", help="signoff report of srch_top")
parser.add_argument("--limit", type=float, default=2.4,
                    help="static drop in % of the supply, both levels together, at peak power (3% at 1.25 times peak)")
args = parser.parse_args()

failures = []
powers = {}


def fail(text):
    failures.append(text)
    print(f"FAIL  {text}")


# the power check's window must be the one that the workload marks as peak load, or the drop is not at peak
def peak_power(report, path):
    figures = report.get("figures", {})
    start, end = figures.get("bench_peak_start_ns"), figures.get("bench_peak_end_ns")
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    window = next((re.search(r"counted from ([0-9.e+-]+) to ([0-9.e+-]+) ns", note) for note in notes if "counted from" in note), None)
    if start is None or end is None:
        fail(f"{path}: the bench gives no peak window (figures bench_peak_start_ns and bench_peak_end_ns)")
    elif not window:
        fail(f"{path}: the power check counts the whole workload, not its peak window")
    elif abs(float(window[1]) - start) > 1 or abs(float(window[2]) - end) > 1:
        fail(f"{path}: the power check counts {window[1]} to {window[2]} ns, the peak window is {start} to {end} ns")
    else:
        print(f"      {report.get('name')}: {figures.get('power_mw')} mW over the peak window, {start} to {end} ns of the workload")
    return figures.get("power_mw")


# each rail's worst drop of one run, from the items of its ir check; the run's ir_drop_pct is the worst of them
def drops(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
        return {}
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path)).strftime("%Y-%m-%d %H:%M")
    database = next((f"{name} {digest[:12]}" for name, digest in report.get("inputs", {}).items() if name.endswith(".odb")),
                    "no database")
    print(f"      {report.get('name')}: {path}, written {stamp}, verdict {report.get('verdict')}, from {database}")
    powers[path] = peak_power(report, path)
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path}: no ir check")
        return {}
    found = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        figures = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.+)", item.get("text", ""))
        if not match or not figures:
            fail(f"{path}: ir item {item.get('name')} not read: {item.get('text')}")
            continue
        percent, level_limit, millivolts, where = figures.groups()
        found[match.group(1)] = (float(percent), float(millivolts), float(level_limit), where, item.get("status"))
    worst = report.get("figures", {}).get("ir_drop_pct")
    if worst is None:
        fail(f"{path}: no figure ir_drop_pct")
    elif found and abs(worst - max(value[0] for value in found.values())) > 1e-3:
        fail(f"{path}: ir_drop_pct {worst} is not the worst rail's drop")
    for rail, (percent, millivolts, level_limit, where, status) in sorted(found.items()):
        print(f"      {report.get('name')} {rail}: {percent:.4f} % ({millivolts:.2f} mV, level limit {level_limit} %, "
              f"{status}) at {where}")
    return found


slice_drops = drops(args.slice)
top_drops = drops(args.top)

# the top loads each slice copy with the power of the slice's own run
try:
    top_notes = json.load(open(args.top)).get("checks", {}).get("power", {}).get("notes", [])
except (OSError, ValueError):
    top_notes = []
counted = next((re.search(r"each srch_slice counts with the ([0-9.e+-]+) mW", note) for note in top_notes if "each srch_slice" in note), None)
if not counted:
    fail(f"{args.top}: the power check does not say what each slice counts with")
elif powers.get(args.slice) is None or abs(float(counted[1]) - powers[args.slice]) > 1e-3 * powers[args.slice]:
    fail(f"the top counts each slice with {counted[1]} mW, the slice's peak power is {powers.get(args.slice)} mW")
else:
    print(f"      srch_top counts each slice with {counted[1]} mW, the slice's peak power")

# a slice's own rail and the shared ground drop in the slice and again in the top's grid; VDD is the top's alone
sums = {"VDDS": ("slice", "top"), "VSS": ("slice", "top"), "VDD": ("top",)}
runs = {"slice": slice_drops, "top": top_drops}
for rail, levels in sums.items():
    missing = [level for level in levels if rail not in runs[level]]
    if missing:
        fail(f"{rail}: no drop figure from the {' and '.join(missing)} run")
        continue
    percent = sum(runs[level][rail][0] for level in levels)
    millivolts = sum(runs[level][rail][1] for level in levels)
    for level in levels:
        if runs[level][rail][0] == 0:
            print(f"note: the {level} run gives {rail} no drop, so it drew no current there and the sum leaves that level out")
    parts = " + ".join(f"{level} {runs[level][rail][0]:.4f}" for level in levels)
    passed = percent <= args.limit
    print(f"{'PASS' if passed else 'FAIL'}  ir {rail}: {parts} = {percent:.4f} % ({millivolts:.2f} mV) at peak power, "
          f"at most {args.limit} %")
    if not passed:
        failures.append(rail)

if failures:
    sys.exit(f"FAIL  static IR across the levels at peak power: {len(failures)} faults")
print("PASS  static IR across the levels at peak power")
