import argparse
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("kit", type=pathlib.Path, help="the kit's standard-cell Verilog folder")
parser.add_argument("out", type=pathlib.Path)
args = parser.parse_args()

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


# the sequential models lose their timing checks, and their functions read the pins in place of the checks' delayed
# copies; a zero-delay run never uses the checks, and Icarus evaluated their conditions at every input change, which
# doubled the time of a scan shift; the function primitives, the notifier among them, stay as the kit has them
def without_timing(text):
    lines = []
    timing = False
    for line in text.splitlines():
        if line.strip().startswith("// Timing"):
            timing = True
        elif timing:
            timing = line.strip() != "endspecify"
        elif re.match(r"\s*wire delayed_\w+(, delayed_\w+)*;", line) and "__bar" not in line:
            continue
        else:
            lines.append(re.sub(r"\bdelayed_(\w+)", r"\1", line))
    return "\n".join(lines) + "\n"


# in a netlist with a clock tree, the zero-delay buffers bring the edge to some flops a few delta cycles after others,
# and a flop whose output changes in the same step can race into a later one; a flop or latch output follows its
# clock 10 ps late (the models' time step), which orders every capture before any launch
def with_output_delay(text):
    return re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #0.01 (\2, ", text, flags=re.MULTILINE)


args.out.mkdir(parents=True, exist_ok=True)
written = 0
for source in sorted(args.kit.glob("asap7sc7p5t_*_RVT_*.v")) + [args.kit / "empty.v"]:
    text = source.read_text()
    if "_SEQ_" in source.name:
        text = with_output_delay(without_timing(text))
    for suffix, flavour in FLAVOURS.items():
        name = source.name.replace("RVT", flavour) if "RVT" in source.name else f"{source.stem}_{flavour}.v"
        (args.out / name).write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
        written += 1
print(f"{written} model files in {args.out}")
