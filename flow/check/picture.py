#!/usr/bin/env python3
# Layout picture

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--layers", help="KLayout layer properties (.lyp)")
parser.add_argument("--map", help="LEF/DEF layer map of the kit")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

# Read the DEF with the cells' and SRAMs' LEF views
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_labels = False
config.produce_lef_labels = False
if args.map:
    config.map_file = args.map
print(f"picture: reading {args.def_file}", flush=True)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.load_layout(args.def_file, options, True)
if args.layers:
    view.load_layer_props(args.layers)
view.max_hier()
view.zoom_fit()

# Write the picture at the die's aspect ratio
box = view.active_cellview().cell.dbbox()
height = max(1, int(args.width * box.height() / max(box.width(), 1e-6)))
view.save_image(args.out, args.width, height)
print(f"picture: wrote {args.out} ({args.width} x {height})", flush=True)
sys.exit(0)
