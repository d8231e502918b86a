import argparse
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("top", type=pathlib.Path, help="netlist of srch_top")
parser.add_argument("slice", type=pathlib.Path, help="netlist of srch_slice")
parser.add_argument("out", type=pathlib.Path, help="Verilog module to write")
parser.add_argument("top_synth", type=pathlib.Path, help="synthesized netlist of srch_top, for its hierarchy")
parser.add_argument("top_resets", type=pathlib.Path, help="srch_top's flops with a synchronous reset, from synthesis")
parser.add_argument("slice_synth", type=pathlib.Path, help="synthesized netlist of srch_slice, for its hierarchy")
parser.add_argument("slice_resets", type=pathlib.Path, help="srch_slice's flops with a synchronous reset, from synthesis")
parser.add_argument("--dut", default="srch_tb.dut", help="path of srch_top in the bench")
args = parser.parse_args()

IDENTIFIER = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
MODULE = re.compile(rf"^module {IDENTIFIER}\s*\(")
INSTANCE = re.compile(rf"^\s*{IDENTIFIER}\s+{IDENTIFIER}\s*\(")
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
STATE = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)\w*_ASAP7_75t_\w+$")
CLAMP = re.compile(r"g_slice\[(\d)\]\.u_clamp[./]g_bit\[(\d+)\]\.u_and$")
MEMORY = {"fakeram_256x64": 256, "fakeram7_128x64": 128, "fakeram7_2048x39": 2048}


def read_modules(path):
    modules = {}
    current = None
    for line in path.read_text().splitlines():
        found = MODULE.match(line)
        if found:
            current = modules.setdefault(found.group(1), [])
            continue
        found = INSTANCE.match(line)
        if found and current is not None and found.group(1) not in ("module", "assign", "input", "output", "wire"):
            current.append((found.group(1), found.group(2)))
    return modules


def component(name):
    return name + " " if name.startswith("\\") else name


def key_of(name):
    return name.replace("\\", "").replace(" ", "")


def leaves(modules, module, path, stop, key=""):
    for cell, name in modules[module]:
        here = f"{path}.{component(name)}"
        here_key = f"{key}/{key_of(name)}" if key else key_of(name)
        if cell in modules and cell not in stop:
            yield from leaves(modules, cell, here, stop, here_key)
        else:
            yield cell, here, here_key


def instance_keys(path, top, stop):
    """the hierarchical name of each module of a synthesized netlist, which names each module once"""
    modules = {key_of(module): [(key_of(cell), name) for cell, name in cells]
               for module, cells in read_modules(path).items()}
    keys = {top: ""}
    pending = [top]
    while pending:
        module = pending.pop()
        for cell, name in modules[module]:
            if cell in modules and cell not in stop:
                if cell in keys:
                    raise SystemExit(f"{path}: module {cell} has more than one instance")
                keys[cell] = f"{keys[module]}/{key_of(name)}" if keys[module] else key_of(name)
                pending.append(cell)
    return keys


def reset_keys(resets, synth, top, stop):
    """the flat names of the flops that synthesis lists as having a synchronous reset"""
    keys = instance_keys(synth, top, stop)
    names = []
    for line in resets.read_text().splitlines():
        module, _, flop = line.strip().partition("/")
        if not flop or module not in keys:
            raise SystemExit(f"{resets}: cannot place {line!r} in {synth}")
        names.append(f"{keys[module]}/{key_of(flop)}" if keys[module] else key_of(flop))
    if not names:
        raise SystemExit(f"{resets} lists no flops")
    return names


def pick(flops, names, what):
    by_key = {key: path for path, key in flops}
    missing = [name for name in names if name not in by_key]
    if missing:
        raise SystemExit(f"{len(missing)} {what} flops with a reset are not in the netlist, such as {missing[:3]}")
    return [by_key[name] for name in names]


modules = read_modules(args.top)
modules.update(read_modules(args.slice))

top_leaves = list(leaves(modules, "srch_top", args.dut, {"srch_slice"}))
top_flops = [path for cell, path, key in top_leaves if FLOP.match(cell)]
slices = [path for cell, path, key in top_leaves if cell == "srch_slice"]
slice_state = list(leaves(modules, "srch_slice", "", set()))
cells = [path for cell, path, key in slice_state if STATE.match(cell)]
memories = [(path, MEMORY[cell]) for cell, path, key in slice_state if cell in MEMORY]

# the flops with a synchronous reset, each of which must be known once its reset has acted
top_resets = pick([(path, key) for cell, path, key in top_leaves if FLOP.match(cell)],
                  reset_keys(args.top_resets, args.top_synth, "srch_top", {"srch_slice"}), "top")
slice_resets = pick([(path, key) for cell, path, key in slice_state if FLOP.match(cell)],
                    reset_keys(args.slice_resets, args.slice_synth, "srch_slice", set()), "slice")
if not top_flops or len(slices) != 4 or not cells or len(memories) != 3:
    raise SystemExit(f"found {len(top_flops)} top flops, {len(slices)} slices, {len(cells)} slice cells and {len(memories)} "
                     "slice memories")

