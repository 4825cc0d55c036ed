"""Antenna report of the stricter deck"""

import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LIMIT = 200.0
LAYERS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
LAYER_NAMES = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

report, gds, topcell, name = sys.argv[1:5]


def fail(message):
    print(f"CHECK {name}: FAIL {message}")
    sys.exit(1)


# collect the items
try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read {report}: {error}")
categories = root.find("categories")
items = root.find("items")
if categories is None or items is None:
    fail(f"{report} has no categories or items section")
rules = [category.findtext("name") for category in categories.iter("category")]
if not any(rule and rule.startswith("Ant.b") for rule in rules):
    fail(f"{report} lists no Ant.b rule")

# group the items by gate, with the cumulative metal ratio of each
gates = {}
for item in items.iter("item"):
    rule = (item.findtext("category") or "").strip("'")
    polygon = None
    ratios = {}
    for value in item.iter("value"):
        text = value.text or ""
        if text.startswith("polygon: "):
            polygon = db.DPolygon.from_s(text[len("polygon: "):])
        elif text.startswith("[#") and "] float: " in text:
            key, number = text[2:].split("] float: ")
            ratios[key] = float(number)
    if polygon is None:
        fail(f"an item of {rule} has no polygon")
    key = polygon.to_s()
    gate = gates.setdefault(key, {"polygon": polygon, "rules": set(), "ratio": 0.0, "layer": ""})
    gate["rules"].add(rule)
    if rule.startswith("Ant.b_") or rule.startswith("Ant.e_"):
        layer = rule.split("_", 1)[1]
        if layer not in LAYER_NAMES:
            fail(f"unknown layer in {rule}")
        top = LAYER_NAMES.index(layer)
        missing = [f"{short}_ratio" for short in LAYERS[:top + 1] if f"{short}_ratio" not in ratios]
        if missing:
            fail(f"an item of {rule} lacks {', '.join(missing)}")
        cumulative = sum(ratios[f"{short}_ratio"] for short in LAYERS[:top + 1])
        if cumulative > gate["ratio"]:
            gate["ratio"] = cumulative
            gate["layer"] = layer

if not gates:
    print(f"CHECK {name}: PASS no gate breaks a rule of the deck ({len(rules)} rules read)")
    sys.exit(0)

# name the leaf cell under each gate
layout = db.Layout()
layout.read(gds)
top = layout.cell(topcell)
if top is None:
    fail(f"{gds} has no cell {topcell}")
for gate in gates.values():
    box = gate["polygon"].bbox()
    centre = db.DBox(box.center(), box.center())
    paths = []
    iterator = db.RecursiveInstanceIterator(layout, top, centre.to_itype(layout.dbu))
    iterator.overlapping = True
    while not iterator.at_end():
        inner = layout.cell(iterator.inst_cell().cell_index())
        if inner.child_cells() == 0:
            path = [layout.cell(element.cell_inst.cell_index).name for element in iterator.path()]
            paths.append("/".join(path + [inner.name]))
        iterator.next()
    gate["cells"] = ", ".join(sorted(set(paths))) or topcell

print(f"{name}: {len(gates)} gates break a rule of the deck (cumulative metal ratio limit {LIMIT:.0f})")
for gate in sorted(gates.values(), key=lambda entry: -entry["ratio"]):
    centre = gate["polygon"].bbox().center()
    ratio = f"{gate['ratio']:.0f} on {gate['layer']}" if gate["layer"] else "no metal ratio"
    print(f"  {ratio:>20}  at ({centre.x:.2f}, {centre.y:.2f}) in {gate['cells']}  [{', '.join(sorted(gate['rules']))}]")
worst = max(gates.values(), key=lambda entry: entry["ratio"])
print(f"CHECK {name}: FAIL {len(gates)} gates break the rules, worst ratio {worst['ratio']:.0f} on {worst['layer'] or 'no layer'}")
sys.exit(1)
