# RC table fit

import argparse
import collections
import os
import re
import sys

import numpy as np
import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--odb", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--platform-rc", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--commit", required=True)
parser.add_argument("--note", default="")
parser.add_argument("--work", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
libraries = [
    os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"),
    os.path.join(kit, "sg13g2_sram", "lib", "RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"),
] + args.lib
metals = ["Metal2", "Metal3", "Metal4", "Metal5"]
cuts = ["Via1", "Via2", "Via3", "Via4"]


def fail(message):
    print(f"fit_rc: FAIL {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# Check the inputs
for path in [args.odb, args.spef, args.sdc, args.platform_rc] + libraries:
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing input {path}")
os.makedirs(args.work, exist_ok=True)


def spef_nets(path):
    """Per net: total capacitance (pF), pin connections, node capacitance (pF) and resistors (ohm)."""
    c_scale = r_scale = None
    names = {}
    nets = {}
    section = None
    net = None

    def node(token):
        key, sep, rest = token.partition(":")
        return (names.get(key, key) + sep + rest).replace("\\", "")

    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = None
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = {"c": float(fields[2]) * c_scale, "pins": {}, "caps": collections.defaultdict(float),
                       "res": []}
                nets[node(fields[1])] = net
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "map":
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif section == "conn":
                fields = line.split()
                if len(fields) >= 3:
                    cell = fields[fields.index("*D") + 1] if "*D" in fields else None
                    driver = (fields[0] == "*P" and fields[2] == "I") or (fields[0] == "*I" and fields[2] == "O")
                    net["pins"][node(fields[1])] = (driver, cell)
            elif section == "cap":
                fields = line.split()
                if len(fields) in (3, 4):
                    net["caps"][node(fields[1])] += float(fields[-1]) * c_scale
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    net["res"].append((node(fields[1]), node(fields[2]), float(fields[3]) * r_scale))
    if c_scale is None or r_scale is None or not nets:
        fail(f"{path} is not a SPEF file with nets")
    return nets


def elmore(net, pin_caps, c_scale=1.0, edges="all"):
    """Elmore delay (ps) from the driver to each sink, with coupling grounded and wire caps scaled.

    edges selects the resistors that count: all, wire (between internal nodes) or via (onto a pin)."""
    drivers = [pin for pin, (driver, cell) in net["pins"].items() if driver]
    if len(drivers) != 1 or not net["res"]:
        return {}
    node_cap = collections.defaultdict(float)
    for name, cap in net["caps"].items():
        node_cap[name] += cap * c_scale
    for pin, (driver, cell) in net["pins"].items():
        if not driver:
            node_cap[pin] += pin_caps[(cell, pin)]
    neighbours = collections.defaultdict(list)
    for a, b, r in net["res"]:
        on_pin = a in net["pins"] or b in net["pins"]
        if a == b or (edges == "wire" and on_pin) or (edges == "via" and not on_pin):
            r = 0.0
        if a != b:
            neighbours[a].append((b, r))
            neighbours[b].append((a, r))

    # Walk the tree from the driver; a resistor that closes a loop is left out
    parent = {drivers[0]: (None, 0.0)}
    order = [drivers[0]]
    for name in order:
        for other, r in neighbours[name]:
            if other not in parent:
                parent[other] = (name, r)
                order.append(other)
    downstream = {name: node_cap[name] for name in order}
    for name in reversed(order[1:]):
        downstream[parent[name][0]] += downstream[name]
    delay = {drivers[0]: 0.0}
    for name in order[1:]:
        above, r = parent[name]
        delay[name] = delay[above] + r * downstream[name]
    return {pin: delay[pin] for pin, (driver, cell) in net["pins"].items() if not driver and pin in delay}


# Load the final partition
print(f"fit_rc: reading {args.odb}", flush=True)
tech = Tech()
for library in libraries:
    tech.readLiberty(library)
design = Design(tech)
design.readDb(args.odb)
design.evalTclString(f"read_sdc {{{args.sdc}}}")
design.evalTclString("set_propagated_clock [all_clocks]")
block = design.getBlock()

# Measure routed length per metal and vias per cut layer
print("fit_rc: measuring the routed wires", flush=True)
routed = {}
decoder = odb.dbWireDecoder()
path_ops = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
point_ops = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)
dbu = block.getDbUnitsPerMicron()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    length = collections.defaultdict(float)
    vias = collections.defaultdict(int)
    decoder.begin(net.getWire())
    layer = None
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in path_ops:
            layer = decoder.getLayer().getName()
            last = None
        elif op in point_ops:
            point = decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if last is not None:
                length[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / dbu
            last = point
        elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            for box in via.getBoxes():
                box_layer = box.getTechLayer()
                if box_layer is not None and box_layer.getType() == "CUT":
                    vias[box_layer.getName()] += 1
                    break
            layer = decoder.getLayer().getName()
    routed[net.getName().replace("\\", "")] = (length, vias)

# Read the extraction
print(f"fit_rc: reading {args.spef}", flush=True)
reference = spef_nets(args.spef)
common = [name for name in reference if name in routed and sum(routed[name][0].values()) > 0.0]
if len(common) < 1000:
    fail(f"only {len(common)} routed nets match the extraction")

# Fit metal and via RC to the routed wires
# Extracted net resistance is length per metal plus vias per cut layer; capacitance is length per metal.
length = np.array([[routed[name][0].get(metal, 0.0) for metal in metals] for name in common])
count = np.array([[routed[name][1].get(cut, 0) for cut in cuts] for name in common], dtype=float)
resistance = np.array([sum(r for _, _, r in reference[name]["res"]) for name in common])
capacitance = np.array([reference[name]["c"] for name in common])
r_fit = np.linalg.lstsq(np.hstack([length, count]), resistance, rcond=None)[0]
c_fit = np.linalg.lstsq(length, capacitance, rcond=None)[0]
r_rms = np.sqrt(np.mean((np.hstack([length, count]) @ r_fit - resistance) ** 2))
c_rms = np.sqrt(np.mean((length @ c_fit - capacitance) ** 2)) * 1e3
if np.any(r_fit <= 0.0) or np.any(c_fit <= 0.0):
    fail(f"non-physical layer fit: R {r_fit}, C {c_fit}")
print(f"fit_rc: {len(common)} routed nets, residual {r_rms:.1f} ohm and {c_rms:.2f} fF a net", flush=True)
layer_rows = {("layer", metal): (r_fit[i] * 1e-3, c_fit[i]) for i, metal in enumerate(metals)}
via_rows = {("via", cut): (r_fit[len(metals) + i] * 1e-3, None) for i, cut in enumerate(cuts)}

# Read the platform's wire rows
platform = open(args.platform_rc).read()
wires = dict(
    (kind, (float(r), float(c)))
    for kind, r, c in re.findall(r"set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)",
                                 platform))
if set(wires) != {"signal", "clock"}:
    fail(f"{args.platform_rc} has no signal and clock wire rows")

# Estimate with the platform's wires and the fitted vias
# The placement estimate puts one via resistance on every pin, so the vias are fitted first. A second
# estimate with doubled clock capacitance marks the nets that the estimate treats as clock nets, which are
# not all the nets that the database types as clock.
for (kind, cut), (r, _) in via_rows.items():
    design.evalTclString(f"set_layer_rc -via {cut} -resistance {r:.6g}")
estimates = {}
for label, clock_scale in (("estimate", 1.0), ("clock_marked", 2.0)):
    design.evalTclString(f"set_wire_rc -signal -resistance {wires['signal'][0]:.6g} "
                         f"-capacitance {wires['signal'][1]:.6g}")
    design.evalTclString(f"set_wire_rc -clock -resistance {wires['clock'][0]:.6g} "
                         f"-capacitance {wires['clock'][1] * clock_scale:.6g}")
    spef = os.path.join(args.work, f"{label}.spef")
    design.evalTclString(f"estimate_parasitics -placement -spef_file {{{spef}}}")
    print(f"fit_rc: wrote the placement estimate {spef}", flush=True)
    estimates[label] = spef_nets(spef)
estimate = estimates["estimate"]
classes = {}
for name, net in estimate.items():
    if net["c"] > 0.0 and name in reference:
        classes[name] = "clock" if estimates["clock_marked"][name]["c"] > 1.5 * net["c"] else "signal"

# Collect the sink capacitances
pin_caps = {}
for net in list(estimate.values()) + list(reference.values()):
    for pin, (driver, cell) in net["pins"].items():
        if driver or (cell, pin) in pin_caps:
            continue
        if cell is None:
            port_cap = design.evalTclString(f"sta::port_ext_pin_cap [get_ports {{{pin}}}] max")
            pin_caps[(cell, pin)] = float(port_cap) * 1e12
        else:
            lib_pin = f"{cell}/{pin.rsplit(':', 1)[1]}"
            pin_caps[(cell, pin)] = float(design.evalTclString(
                f"get_property [get_lib_pins {{{lib_pin}}}] capacitance"))

# Scale the wire rows
# Capacitance takes the ratio of summed extracted to summed estimated net capacitance. Resistance then
# takes the ratio that makes the summed Elmore delay to every sink equal, with the pin vias held fixed.
wire_rows = {}
for kind in ("signal", "clock"):
    names = [name for name, label in classes.items() if label == kind]
    c_ratio = sum(reference[name]["c"] for name in names) / sum(estimate[name]["c"] for name in names)
    wire_delay = via_delay = extracted_delay = 0.0
    sinks = 0
    for name in names:
        extracted = elmore(reference[name], pin_caps)
        on_wires = elmore(estimate[name], pin_caps, c_ratio, "wire")
        on_vias = elmore(estimate[name], pin_caps, c_ratio, "via")
        for pin, delay in extracted.items():
            if pin in on_wires:
                extracted_delay += delay
                wire_delay += on_wires[pin]
                via_delay += on_vias[pin]
                sinks += 1
    if sinks < 100 or wire_delay <= 0.0:
        fail(f"too few {kind} sinks to fit ({sinks})")
    r_ratio = (extracted_delay - via_delay) / wire_delay
    print(f"fit_rc: {kind} sums: extracted {extracted_delay:.6g}, on vias {via_delay:.6g}, on wires "
          f"{wire_delay:.6g} (ps), capacitance {sum(reference[name]['c'] for name in names):.6g} extracted, "
          f"{sum(estimate[name]['c'] for name in names):.6g} estimated (pF)", flush=True)
    if not 0.05 < r_ratio < 20.0 or not 0.2 < c_ratio < 5.0:
        fail(f"{kind} scales out of range: R {r_ratio:.3f}, C {c_ratio:.3f}")
    print(f"fit_rc: {kind}: {len(names)} nets, capacitance x{c_ratio:.3f}; {sinks} sinks, "
          f"resistance x{r_ratio:.3f}", flush=True)
    wire_rows[("wire", kind)] = (wires[kind][0] * r_ratio, wires[kind][1] * c_ratio, len(names), sinks,
                                 r_ratio, c_ratio)

# Write the table
lines = [
    f"# Generated by flow/tech/fit_rc.py from {args.level} run {args.run} (commit {args.commit}) with",
    f"# make rc-fit RC_FIT_RUN={args.run} RC_FIT_COMMIT={args.commit}, from the final database and its sign-off",
    "# extraction at slow, 1.08 V, 125 C. Refit rather than edit.",
    f"# Layer and via rows: least squares of extracted net R and C on routed length per metal and vias per cut",
    f"# layer over {len(common)} nets (residual {r_rms:.1f} ohm and {c_rms:.2f} fF a net).",
    "# Wire rows: the platform's values times extracted over placement-estimated net capacitance, and times the",
    "# ratio that matches the summed Elmore delay to every sink. Units are kohm/um, pF/um and kohm per cut.",
    "kind\tname\tresistance\tcapacitance\tbasis",
]
if args.note:
    lines.insert(3, f"# {args.note}")
for (kind, name), (r, c) in layer_rows.items():
    lines.append(f"{kind}\t{name}\t{r:.4e}\t{c:.4e}\t{length[:, metals.index(name)].sum():.0f} um routed")
for (kind, name), (r, _) in via_rows.items():
    lines.append(f"{kind}\t{name}\t{r:.4e}\t-\t{count[:, cuts.index(name)].sum():.0f} vias")
for (kind, name), (r, c, nets, sinks, r_ratio, c_ratio) in wire_rows.items():
    lines.append(f"{kind}\t{name}\t{r:.4e}\t{c:.4e}\tR x{r_ratio:.3f} over {sinks} sinks, C x{c_ratio:.3f} over "
                 f"{nets} nets")
with open(args.out, "w") as table:
    table.write("\n".join(lines) + "\n")
print(f"fit_rc: wrote {args.out}", flush=True)
