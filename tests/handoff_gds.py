# Hand-off GDS read-back

import sys

import klayout.db as db

level, path = sys.argv[1], sys.argv[2]
expected = sys.argv[3:]


def stop(message):
    print(f"CHECK readback: FAIL {message}")
    sys.exit(1)


# Read the stream
layout = db.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    stop(f"{path} does not read: {error}")

# Name the top cells, layers and the cells that the top must hold
tops = [cell.name for cell in layout.top_cells()]
print(f"readback: {path}: {layout.cells()} cells, {layout.layers()} layers, top cells {' '.join(tops)}")
if tops != [level]:
    stop(f"{path} has top cells {tops}, not {level} alone")
top = layout.top_cell()
box = top.dbbox()
print(f"readback: {level} spans {box.width():.2f} x {box.height():.2f} um")
for name in expected:
    cell = layout.cell(name)
    if cell is None or cell.is_empty():
        stop(f"{path} holds no layout of {name}")
    print(f"readback: {name} present, {cell.dbbox().width():.2f} x {cell.dbbox().height():.2f} um")
