import argparse
import collections
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("design", type=pathlib.Path, help="netlist (.v) or database (.odb) of the level")
parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share of the cells, in percent")
args = parser.parse_args()

# cells without logic: taps, fillers and decaps, which the placer adds in one flavour
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def masters_of_netlist(path):
    instance = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s+\S")
    for line in path.read_text().splitlines():
        found = instance.match(line)
        if found:
            yield found.group(1)


def masters_of_database(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    for inst in db.getChip().getBlock().getInsts():
        yield inst.getMaster().getName()


masters = masters_of_database(args.design) if args.design.suffix == ".odb" else masters_of_netlist(args.design)
counts = collections.Counter()
for master in masters:
    found = FLAVOUR.search(master)
    if found and not PHYSICAL.match(master):
        counts[found.group(1)] += 1

total = sum(counts.values())
if total == 0:
    sys.exit(f"FAIL  {args.level}: no kit cells in {args.design}")
share = 100.0 * counts["SL"] / total
print(f"{args.level}: {total} cells, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} ({args.design})")
print(f"FIGURE slvt_share_pct {share:.1f}")
if share > args.limit:
    sys.exit(f"FAIL  {args.level}: SLVT is {share:.1f}% of the cells, above {args.limit:.0f}%")
print(f"PASS  {args.level}: SLVT is {share:.1f}% of the cells, at most {args.limit:.0f}%")
