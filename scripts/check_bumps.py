import argparse
import collections
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database", help="database of srch_top from the power grid on")
parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch in um")
parser.add_argument("--pad", type=float, default=20.0, help="bump pad in um")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL  {text}")


# the array is centred on the die, as many sites as whole pads fit along each side
pitch = round(args.pitch * dbu)
pad = round(args.pad * dbu)
columns = (die.dx() - pad) // pitch + 1
rows = (die.dy() - pad) // pitch + 1
first_x = die.xMin() + (die.dx() - (columns - 1) * pitch) // 2
first_y = die.yMin() + (die.dy() - (rows - 1) * pitch) // 2

# the rail under a site: VDDS over a slice, VDD elsewhere
slices = [inst for inst in block.getInsts() if inst.getMaster().getName() == "srch_slice"]
if len(slices) != 4:
    fail(f"{len(slices)} slices in the database, 4 expected")


def rail_under(x, y):
    for inst in slices:
        box = inst.getBBox()
        if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
            return "VDDS", inst.getName()
    return "VDD", "top"


sites = {}
for name in ("VDD", "VDDS", "VSS"):
    terminal = block.findBTerm(name)
    if terminal is None:
        fail(f"no supply port {name}")
        continue
    for pin in terminal.getBPins():
        boxes = list(pin.getBoxes())
        if not boxes:
            fail(f"a bump of {name} has no shape")
            continue
        layers = {box.getTechLayer().getName() for box in boxes}
        low_x = min(box.xMin() for box in boxes)
        high_x = max(box.xMax() for box in boxes)
        low_y = min(box.yMin() for box in boxes)
        high_y = max(box.yMax() for box in boxes)
        column = round(((low_x + high_x) / 2 - first_x) / pitch)
        row = round(((low_y + high_y) / 2 - first_y) / pitch)
        x = first_x + column * pitch
        y = first_y + row * pitch
        where = f"{name} bump at ({x / dbu:.2f}, {y / dbu:.2f}) um"
        if layers != {"M9"}:
            fail(f"{where} has shapes on {sorted(layers)}, M9 only expected")
        if low_x < x - pad // 2 or high_x > x + pad // 2 or low_y < y - pad // 2 or high_y > y + pad // 2:
            fail(f"{where} has shapes outside its {args.pad:.0f} um pad")
        if not (0 <= column < columns and 0 <= row < rows):
            fail(f"{where} is off the {columns} by {rows} array")
        elif (column, row) in sites:
            fail(f"{where} shares its site with a {sites[column, row][0]} bump")
        else:
            sites[column, row] = (name, x, y)

# every site carries one bump; supplies and ground alternate, and each supply bump feeds the rail it lies over
counts = collections.Counter()
over = collections.Counter()
for column in range(columns):
    for row in range(rows):
        x = first_x + column * pitch
        y = first_y + row * pitch
        rail, region = rail_under(x, y)
        if (column, row) not in sites:
            fail(f"no bump at ({x / dbu:.2f}, {y / dbu:.2f}) um over {region}")
            continue
        name = sites[column, row][0]
        counts[name] += 1
        ground = (column + row) % 2 == 1
        if ground and name != "VSS":
            fail(f"{name} bump at ({x / dbu:.2f}, {y / dbu:.2f}) um where the checkerboard puts VSS")
        elif not ground and name != rail:
            fail(f"{name} bump at ({x / dbu:.2f}, {y / dbu:.2f}) um over {region}, whose rail is {rail}")
        elif not ground:
            over[region] += 1

print(f"{columns} by {rows} sites at {args.pitch:.0f} um, first at ({first_x / dbu:.3f}, {first_y / dbu:.3f}) um")
print(f"FIGURE bumps_vdd {counts['VDD']}")
print(f"FIGURE bumps_vdds {counts['VDDS']}")
print(f"FIGURE bumps_vss {counts['VSS']}")
print("supply bumps over " + ", ".join(f"{region} {count}" for region, count in sorted(over.items())))
for region in ["top"] + sorted(inst.getName() for inst in slices):
    if over[region] == 0:
        fail(f"no supply bump over {region}")
if failures:
    sys.exit(f"FAIL  bump assignment: {len(failures)} faults")
print("PASS  bump assignment")
