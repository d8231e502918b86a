import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("upf", help="power intent of the top")
parser.add_argument("netlist", help="flat netlist of srch_top")
parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every cell and macro in the netlist")
parser.add_argument("--top", default="srch_top")
args = parser.parse_args()

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    if not passed:
        failures.append(name)


def stop(text):
    print(f"FAIL  {text}")
    sys.exit(1)


# power intent
def tcl_words(command):
    words = []
    position = 0
    while position < len(command):
        if command[position].isspace():
            position += 1
        elif command[position] == "{":
            depth = 0
            for end in range(position, len(command)):
                depth += {"{": 1, "}": -1}.get(command[end], 0)
                if depth == 0:
                    break
            if depth:
                raise ValueError(f"unbalanced braces in: {command}")
            words.append(command[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(command) and not command[end].isspace():
                end += 1
            word = command[position:end]
            if "[" in word or "$" in word or '"' in word:
                raise ValueError(f"substitution in: {command}")
            words.append(word)
            position = end
    return words


def options(words, flags=()):
    found = {}
    key = None
    for word in words[1:]:
        if word.startswith("-") and not re.fullmatch(r"-?[0-9.]+", word):
            key = word[1:]
            found[key] = True if key in flags else None
            if key in flags:
                key = None
        elif key is None:
            found.setdefault("", []).append(word)
        else:
            found[key] = word
            key = None
    return found


# the commands read, and those read past
known = {"create_power_domain", "set_domain_supply_net", "set_isolation", "use_interface_cell", "upf_version",
         "set_design_top", "create_supply_port", "create_supply_net", "connect_supply_net", "add_port_state",
         "create_pst", "add_pst_state", "set_level_shifter"}
commands = []
text = re.sub(r"\\\n", " ", open(args.upf).read())
for number, line in enumerate(text.splitlines(), 1):
    line = line.strip()
    if not line or line.startswith("#"):
        continue
    try:
        words = tcl_words(line)
    except ValueError as error:
        stop(f"upf line {number}: {error}")
    if words[0] not in known:
        stop(f"upf line {number}: {words[0]} is not read by this check")
    commands.append(words)

domains = {}
supplies = {}
strategies = {}
cells = {}
for words in commands:
    if words[0] == "create_power_domain":
        found = options(words, flags=("include_scope",))
        domains[found[""][0]] = found.get("elements", "").split() if "elements" in found else None
    elif words[0] == "set_domain_supply_net":
        found = options(words)
        supplies[found[""][0]] = (found["primary_power_net"], found["primary_ground_net"])
    elif words[0] == "set_isolation":
        found = options(words)
        strategies[found[""][0]] = found
    elif words[0] == "use_interface_cell":
        found = options(words)
        cells[found["strategy"]] = found["lib_cells"].split()

switched = [name for name, elements in domains.items() if elements]
always_on = [name for name, elements in domains.items() if elements is None]
if len(switched) != 1 or len(always_on) != 1:
    stop(f"upf domains {sorted(domains)}: one top domain and one slice domain expected")
slice_domain = switched[0]
top_power = supplies[always_on[0]][0]
slice_power = supplies[slice_domain][0]
print(f"      {slice_domain} on {slice_power}: {' '.join(domains[slice_domain])}; {always_on[0]} on {top_power}")

# each slice by the strategy that names it
isolation = {}
for name, found in strategies.items():
    elements = found.get("elements", "").split()
    good = (found.get("domain") == slice_domain and found.get("applies_to") == "outputs"
            and found.get("clamp_value") == "0" and found.get("location") == "parent"
            and found.get("isolation_power_net") == top_power and found.get("isolation_sense") == "high"
            and len(elements) == 1 and name in cells)
    check(f"upf {name}", good, f"{elements} clamped to {found.get('clamp_value')} on {found.get('isolation_power_net')} "
          f"by {cells.get(name)} while {found.get('isolation_signal')} is {found.get('isolation_sense')}")
    for element in elements:
        if element in isolation:
            check(f"upf {element}", False, "named by two strategies")
        isolation[element] = (found.get("isolation_signal"), cells.get(name, []))
for element in domains[slice_domain]:
    if element not in isolation:
        check(f"upf {element}", False, "no isolation strategy")


# cell pins by direction, from the LEFs
directions = collections.defaultdict(dict)
uses = collections.defaultdict(dict)
for path in args.lef:
    macro = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and pin:
            directions[macro][pin] = words[1]
        elif words[0] == "USE" and pin:
            uses[macro][pin] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None


# flat netlist
def verilog_tokens(text):
    pattern = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|([0-9]+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([0-9]+)|(\S)")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in pattern.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield "id", escaped
        elif name is not None:
            yield "id", name
        elif constant is not None:
            yield "const", constant
        elif number is not None:
            yield "num", number
        else:
            yield "sym", symbol


tokens = list(verilog_tokens(open(args.netlist).read()))
position = 0


def peek():
    return tokens[position] if position < len(tokens) else ("end", "")


def take(kind=None, value=None):
    global position
    token = peek()
    if (kind and token[0] != kind) or (value and token[1] != value):
        stop(f"netlist: {kind or ''} {value or ''} expected at token {position}, found {token[1]!r}")
    position += 1
    return token[1]


vectors = {}
ports = {}
instances = []
aliases = []


def expression():
    # a list of bits, most significant first
    if peek() == ("sym", "{"):
        take()
        bits = []
        while True:
            bits.extend(expression())
            if peek() == ("sym", "}"):
                take()
                return bits
            take("sym", ",")
    if peek()[0] == "const":
        value = take()
        width, digits = value.split("'")
        return [f"const:{digits[1:]}"] * int(width)
    name = take("id")
    if peek() == ("sym", "["):
        take()
        high = int(take("num"))
        low = high
        if peek() == ("sym", ":"):
            take()
            low = int(take("num"))
        take("sym", "]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if name in vectors:
        high, low = vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


take("id", "module")
if take("id") != args.top:
    stop(f"netlist: the first module is not {args.top}")
while peek() != ("sym", ";"):
    take()
take()
while peek() != ("id", "endmodule"):
    kind, word = peek()
    if word in ("input", "output", "inout", "wire"):
        take()
        span = None
        if peek() == ("sym", "["):
            take()
            high = int(take("num"))
            take("sym", ":")
            low = int(take("num"))
            take("sym", "]")
            span = (high, low)
        while True:
            name = take("id")
            if span:
                vectors[name] = span
            if word != "wire":
                ports[name] = word
            if peek() == ("sym", ";"):
                take()
                break
            take("sym", ",")
    elif word == "assign":
        take()
        left = expression()
        take("sym", "=")
        right = expression()
        take("sym", ";")
        if len(left) != len(right):
            stop(f"netlist: assign of {len(right)} bits to {len(left)}")
        aliases.extend(zip(left, right))
    elif kind == "id":
        cell = take()
        name = take("id")
        take("sym", "(")
        pins = {}
        while peek() != ("sym", ")"):
            take("sym", ".")
            pin = take("id")
            take("sym", "(")
            bits = expression() if peek() != ("sym", ")") else []
            take("sym", ")")
            pins[pin] = bits
            if peek() == ("sym", ","):
                take()
        take("sym", ")")
        take("sym", ";")
        instances.append((cell, name, pins))
    else:
        stop(f"netlist: unexpected {word!r} at token {position}")

# one name a net, assigns joined
parent = {}


def root(net):
    while parent.get(net, net) != net:
        net = parent[net]
    return net


for left, right in aliases:
    parent[root(left)] = root(right)

# pins of the macros are bits of a bus, most significant first
instance_pins = {}
drivers = collections.defaultdict(list)
loads = collections.defaultdict(list)
for cell, name, pins in instances:
    if cell not in directions:
        stop(f"netlist: cell {cell} of {name} is in none of the LEFs")
    bits_of = {}
    for pin, bits in pins.items():
        if len(bits) == 1 and pin in directions[cell]:
            bits_of[pin] = bits[0]
            continue
        indices = sorted((int(match.group(1)) for lef_pin in directions[cell]
                          for match in [re.fullmatch(re.escape(pin) + r"\[([0-9]+)\]", lef_pin)] if match), reverse=True)
        if len(indices) != len(bits):
            stop(f"netlist: {name}.{pin} has {len(bits)} bits, {cell}'s LEF {len(indices)}")
        for index, bit in zip(indices, bits):
            bits_of[f"{pin}[{index}]"] = bit
    instance_pins[name] = (cell, bits_of)
    for pin, net in bits_of.items():
        if net.startswith("const:"):
            continue
        direction = directions[cell].get(pin)
        if direction == "OUTPUT":
            drivers[root(net)].append((name, pin))
        elif direction == "INPUT":
            loads[root(net)].append((name, pin))
        else:
            loads[root(net)].append((name, pin))
            drivers[root(net)].append((name, pin))
for port, direction in ports.items():
    bits = [f"{port}[{index}]" for index in range(min(vectors[port]), max(vectors[port]) + 1)] if port in vectors else [port]
    for bit in bits:
        if direction == "input":
            drivers[root(bit)].append(("port", bit))
        else:
            loads[root(bit)].append(("port", bit))

print(f"      netlist: {len(instances)} instances, {len(ports)} ports")


# the registers and ports behind a pin, through combinational cells
def sources(net, depth=0, seen=None):
    seen = set() if seen is None else seen
    found = set()
    if net in seen:
        return found
    seen.add(net)
    if depth > 24:
        return {("deep", net)}
    for name, pin in drivers.get(net, []):
        if name == "port":
            found.add(("port", pin))
            continue
        cell, bits = instance_pins[name]
        if "CLK" in directions[cell] or any(use == "CLOCK" for use in uses[cell].values()):
            found.add(("register", name))
            continue
        if not any(direction == "INPUT" for direction in directions[cell].values()):
            found.add(("constant", name))
            continue
        for input_pin, input_net in bits.items():
            if directions[cell].get(input_pin) == "INPUT" and not input_net.startswith("const:"):
                found |= sources(root(input_net), depth + 1, seen)
    if not drivers.get(net):
        found.add(("undriven", net))
    return found


# every slice output reaches the top through one clamp of its own slice, whose other input comes from that slice's
# isolation register, and test_mode alone beside it
slices = [name for cell, name, pins in instances if name in domains[slice_domain]]
check("slices", sorted(slices) == sorted(domains[slice_domain]),
      f"{len(slices)} of {slice_domain}'s {len(domains[slice_domain])} elements in the netlist")
for element in sorted(slices):
    cell, bits = instance_pins[element]
    index = re.search(r"([0-9]+)$", element).group(1)
    scope = f"g_slice[{index}].u_clamp/"
    signal, clamp_cells = isolation.get(element, (None, []))
    register = f"{signal}_reg"
    expected = {("register", register), ("port", "test_mode")}
    outputs = 0
    faults = []
    for pin in sorted(directions[cell]):
        direction = directions[cell][pin]
        use = uses[cell].get(pin, "SIGNAL")
        if use in ("POWER", "GROUND"):
            # the slice's own rails, connected by the grid and not by the netlist
            continue
        if direction == "INPUT":
            # inputs come from the top and need no isolation; clk among them, from the slice's clock gate
            continue
        if direction != "OUTPUT":
            faults.append(f"{element}/{pin} is {direction}, which no clamp can isolate")
            continue
        outputs += 1
        net = bits.get(pin)
        if net is None or net.startswith("const:"):
            faults.append(f"{element}/{pin} is not connected")
            continue
        net = root(net)
        others = [driver for driver in drivers[net] if driver != (element, pin)]
        if others:
            faults.append(f"{element}/{pin} shares its net {net} with the drivers {others}")
        # buffers ahead of the clamp stand on VDD with an input that floats while VDDS is off; they are followed to
        # the clamp so that its enable is judged too
        buffers = []
        while len(loads[net]) == 1 and loads[net][0][0] != "port":
            load, load_pin = loads[net][0]
            load_cell, load_bits = instance_pins[load]
            if not re.match(r"(BUF|HB)", load_cell):
                break
            buffers.append(f"{load_cell} {load}")
            net = root(load_bits.get("Y", "const:"))
        if buffers:
            faults.append(f"{element}/{pin} passes {', '.join(buffers)} before its clamp")
        if len(loads[net]) != 1:
            faults.append(f"{element}/{pin} reaches {len(loads[net])} loads, {loads[net][:4]}, one clamp expected")
            continue
        load, load_pin = loads[net][0]
        load_cell = instance_pins[load][0] if load != "port" else "port"
        if load == "port" or not load.startswith(scope) or load_pin != "A" or not load_cell.startswith("AND2"):
            faults.append(f"{element}/{pin} reaches {load_cell} {load}/{load_pin} and no clamp of {scope}")
            continue
        if load_cell not in clamp_cells:
            faults.append(f"{element}/{pin} is clamped by {load_cell} {load}, not by the UPF's {' '.join(clamp_cells)}")
        enable = root(instance_pins[load][1].get("B", "const:"))
        behind = sources(enable)
        if behind != expected:
            faults.append(f"{load}/B comes from {sorted(behind)}, not from {register} and test_mode alone")
    for fault in faults[:20]:
        print(f"      {fault}")
    if len(faults) > 20:
        print(f"      and {len(faults) - 20} more")
    clamps = sum(1 for name, (kind, _) in instance_pins.items() if name.startswith(scope) and kind.startswith("AND2"))
    check(f"isolation {element}", not faults and clamps == outputs,
          f"{outputs} outputs, {clamps} cells in {scope}, {len(faults)} faults, enable from {register}")

if failures:
    print(f"FAIL  power intent: {len(failures)} checks failed")
    sys.exit(1)
print("PASS  power intent: every slice output clamped by its own isolation register")
