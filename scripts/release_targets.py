import argparse
import csv
import json
import pathlib
import re
import shlex
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--baseline", action="store_true", help="write the bounds from these inputs, which are release 1.2's")
parser.add_argument("--bounds", type=pathlib.Path, default=pathlib.Path("scripts/release_targets.json"))
parser.add_argument("--reports", type=pathlib.Path, default=pathlib.Path("build/signoff"), help="folder of both sign-off runs")
parser.add_argument("--power-reports", type=pathlib.Path, default=None,
                    help="folder of both levels' power runs over the window that the bounds were measured on; default --reports")
parser.add_argument("--top-run", default="srch_top", help="name of the top's sign-off run")
parser.add_argument("--clock-cells", type=pathlib.Path, default=pathlib.Path("build/dft/release/srch_top.clock_cells.tsv"))
parser.add_argument("--flat", type=pathlib.Path, default=pathlib.Path("build/dft/flat/flat_slow.log"))
parser.add_argument("--limits", type=pathlib.Path, default=pathlib.Path("signoff/srch_top.limits.toml"))
parser.add_argument("--generated", default="", help="the make command that ran this one, for the bounds file")
args = parser.parse_args()
power_reports = args.power_reports or args.reports

SLICES = 4
TREE_KINDS = ("buffer", "inverter", "clock_gate", "other")

# every SRAM's leakage in the kit's typical views, which no change of the cells can recover
SRAM_LEAKAGE_MW = 0.1289


class Unreadable(Exception):
    pass


def read_report(level, folder):
    path = folder / level / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    if not isinstance(report.get("figures"), dict):
        raise Unreadable(f"{path}: no figures")
    return path, report


def figure(report, name):
    path, data = report
    value = data["figures"].get(name)
    if not isinstance(value, (int, float)):
        raise Unreadable(f"{path}: no figure {name}")
    return float(value)


