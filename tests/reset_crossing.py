# Registers that outlive the core reset

import argparse
import json
import sys
from collections import defaultdict

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
              "$dffsr", "$dffsre"}
SAMPLED_PINS = ("D", "EN", "SRST")
ASYNC_PINS = ("ARST", "ALOAD", "AD", "SET", "CLR")
BITWISE_TYPES = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor"}
CARRY_TYPES = {"$add", "$sub", "$neg"}
SINK_TYPES = {"$check", "$print", "$assert", "$assume", "$cover", "$scopeinfo"}

parser = argparse.ArgumentParser()
parser.add_argument("names", help="netlist after proc and flatten (write_json)")
parser.add_argument("netlist", help="the same after opt (write_json)")
parser.add_argument("exceptions", help="group, a tab and the reason, one a line")
parser.add_argument("--top", required=True)
parser.add_argument("--core-clock", required=True)
parser.add_argument("--core-reset", required=True)
parser.add_argument("--reset", action="append", default=[])
parser.add_argument("--macro", action="append", default=[])
options = parser.parse_args()
sys.setrecursionlimit(20000)


def say(message):
    print(f"crossing: {message}", flush=True)


def stop(message):
    print(f"CHECK reset-crossing: FAIL {message}", flush=True)
    sys.exit(1)