# the clamp gates of each slice by bit, pin A taking the slice's output and pin B the enable
clamps = [{} for _ in slices]
for cell, path, key in top_leaves:
    found = CLAMP.search(path.replace(" ", "").replace("\\", ""))
    if found and cell.startswith("AND2"):
        clamps[int(found.group(1))][int(found.group(2))] = path
clamp_bits = len(clamps[0])
if not clamp_bits or any(sorted(bits) != list(range(clamp_bits)) for bits in clamps):
    raise SystemExit(f"found clamp gates {[len(bits) for bits in clamps]} for the four slices")

lines = ["module srch_power_state;", ""]
lines.append(f"  localparam int TOP_REGISTERS = {len(top_flops)};")
lines.append(f"  localparam int SLICE_CELLS = {len(cells)};")
lines.append(f"  localparam int SLICE_WORDS = {sum(words for _, words in memories)};")
lines.append(f"  localparam int CLAMP_BITS = {clamp_bits};")
lines.append(f"  localparam int TOP_RESETS = {len(top_resets)};")
lines.append(f"  localparam int SLICE_RESETS = {len(slice_resets)};")
lines.append("")
lines.append(f"  wire [{len(top_flops) - 1}:0] top_state = {{")
lines.append(",\n".join(f"    {path}.QN" for path in reversed(top_flops)))
lines.append("  };")
lines.append("")
lines.append(f"  wire [{len(top_resets) - 1}:0] top_reset_state = {{")
lines.append(",\n".join(f"    {path}.QN" for path in reversed(top_resets)))
lines.append("  };")
lines.append("")
lines.append(f"  wire [{4 * len(slice_resets) - 1}:0] slice_reset_state = {{")
lines.append(",\n".join(f"    {root}{path}.QN" for root in reversed(sorted(slices)) for path in reversed(slice_resets)))
lines.append("  };")
lines.append("")
lines.append(f"  wire [{4 * clamp_bits - 1}:0] clamp_out = {{")
lines.append(",\n".join(f"    {bits[bit]}.Y" for bits in reversed(clamps) for bit in reversed(range(clamp_bits))))
lines.append("  };")
lines.append("")
lines.append("  srch_power_x #(")
lines.append(f"    .REGISTERS({len(top_flops)}),")
lines.append(f"    .CLAMP_BITS({clamp_bits}),")
lines.append(f"    .TOP_RESETS({len(top_resets)}),")
lines.append(f"    .SLICE_RESETS({len(slice_resets)})")
lines.append("  ) u_check (")
lines.append("    .top_state(top_state),")
lines.append("    .top_reset_state(top_reset_state),")
lines.append("    .slice_reset_state(slice_reset_state),")
lines.append("    .clamp_out(clamp_out)")
lines.append("  );")
lines.append("")

lines.append("  function automatic string register_name(input int index);")
lines.append("    case (index)")
for index, path in enumerate(top_flops):
    name = path.removeprefix(args.dut + ".").replace(" ", "").replace("\\", "")
    lines.append(f'      {index}: return "{name}";')
lines.append('      default: return "none";')
lines.append("    endcase")
lines.append("  endfunction")
lines.append("")

for function, names, what in (("top_reset_name", top_resets, "top"), ("slice_reset_name", slice_resets, "slice")):
    lines.append(f"  function automatic string {function}(input int index);")
    lines.append("    case (index)")
    for index, path in enumerate(names):
        name = path.removeprefix(args.dut + ".").removeprefix(".").replace(" ", "").replace("\\", "")
        lines.append(f'      {index}: return "{name}";')
    lines.append('      default: return "none";')
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")

# a change of a cell's timing notifier sets its state unknown, as a timing violation would
lines.append("  task automatic inject(input int slice);")
lines.append("    case (slice)")
for index, root in enumerate(sorted(slices)):
    lines.append(f"      {index}: begin")
    for path in cells:
        lines.append(f"        {root}{path}.notifier = {root}{path}.notifier === 1'b1 ? 1'b0 : 1'b1;")
    for path, words in memories:
        lines.append(f"        for (int word = 0; word < {words}; word++) begin")
        lines.append(f"          {root}{path}.mem[word] = 'x;")
        lines.append("        end")
    lines.append("      end")
lines.append("      default: begin")
lines.append("      end")
lines.append("    endcase")
lines.append("  endtask")
lines.append("")
# the bad input: one clamp of slice 0 passes the slice's output whatever its enable
lines.append("  task automatic hold_open(input int bit_index);")
lines.append("    case (bit_index)")
for bit in range(clamp_bits):
    lines.append(f"      {bit}: force {clamps[0][bit]}.Y = {clamps[0][bit]}.A;")
lines.append("      default: begin")
lines.append("      end")
lines.append("    endcase")
lines.append("  endtask")
lines.append("")
lines.append("endmodule")
args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text("\n".join(lines) + "\n")
print(f"{len(top_flops)} top registers, {len(top_resets)} with a reset; {len(cells)} cells, {len(slice_resets)} flops with a "
      f"reset, {sum(w for _, w in memories)} memory words and {clamp_bits} clamps for each of {len(slices)} slices")
