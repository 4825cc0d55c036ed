"""ECO 1 patch: the new registers' cones from the patched top's synthesized netlist

Usage: eco1_cones.py NETLIST_JSON OUT_TSV

NETLIST_JSON is the patched top's synthesized netlist written by Yosys's write_json. The cones of the
counters' registers and clock gates, and of the kept read term of the counters, are followed back to
existing registers and the port's inputs. Every gate on the way is new. Each read register input is
then release 1.3's input ORed with the kept term, one OR gate a bit, as the patched RTL writes it. OUT_TSV lists the gates,
their connections and each boundary net, which flow/desman_lmu/eco1.tcl builds into the routed top.
"""
import json
import re
import sys
from collections import Counter

MODULE = "lmu_reg_port$desman_lmu.u_reg_port"
INSTANCE = "u_reg_port"
NEW_REGISTERS = re.compile(r"^(accepted_count|stall_count)\[\d+\]")
NEW_GATES = ("u_accepted_gate", "u_stall_gate")
CHANGED_REGISTERS = re.compile(r"^read_hold\[(\d+)\]\$")
RELEASE_NET = re.compile(r"^read_hold_release\[(\d+)\]$")
REGISTER_CELL = re.compile(r"^sg13g2_(s?dfr|dll|dlh)")


def main():
    source, out = sys.argv[1:3]
    with open(source) as f:
        design = json.load(f)
    modules = design["modules"]
    module = modules[MODULE]
    hierarchy = {name for name, entry in modules.items() if not int(entry.get("attributes", {}).get("blackbox", "0"), 2)}

    # net names and drivers by bit
    names = {}
    every_name = {}
    for name, entry in module["netnames"].items():
        for index, bit in enumerate(entry["bits"]):
            label = f"{name}[{index}]" if len(entry["bits"]) > 1 else name
            every_name.setdefault(bit, []).append(label)
    for name, entry in module["netnames"].items():
        for index, bit in enumerate(entry["bits"]):
            width = len(entry["bits"])
            label = f"{name}[{index}]" if width > 1 else name
            hidden = entry.get("hide_name", 0)
            if bit not in names or (names[bit][1] and not hidden):
                names[bit] = (label, hidden)
    drivers = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                drivers[bit] = ("port", name, index if len(port["bits"]) > 1 else None)
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions")
        if directions is None:
            directions = {p: e["direction"] for p, e in modules[cell["type"]]["ports"].items()}
            cell["port_directions"] = directions
        for pin, bits in cell["connections"].items():
            if directions[pin] == "output":
                for bit in bits:
                    drivers[bit] = ("cell", name, pin)

    def net_label(bit):
        return names[bit][0] if bit in names else f"bit{bit}"

    def sub_driver(cell, pin):
        # the leaf cell that drives a submodule's output, as the flat layout names it
        inner = modules[cell["type"]]
        bit = inner["ports"][pin]["bits"][0]
        for name, leaf in inner["cells"].items():
            for leaf_pin, bits in leaf["connections"].items():
                if bit in bits and leaf["port_directions"][leaf_pin] == "output":
                    return name, leaf_pin
        raise SystemExit(f"eco1_cones: no driver of {cell['type']}.{pin}")

    new_cells = {}
    boundaries = {}
    pins = []
    sinks = []

    # start points: every input of the new registers and gates, the changed registers' data input
    for name, cell in module["cells"].items():
        if NEW_REGISTERS.match(name) or name in NEW_GATES:
            new_cells[name] = cell
        match = CHANGED_REGISTERS.match(name)
        if match:
            term = f"read_hold_counters[{match.group(1)}]"
            bit = next((b for b, labels in every_name.items() if term in labels), None)
            if bit is None:
                raise SystemExit(f"eco1_cones: no kept net {term}")
            sinks.append((name, "D", bit))
    if sum(1 for n in new_cells if NEW_REGISTERS.match(n)) != 64 or not all(g in new_cells for g in NEW_GATES):
        raise SystemExit("eco1_cones: expected 64 counter registers and two clock gates")
    if len(sinks) != 32:
        raise SystemExit(f"eco1_cones: expected 32 read register inputs, found {len(sinks)}")

    queue = []
    for name, cell in list(new_cells.items()):
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                queue.append(bits[0])
    queue.extend(bit for _, _, bit in sinks)

    seen = set()
    while queue:
        bit = queue.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in ("0", "1"):
            boundaries[bit] = ("constant", bit)
            continue
        # a bit may carry several names: the kept release net is found under any of them
        match = next((m for m in (RELEASE_NET.match(n) for n in every_name.get(bit, [])) if m), None)
        if match:
            boundaries[bit] = ("release", match.group(1))
            continue
        kind, *where = drivers[bit]
        if kind == "port":
            boundaries[bit] = ("port", where[0] if where[1] is None else f"{where[0]}[{where[1]}]")
            continue
        name, pin = where
        cell = module["cells"][name]
        if name in new_cells and (NEW_REGISTERS.match(name) or name in NEW_GATES):
            continue
        if cell["type"] in hierarchy:
            leaf, leaf_pin = sub_driver(cell, pin)
            boundaries[bit] = ("register", f"{name}/{leaf}", leaf_pin)
            continue
        if REGISTER_CELL.match(cell["type"]):
            boundaries[bit] = ("register", name, pin)
            continue
        new_cells[name] = cell
        for other, bits in cell["connections"].items():
            if cell["port_directions"][other] == "input":
                queue.append(bits[0])

    # layout names: registers keep theirs, gates get a prefix so that they never meet release 1.3's
    def layout_name(name):
        if NEW_REGISTERS.match(name) or name in NEW_GATES:
            return f"{INSTANCE}/{name}"
        return f"{INSTANCE}/eco1{name.strip('_$').replace('$', '_')}"

    def net_key(bit):
        if bit in boundaries:
            return "boundary:" + ":".join(boundaries[bit])
        label = net_label(bit)
        if label.startswith("_") or label.startswith("$") or label.startswith("bit"):
            return f"new:{INSTANCE}/eco1_net{label.strip('_$').replace('$', '_')}"
        return f"new:{INSTANCE}/{label}"

    lines = []
    for name in sorted(new_cells):
        cell = new_cells[name]
        if cell["type"] in hierarchy:
            inner = modules[cell["type"]]
            (leaf_name, leaf), = inner["cells"].items()
            master = leaf["type"]
            lines.append(f"cell\t{layout_name(name)}/{leaf_name}\t{master}\t{name}")
            for leaf_pin, bits in leaf["connections"].items():
                port = next(p for p, e in inner["ports"].items() if e["bits"][0] == bits[0])
                outer = cell["connections"][port][0]
                lines.append(f"pin\t{layout_name(name)}/{leaf_name}\t{leaf_pin}\t{net_key(outer)}")
            continue
        lines.append(f"cell\t{layout_name(name)}\t{cell['type']}\t{name}")
        for pin, bits in cell["connections"].items():
            lines.append(f"pin\t{layout_name(name)}\t{pin}\t{net_key(bits[0])}")
    # each read register input becomes release 1.3's input ORed with the counters' kept term, one
    # OR gate a bit, which the layout change adds beside the register
    for name, pin, bit in sorted(sinks):
        lines.append(f"sink\t{INSTANCE}/{name}\t{pin}\t{net_key(bit)}\t{INSTANCE}/{net_label(module['cells'][name]['connections']['Q'][0])}")

    counts = Counter(c["type"] if c["type"] not in hierarchy else "clock gate" for c in new_cells.values())
    with open(out, "w") as f:
        f.write(f"# written by flow/desman_lmu/eco1_cones.py from {source}\n")
        for master, count in sorted(counts.items()):
            f.write(f"# {count:5d} {master}\n")
        f.write(f"# {len(new_cells):5d} cells in all, and {len(sinks)} OR gates at the changed register inputs\n")
        f.write("\n".join(lines) + "\n")
    kinds = Counter(b[0] for b in boundaries.values())
    print(f"eco1_cones: {len(new_cells)} cells and {len(sinks)} OR gates at the read register inputs, boundaries "
          + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())))
    for bit, boundary in sorted(boundaries.items(), key=lambda x: x[1]):
        if boundary[0] != "release":
            print("eco1_cones: boundary " + " ".join(boundary))


if __name__ == "__main__":
    main()
