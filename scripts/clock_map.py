import json
import sys

import odb

# openroad -python scripts/clock_map.py DATABASE JSON
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def box(rect):
    return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]


def centre(inst):
    rect = inst.getBBox()
    return [(rect.xMin() + rect.xMax()) / 2 / dbu, (rect.yMin() + rect.yMax()) / 2 / dbu]


def kind(inst):
    name = inst.getName()
    for prefix in ("clktrunk", "clktap", "clkpad"):
        if name.startswith(prefix + "_buf_"):
            return prefix
    master = inst.getMaster().getName()
    if master.startswith("ICG"):
        return "gate"
    return "tree"


picture = {"core": box(block.getCoreArea()), "macros": [], "cells": [], "wires": []}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        picture["macros"].append({"name": inst.getName(), "box": box(inst.getBBox())})

# the clock network from the port, with a line from each driver to each cell or macro it clocks
clock = block.findBTerm("clk").getNet()
queue = [(clock, None)]
seen = set()
while queue:
    net, driver = queue.pop()
    if net.getName() in seen:
        continue
    seen.add(net.getName())
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        sink_kind = "macro" if master.isBlock() else kind(inst)
        is_clock_cell = not master.isBlock() and (master.getName().startswith(("BUF", "HB")) or (
            master.getName().startswith("ICG") and iterm.getMTerm().getName() == "CLK"))
        if driver is not None and (is_clock_cell or master.isBlock()):
            # a macro is drawn to its clock pin, not its centre
            pin = iterm.getBBox()
            target = [(pin.xMin() + pin.xMax()) / 2 / dbu, (pin.yMin() + pin.yMax()) / 2 / dbu] if master.isBlock() \
                else centre(inst)
            picture["wires"].append({"kind": kind(driver), "from": centre(driver), "to": target})
        if is_clock_cell:
            picture["cells"].append({"kind": sink_kind, "at": centre(inst)})
            output = inst.findITerm("GCLK" if master.getName().startswith("ICG") else "Y")
            if output is not None and output.getNet() is not None:
                queue.append((output.getNet(), inst))
    if driver is None:
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isOutputSignal() and inst.getName().startswith("clktrunk_buf_"):
                picture["wires"].append({"kind": "port", "from": [0.0, centre(inst)[1]], "to": centre(inst)})

with open(sys.argv[2], "w") as stream:
    json.dump(picture, stream)
counts = {}
for cell in picture["cells"]:
    counts[cell["kind"]] = counts.get(cell["kind"], 0) + 1
print(f"{len(picture['cells'])} clock cells {counts}, {len(picture['wires'])} driver lines")