def read_table(level):
    path = power_reports / level / "power" / "instances.tsv"
    rows = {}
    try:
        with open(path, newline="") as table:
            for row in csv.DictReader(table, delimiter="\t"):
                rows[row["instance"]] = (row["cell"], *(1e3 * float(row[column]) for column in
                                                        ("internal_w", "switching_w", "leakage_w", "total_w")))
    except (OSError, KeyError, TypeError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    if not rows:
        raise Unreadable(f"{path}: no rows")
    return rows


def srams(rows, path):
    found = {name: row for name, row in rows.items() if row[0].startswith("fakeram")}
    if not found:
        raise Unreadable(f"{path}: no SRAM row")
    return found


# each level's files, read once when a target first needs them
reports = {}
power_runs = {}
tables = {}


def report_of(level):
    if level not in reports:
        reports[level] = read_report(level, args.reports)
    return reports[level]


# power, leakage and the power table come from the runs over the bounds' window
def power_of(level):
    if level not in power_runs:
        power_runs[level] = read_report(level, power_reports)
    return power_runs[level]


def table_of(level):
    if level not in tables:
        tables[level] = read_table(level)
    return tables[level]


levels = {"slice": "srch_slice", "top": args.top_run}


def flat_figure(name):
    try:
        text = args.flat.read_text()
    except OSError as error:
        raise Unreadable(f"{args.flat}: {error}")
    found = re.findall(rf"^FIGURE {name} (-?[0-9.]+)$", text, re.M)
    if len(found) != 1:
        raise Unreadable(f"{args.flat}: {len(found)} lines FIGURE {name}")
    return float(found[0])


def setup_ss_ps(level):
    report = report_of(levels[level])
    slacks = {name: value for name, value in report[1]["figures"].items() if re.fullmatch(r"setup_slack_\w+_SS_ns", name)}
    if not slacks:
        raise Unreadable(f"{report[0]}: no setup slack at SS")
    return 1e3 * min(slacks.values())


def cell_leakage(level):
    path = power_reports / levels[level] / "power" / "instances.tsv"
    count = len(srams(table_of(levels[level]), path))
    return figure(power_of(levels[level]), "leakage_power_mw") - SRAM_LEAKAGE_MW * count


def slice_power():
    return figure(power_of("srch_slice"), "power_mw")


# the SRAMs at their allotment, as sign-off counts them at the top
def allotment():
    try:
        shares = tomllib.loads(args.limits.read_text())["power"]["macro_mw"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"{args.limits}: no power.macro_mw ({error})")
    path = power_reports / args.top_run / "power" / "instances.tsv"
    total = 0.0
    for name, row in srams(table_of(args.top_run), path).items():
        if row[0] not in shares:
            raise Unreadable(f"{args.limits}: no allotment for {row[0]} ({name})")
        total += shares[row[0]]
    return round(total, 6)


# the top's power run names the figure at which it counted each slice, that of one of the slice's runs, which a later
# run of the slice would not match
def counted_slice_power():
    path, report = power_of(args.top_run)
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    found = [float(value) for note in notes for value in re.findall(r"srch_slice counts with the ([0-9.]+) mW", note)]
    if len(found) != 1:
        raise Unreadable(f"{path}: no note of the slices' power in the power check")
    runs = {figure(report_of("srch_slice"), "power_mw"), figure(power_of("srch_slice"), "power_mw")}
    if all(abs(found[0] - value) > 0.005 for value in runs):
        raise Unreadable(f"{path}: slices counted at {found[0]} mW, but the slice's runs give "
                         + " and ".join(f"{value:.4f}" for value in sorted(runs)) + " mW")
    return found[0]


def top_own_power():
    return figure(power_of(args.top_run), "power_mw") - SLICES * counted_slice_power() - allotment()


def read_clock_cells():
    try:
        with open(args.clock_cells, newline="") as listing:
            rows = list(csv.DictReader(listing, delimiter="\t"))
    except OSError as error:
        raise Unreadable(f"{args.clock_cells}: {error}")
    if not rows or any(set(row) != {"kind", "instance", "cell", "depth", "pin"} or None in row.values() for row in rows):
        raise Unreadable(f"{args.clock_cells}: no list of clock cells")
    return rows


def tree_power():
    cells = [row for row in read_clock_cells() if row["kind"] in TREE_KINDS]
    if not cells:
        raise Unreadable(f"{args.clock_cells}: no buffer, inverter or clock gate")
    rows = table_of(args.top_run)
    missing = [row["instance"] for row in cells if row["instance"] not in rows]
    if missing:
        raise Unreadable(f"{len(missing)} clock cells not in the power table, {missing[0]} first")
    by_kind = {kind: [0, 0.0] for kind in TREE_KINDS}
    for row in cells:
        by_kind[row["kind"]][0] += 1
        by_kind[row["kind"]][1] += rows[row["instance"]][4]
    return sum(power for _, power in by_kind.values()), by_kind


# name, text, unit, reader and sense, then a fixed bound or a share of release 1.2's figure
TARGETS = [
    ("clk_skew_ps", "flat clk skew at SS", "ps", lambda: flat_figure("flat_clock_skew_ps_clk"), "max", 88.9, None),
    ("clk_latest_arrival_ps", "latest flat clk arrival at SS", "ps", lambda: flat_figure("flat_clock_insertion_ps_clk"),
     "max", 450.0, None),
    ("top_tree_power_mw", "top's own clk tree power", "mW", lambda: tree_power()[0], "max", None, 0.75),
    ("slice_cell_leakage_mw", "slice cell leakage", "mW", lambda: cell_leakage("slice"), "max", None, 0.80),
    ("top_cell_leakage_mw", "top cell leakage", "mW", lambda: cell_leakage("top"), "max", None, 0.80),
    ("slice_power_mw", "slice power", "mW", slice_power, "max", None, 1.0),
    ("top_own_power_mw", "top's own power", "mW", top_own_power, "max", None, 1.0),
    ("slice_setup_ss_ps", "slice setup slack at SS", "ps", lambda: setup_ss_ps("slice"), "min", 10.0, None),
    ("top_setup_ss_ps", "top setup slack at SS", "ps", lambda: setup_ss_ps("top"), "min", 10.0, None),
]


def measure():
    figures = {}
    failures = {}
    for name, _, _, read, *_ in TARGETS:
        try:
            figures[name] = read()
        except Unreadable as error:
            failures[name] = str(error)
    return figures, failures


def details():
    lines = []
    for level in ("slice", "top"):
        try:
            path, report = power_of(levels[level])
            notes = report.get("checks", {}).get("power", {}).get("notes", [])
            window = [note for note in notes if "counted from" in note]
            lines.append(f"{level} power {figure((path, report), 'power_mw'):.4f} mW from {path}: "
                         f"{window[0] if window else 'no window note'}")
        except Unreadable:
            pass
    try:
        total, by_kind = tree_power()
        lines.append(f"top's clk tree {total:.4f} mW: " +
                     ", ".join(f"{kind} {count} cells {power:.4f} mW" for kind, (count, power) in by_kind.items()))
    except Unreadable:
        pass
    try:
        top_power = figure(power_of(args.top_run), "power_mw")
        lines.append(f"top power_mw {top_power:.4f} = {SLICES} x {counted_slice_power():.4f} (slices) + {allotment():.4f} "
                     f"(SRAM allotments) + {top_own_power():.4f} mW (own)")
    except Unreadable:
        pass
    for level in ("slice", "top"):
        try:
            path = power_reports / levels[level] / "power" / "instances.tsv"
            found = srams(table_of(levels[level]), path)
            leakage = sorted({f"{row[0]} {row[3]:.4f} mW" for row in found.values()})
            lines.append(f"{level} SRAM leakage in the power table: {len(found)} SRAMs, {', '.join(leakage)}")
        except Unreadable:
            pass
    return lines


figures, failures = measure()

if args.baseline:
    if failures:
        for name, text in failures.items():
            print(f"FAIL  {name}: {text}")
        sys.exit(f"FAIL  release 1.2's baseline: {len(failures)} figures not read, no bounds written")
    tree_total, tree_kinds = tree_power()
    bounds = {
        "generated": f"by {args.generated or 'the command below'}, from release 1.2's sign-off runs, final "
                     "databases and flat timing; not edited by hand",
        "command": " ".join(shlex.quote(word) for word in ["python3", *sys.argv]),
        "baseline": {
            "top_power_mw": figure(power_of(args.top_run), "power_mw"),
            "slice_power_counted_mw": counted_slice_power(),
            "top_sram_allotment_mw": allotment(),
            "top_tree_power_by_kind_mw": {kind: {"cells": count, "power_mw": power}
                                          for kind, (count, power) in tree_kinds.items()},
            "slice_leakage_power_mw": figure(power_of("srch_slice"), "leakage_power_mw"),
            "top_leakage_power_mw": figure(power_of(args.top_run), "leakage_power_mw"),
            "sram_leakage_mw": SRAM_LEAKAGE_MW,
            **figures,
        },
        "targets": {},
    }
    for name, text, unit, _, sense, fixed, share in TARGETS:
        bound = fixed if share is None else share * figures[name]
        bounds["targets"][name] = {"what": text, "unit": unit, sense: bound, "release_1_2": figures[name]}
    args.bounds.write_text(json.dumps(bounds, indent=1) + "\n")
    for line in details():
        print(f"      {line}")
    for name, target in bounds["targets"].items():
        sense = "max" if "max" in target else "min"
        print(f"      {name}: release 1.2 {target['release_1_2']:.4f} {target['unit']}, "
              f"{'at most' if sense == 'max' else 'at least'} {target[sense]:.4f} {target['unit']}")
    print(f"bounds written to {args.bounds}")
    sys.exit(0)

try:
    bounds = json.loads(args.bounds.read_text())["targets"]
except (OSError, ValueError, KeyError) as error:
    bounds = {}
    print(f"FAIL  {args.bounds}: {error}")

for line in details():
    print(f"      {line}")

missed = []
for name, text, unit, *_ in TARGETS:
    target = bounds.get(name, {})
    sense = "max" if "max" in target else "min" if "min" in target else None
    if name in failures:
        print(f"FAIL  {text}: {failures[name]}")
    elif sense is None or not isinstance(target[sense], (int, float)):
        print(f"FAIL  {text}: no bound in {args.bounds}")
    else:
        value = figures[name]
        bound = target[sense]
        passed = value <= bound if sense == "max" else value >= bound
        relation = ("at most" if passed else "above") if sense == "max" else ("at least" if passed else "below")
        print(f"{'PASS' if passed else 'FAIL'}  {text}: {value:.4f} {unit}, {relation} {bound:.4f} {unit} "
              f"(release 1.2: {target.get('release_1_2', float('nan')):.4f} {unit})")
        if passed:
            continue
    missed.append(name)

if missed:
    print(f"FAIL  release 1.3 targets: {len(missed)} of {len(TARGETS)} missed ({', '.join(missed)})")
    sys.exit(1)
print(f"PASS  release 1.3 targets: {len(TARGETS)} of {len(TARGETS)} met")