def load(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        stop(f"{path} does not read: {error}")
    module = design.get("modules", {}).get(options.top)
    if module is None:
        stop(f"{path} has no module {options.top}")
    return module


def public_names(module):
    names = defaultdict(list)
    for name, net in module["netnames"].items():
        if name.startswith("$"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].append((name, index))
    return names


def shortest(labels):
    return min(labels, key=lambda entry: (entry[0].count("."), len(entry[0]), entry[0]))


def variable(name):
    while name.endswith("]") and "[" in name.rsplit(".", 1)[-1]:
        name = name[:name.rindex("[")]
    return name


def param(cell, name):
    text = cell.get("parameters", {}).get(name, "0")
    try:
        return int(text, 2) if isinstance(text, str) else int(text)
    except ValueError:
        stop(f"parameter {name} of a {cell['type']} cell reads '{text}'")


def listed(items, limit=3):
    items = sorted(items)
    more = f", +{len(items) - limit}" if len(items) > limit else ""
    return ", ".join(items[:limit]) + more


# Read the exceptions
exceptions = {}
try:
    with open(options.exceptions) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            group, tab, reason = line.partition("\t")
            if not tab or not group.strip() or not reason.strip():
                stop(f"unparsed exception line '{line}'")
            exceptions[group.strip()] = reason.strip()
except OSError as error:
    stop(f"{options.exceptions} does not read: {error}")
say(f"{len(exceptions)} exception(s) read from {options.exceptions}")

# Name each register after the variable that it drives, before opt slices and renames the flops
first = load(options.names)
first_names = public_names(first)
register_of = {}
first_cells = 0
first_bits = 0
for name, cell in first["cells"].items():
    if cell["type"] not in FLOP_TYPES:
        continue
    first_cells += 1
    first_bits += len(cell["connections"]["Q"])
    if name.startswith("$driver$"):
        for bit in cell["connections"]["Q"]:
            for label in first_names.get(bit, []):
                register_of[label] = variable(name[len("$driver$"):])
say(f"{options.names}: {first_cells} flop cells, {first_bits} bits, after proc and flatten")

# Read the optimized netlist
module = load(options.netlist)
cells = module["cells"]
names = public_names(module)
inputs = {}
outputs = defaultdict(list)
for name, port in module["ports"].items():
    for index, bit in enumerate(port["bits"]):
        if not isinstance(bit, int):
            continue
        if port["direction"] == "input":
            inputs[bit] = name
        elif port["direction"] == "output":
            outputs[bit].append(name)
        else:
            stop(f"port {name} is {port['direction']}")
for port in [options.core_clock, options.core_reset] + options.reset:
    if port not in module["ports"] or module["ports"][port]["direction"] != "input":
        stop(f"{options.top} has no input {port}")

# Sort the cells
driver = {}
loads = defaultdict(list)
flops = {}
gates = {}
macros = {}
combinational = {}
unsupported = []
for name, cell in cells.items():
    kind = cell["type"]
    directions = cell.get("port_directions")
    if directions is None:
        stop(f"cell {name} ({kind}) has no pin directions")
    for pin, bits in cell["connections"].items():
        direction = directions.get(pin)
        for index, bit in enumerate(bits):
            if not isinstance(bit, int):
                continue
            if direction == "output":
                if bit in driver or bit in inputs:
                    stop(f"net bit {bit} has two drivers, one of them {name} pin {pin}")
                driver[bit] = (name, pin, index)
            elif direction == "input":
                loads[bit].append((name, pin, index))
            else:
                stop(f"pin {pin} of {name} ({kind}) is {direction}")
    if kind in FLOP_TYPES:
        flops[name] = cell
    elif kind in SINK_TYPES:
        continue
    elif kind.startswith(("$_", "$mem")) or "latch" in kind or kind in ("$sr", "$ff", "$anyinit"):
        unsupported.append(f"{name} ({kind})")
    elif kind.startswith("$"):
        combinational[name] = cell
    elif {"CLK", "GATE", "GCLK"} <= set(cell["connections"]):
        gates[name] = cell
    elif kind in options.macro:
        macros[name] = cell
    else:
        unsupported.append(f"{name} ({kind})")
if unsupported:
    stop(f"{len(unsupported)} cell(s) of no class that this check knows: {listed(unsupported, 8)}")
say(f"{options.netlist}: {len(flops)} flop cells, {len(gates)} clock gates, {len(macros)} macros, "
    f"{len(combinational)} logic cells after opt")

# Join the logic bit by bit, through one node a cell where every input reaches every output
forward = defaultdict(list)
backward = defaultdict(list)


def join(source, target):
    if isinstance(source, int) and isinstance(target, int):
        forward[source].append(target)
        backward[target].append(source)


def aligned(bits, index, signed):
    if index < len(bits):
        return [bits[index]]
    return [bits[-1]] if signed and bits else []


for name, cell in combinational.items():
    kind = cell["type"]
    connections = cell["connections"]
    directions = cell["port_directions"]
    result = [bit for pin, bits in connections.items() if directions[pin] == "output" for bit in bits]
    if not result:
        continue
    a = connections.get("A", [])
    b = connections.get("B", [])
    s = connections.get("S", [])
    if kind in BITWISE_TYPES and "Y" in connections:
        for index, bit in enumerate(connections["Y"]):
            for source in aligned(a, index, param(cell, "A_SIGNED")) + aligned(b, index, param(cell, "B_SIGNED")):
                join(source, bit)
    elif kind == "$mux":
        for index, bit in enumerate(connections["Y"]):
            for source in [a[index], b[index]] + s:
                join(source, bit)
    elif kind == "$bwmux":
        for index, bit in enumerate(connections["Y"]):
            for source in [a[index], b[index], s[index]]:
                join(source, bit)
    elif kind in ("$pmux", "$bmux"):
        width = len(connections["Y"])
        choices = b if kind == "$pmux" else a
        for index, bit in enumerate(connections["Y"]):
            for source in choices[index::width] + s + (a[index:index + 1] if kind == "$pmux" else []):
                join(source, bit)
    elif kind in CARRY_TYPES:
        for index, bit in enumerate(connections["Y"]):
            for source in a[:index + 1] + b[:index + 1]:
                join(source, bit)
            if param(cell, "A_SIGNED") and index >= len(a) and a:
                join(a[-1], bit)
            if param(cell, "B_SIGNED") and index >= len(b) and b:
                join(b[-1], bit)
    else:
        hub = ("cell", name)
        for pin, bits in connections.items():
            if directions[pin] == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        forward[bit].append(hub)
                        backward[hub].append(bit)
        for bit in result:
            if isinstance(bit, int):
                forward[hub].append(bit)
                backward[bit].append(hub)


def pins(cell, chosen):
    return [bit for pin in chosen for bit in cell["connections"].get(pin, []) if isinstance(bit, int)]


# Trace a clock pin back through clock gates and buffers to a port
def clock_root(bit):
    path = []
    while True:
        if not isinstance(bit, int):
            return "constant", path
        if bit in inputs:
            return inputs[bit], path
        if bit not in driver:
            return "undriven", path
        name, pin, index = driver[bit]
        if name in gates:
            path.append(name)
            bit = gates[name]["connections"]["CLK"][0]
        elif name in combinational and cells[name]["type"] in ("$buf", "$pos"):
            bit = cells[name]["connections"]["A"][index]
        else:
            return f"logic ({name})", path


# Find each reset's nets: behind an asynchronous pin and ahead of the reset port
def async_closure():
    seen = set()
    stack = [bit for cell in flops.values() for bit in pins(cell, ASYNC_PINS)]
    while stack:
        node = stack.pop()
        if node in seen:
            continue
        seen.add(node)
        if isinstance(node, int) and node in driver and driver[node][0] in flops:
            stack.extend(pins(flops[driver[node][0]], SAMPLED_PINS + ASYNC_PINS))
        else:
            stack.extend(backward.get(node, []))
    return seen


def port_closure(port):
    seen = set()
    stack = [bit for bit in module["ports"][port]["bits"] if isinstance(bit, int)]
    while stack:
        node = stack.pop()
        if node in seen:
            continue
        seen.add(node)
        stack.extend(forward.get(node, []))
        if isinstance(node, int):
            for name, pin, index in loads.get(node, []):
                if name in flops and pin in SAMPLED_PINS + ASYNC_PINS:
                    stack.extend(pins(flops[name], ("Q",)))
    return seen


def label_of(bit):
    if bit in inputs:
        return inputs[bit]
    if not names.get(bit):
        return f"net bit {bit}"
    name, index = shortest(names[bit])
    return name if len(module["netnames"][name]["bits"]) == 1 else f"{name}[{index}]"


behind_async = async_closure()
reset_nets = {}
for port in [options.core_reset] + options.reset:
    reset_nets[port] = {node for node in port_closure(port) & behind_async if isinstance(node, int)}
    labels = {variable(label_of(bit)) for bit in reset_nets[port]}
    say(f"reset nets traced from {port}: {len(reset_nets[port])} bits, {' '.join(sorted(labels))}")
core_nets = reset_nets[options.core_reset]


# Group the registers by the variable that each drives
def group_of(name, cell):
    found = {register_of[label] for bit in cell["connections"]["Q"] for label in names.get(bit, [])
             if label in register_of}
    if len(found) == 1:
        return found.pop()
    if name.startswith("$driver$"):
        return variable(name[len("$driver$"):])
    labels = [label for bit in cell["connections"]["Q"] for label in names.get(bit, [])]
    return variable(shortest(labels)[0]) if labels else name


group_cells = defaultdict(list)
owner = {}
flop_class = {}
untraced = []
for name, cell in flops.items():
    root, path = clock_root(cell["connections"]["CLK"][0])
    if root not in module["ports"]:
        untraced.append(f"{name} (clock from {root})")
    domain = root if param(cell, "CLK_POLARITY") else f"{root} falling"
    async_bits = pins(cell, ASYNC_PINS)
    reset = "no reset"
    if async_bits:
        reset = next((f"{port} reset" for port in [options.core_reset] + options.reset
                      if any(bit in reset_nets[port] for bit in async_bits)), "other reset")
        if reset == "other reset":
            untraced.append(f"{name} (asynchronous pin from no reset port)")
    if reset == f"{options.core_reset} reset" and any(bit in core_nets for bit in pins(cell, ("Q",))):
        reset = f"{options.core_reset} reset, its own synchronizer"
    group = group_of(name, cell)
    group_cells[group].append(name)
    owner[name] = group
    flop_class[name] = (domain, reset, path)
for name, cell in macros.items():
    clocks = [bit for pin, bits in cell["connections"].items()
              if pin.endswith("CLK") and cell["port_directions"][pin] == "input" for bit in bits]
    traced = [clock_root(bit) for bit in clocks]
    roots = {root for root, path in traced} - {"constant"}
    if len(roots) != 1 or not roots <= set(module["ports"]):
        untraced.append(f"{name} (clocks {sorted(roots)})")
    path = [gate for root, on_path in traced if root != "constant" for gate in on_path]
    group_cells[name].append(name)
    owner[name] = name
    flop_class[name] = (min(roots) if roots else "none", "SRAM macro", path)
if untraced:
    stop(f"{len(untraced)} register(s) whose clock or reset cannot be traced: {listed(untraced, 8)}")


def core_cleared(name):
    return flop_class[name][1].startswith(f"{options.core_reset} reset")


# Count the registers by class
counts = defaultdict(lambda: [0, 0, set()])
for name, (domain, reset, path) in flop_class.items():
    key = f"{domain}, {reset}"
    counts[key][0] += 1
    counts[key][1] += len(flops[name]["connections"]["Q"]) if name in flops else 1
    counts[key][2].add(owner[name])
say(f"registers by clock and reset after opt ({options.core_clock} includes its gated clocks):")
say(f"  {'class':44s} {'cells':>6s} {'bits':>7s} {'groups':>7s}")
for key in sorted(counts):
    cells_count, bits_count, groups = counts[key]
    say(f"  {key:44s} {cells_count:6d} {bits_count:7d} {len(groups):7d}")


# Evaluate the logic while the core reset is asserted. Registers that it clears hold their reset
# values, and every other register, macro and input is unknown.
def reset_value(name, index):
    cell = flops[name]
    if not core_cleared(name):
        return None
    if cell["type"] in ("$adff", "$adffe"):
        text = cell["parameters"]["ARST_VALUE"]
        text = text if isinstance(text, str) else format(text, "b")
        text = text.rjust(len(cell["connections"]["Q"]), "0")
        return {"0": 0, "1": 1}.get(text[len(text) - 1 - index])
    if cell["type"] in ("$aldff", "$aldffe"):
        return value(cell["connections"]["AD"][index])
    return None


def both(first, second):
    if first == 0 or second == 0:
        return 0
    return 1 if first == 1 and second == 1 else None


def either(first, second):
    if first == 1 or second == 1:
        return 1
    return 0 if first == 0 and second == 0 else None


def invert(bit):
    return None if bit is None else 1 - bit


def fold(function, bits, start):
    result = start
    for bit in bits:
        result = function(result, bit)
    return result


def merge(choices):
    return [bits[0] if all(bit == bits[0] for bit in bits) else None for bits in zip(*choices)]


cell_values = {}
bit_values = {}


def evaluate(name):
    if name in cell_values:
        return cell_values[name]
    cell = cells[name]
    kind = cell["type"]
    connections = cell["connections"]
    width = len(connections.get("Y", []))

    def word(pin, size, signed):
        bits = [value(bit) for bit in connections.get(pin, [])]
        fill = bits[-1] if signed and bits else 0
        return (bits + [fill] * max(0, size - len(bits)))[:size]

    signed = param(cell, "A_SIGNED") and param(cell, "B_SIGNED")
    single = "unknown"
    result = [None] * width
    if kind in ("$pos", "$buf"):
        result = word("A", width, param(cell, "A_SIGNED"))
    elif kind == "$not":
        result = [invert(bit) for bit in word("A", width, param(cell, "A_SIGNED"))]
    elif kind in ("$and", "$or", "$xor", "$xnor"):
        a = word("A", width, param(cell, "A_SIGNED"))
        b = word("B", width, param(cell, "B_SIGNED"))
        for index in range(width):
            if kind == "$and":
                result[index] = both(a[index], b[index])
            elif kind == "$or":
                result[index] = either(a[index], b[index])
            elif a[index] is not None and b[index] is not None:
                result[index] = a[index] ^ b[index] ^ (kind == "$xnor")
    elif kind in ("$reduce_and", "$reduce_or", "$reduce_bool", "$logic_not"):
        a = [value(bit) for bit in connections["A"]]
        single = fold(both, a, 1) if kind == "$reduce_and" else fold(either, a, 0)
        single = invert(single) if kind == "$logic_not" else single
    elif kind in ("$logic_and", "$logic_or"):
        a = fold(either, [value(bit) for bit in connections["A"]], 0)
        b = fold(either, [value(bit) for bit in connections["B"]], 0)
        single = both(a, b) if kind == "$logic_and" else either(a, b)
    elif kind in ("$eq", "$ne"):
        size = max(len(connections["A"]), len(connections["B"]))
        pairs = list(zip(word("A", size, signed), word("B", size, signed)))
        if any(x is not None and y is not None and x != y for x, y in pairs):
            single = 0
        elif all(x is not None and x == y for x, y in pairs):
            single = 1
        else:
            single = None
        single = invert(single) if kind == "$ne" else single
    elif kind == "$mux":
        select = value(connections["S"][0])
        a, b = word("A", width, False), word("B", width, False)
        result = a if select == 0 else b if select == 1 else merge([a, b])
    elif kind == "$pmux":
        a = word("A", width, False)
        b = [value(bit) for bit in connections["B"]]
        select = [value(bit) for bit in connections["S"]]
        live = [b[index * width:(index + 1) * width] for index, bit in enumerate(select) if bit != 0]
        if not live:
            result = a
        elif len(live) == 1 and 1 in select:
            result = live[0]
        else:
            result = merge(live + [a])
    if single != "unknown":
        result = [single] + [0] * (width - 1)
    cell_values[name] = result
    return result


def value(bit):
    if not isinstance(bit, int):
        return {"0": 0, "1": 1}.get(bit)
    if bit in bit_values:
        return bit_values[bit]
    result = None
    if bit not in inputs and bit in driver:
        name, pin, index = driver[bit]
        if name in flops and pin == "Q":
            result = reset_value(name, index)
        elif name in combinational and pin == "Y":
            result = evaluate(name)[index]
    bit_values[bit] = result
    return result


# Collect the core reset's registers and nets in a group's load cone, gate enables included
def load_cone(members):
    stack = []
    for name in members:
        if name in flops:
            stack += pins(flops[name], SAMPLED_PINS)
        else:
            cell = macros[name]
            stack += [bit for pin, bits in cell["connections"].items()
                      if cell["port_directions"][pin] == "input" and not pin.endswith("CLK")
                      for bit in bits if isinstance(bit, int)]
        for gate in flop_class[name][2]:
            stack += pins(gates[gate], ("GATE", "SCE"))
    seen = set()
    cleared = set()
    while stack:
        node = stack.pop()
        if node in seen:
            continue
        seen.add(node)
        if isinstance(node, int):
            source = driver.get(node, (None,))[0]
            if node in core_nets and source not in flops:
                cleared.add(f"{variable(label_of(node))} (reset net)")
            if node in inputs:
                continue
            if source in flops and core_cleared(source):
                cleared.add(owner[source])
            if source in flops or source in macros or source in gates:
                continue
        stack.extend(backward.get(node, []))
    return cleared


# Follow a group's outputs through logic to the registers, gates, macros and ports that take them
def reach(members):
    stack = []
    for name in members:
        cell = flops.get(name) or macros[name]
        stack += [bit for pin, bits in cell["connections"].items()
                  if cell["port_directions"][pin] == "output" for bit in bits if isinstance(bit, int)]
    seen = set()
    targets = defaultdict(set)
    while stack:
        node = stack.pop()
        if node in seen:
            continue
        seen.add(node)
        stack.extend(forward.get(node, []))
        if not isinstance(node, int):
            continue
        for port in outputs.get(node, []):
            held = value(node)
            if held is None:
                targets["output port"].add(port)
            else:
                targets[f"output port held at {held} in reset"].add(port)
        for name, pin, index in loads.get(node, []):
            if name in flops:
                if pin == "CLK":
                    targets["clock pin"].add(owner[name])
                elif pin in ASYNC_PINS:
                    targets["asynchronous pin"].add(owner[name])
                else:
                    targets[f"{flop_class[name][0]} register"].add(owner[name])
            elif name in gates:
                if pin == "CLK":
                    targets["clock pin"].add(name)
                else:
                    targets[f"{clock_root(gates[name]['connections']['GCLK'][0])[0]} clock gate"].add(name)
            elif name in macros:
                if pin.endswith("CLK"):
                    targets["clock pin"].add(name)
                else:
                    targets[f"{flop_class[name][0]} SRAM"].add(name)
    return targets


# Mark the core clock's registers and macros without the core reset that load from it
candidates = sorted(group for group, members in group_cells.items()
                    if all(flop_class[name][0] == options.core_clock and not core_cleared(name)
                           for name in members))
loaded = []
clean = []
for group in candidates:
    cleared = load_cone(group_cells[group])
    if cleared:
        loaded.append((group, cleared))
    else:
        clean.append(group)
say(f"{len(candidates)} groups of {options.core_clock} registers and macros without the core reset, "
    f"{len(loaded)} of them async-loaded")
say(f"  loading from nothing that the core reset clears: {listed(clean, 12)}")

# Judge where each async-loaded group's output goes
allowed = {f"{options.core_clock} register", f"{options.core_clock} clock gate", f"{options.core_clock} SRAM",
           "output port held at 0 in reset", "output port held at 1 in reset"}
findings = []
excepted = []
settled = []
for group, cleared in loaded:
    targets = reach(group_cells[group])
    crossing = {kind: members for kind, members in targets.items() if kind not in allowed}
    line = (f"{group} <- {listed(cleared)} -> "
            + ("; ".join(f"{kind} {len(members)} ({listed(members)})" for kind, members in sorted(targets.items()))
               or "nothing"))
    if not crossing:
        settled.append(line)
    elif group in exceptions:
        excepted.append((group, line))
    else:
        findings.append((group, line, crossing))

say(f"async-loaded groups whose outputs reach only {options.core_clock} registers, gates, SRAMs and "
    f"ports held in reset ({len(settled)}):")
for line in settled:
    say(f"  {line}")
for group, line in excepted:
    say(f"EXCEPTION {line}")
    say(f"  reason: {exceptions[group]}")
for group, line, crossing in findings:
    say(f"FINDING {line}")

# Give the verdict
stale = sorted(set(exceptions) - {group for group, line in excepted})
for group in stale:
    say(f"exception {group} matches no async-loaded group that crosses")
if findings:
    named = ", ".join(f"{group} ({'; '.join(f'{kind} {listed(members, 1)}' for kind, members in sorted(crossing.items()))})"
                      for group, line, crossing in findings)
    stop(f"{len(findings)} async-loaded group(s) reach another clock, a pin or a port without a "
         f"{options.core_clock} cycle to settle: {named}")
if stale:
    stop(f"{len(stale)} exception(s) match nothing: {', '.join(stale)}")
print(f"CHECK reset-crossing: PASS {len(loaded)} async-loaded groups, {len(settled)} reach only "
      f"{options.core_clock} registers, {len(excepted)} exception(s)", flush=True)
