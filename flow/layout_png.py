# ----------------------------------------------------------------------
# layout_png.py : small layout picture, cells coloured by unit
# ----------------------------------------------------------------------
#
# Usage: layout_png.py MAP PNG
# MAP is the output of flow/layout_map.tcl.

import sys

import klayout.db as db
import klayout.lay as lay

map_file = sys.argv[1]
png_file = sys.argv[2]

# Drawn in this order, so spares and the clock tree lie on top.
colours = [
    ("macro",          0xb0b0b0),
    ("logic",          0x505050),
    ("u_cmd_intake",   0xe6194b),
    ("u_cpl_match",    0x3cb44b),
    ("u_cmd_pipe",     0xffe119),
    ("u_bank_port",    0x4363d8),
    ("u_timer_wheel",  0xf58231),
    ("u_failover_sel", 0x911eb4),
    ("u_ret_out",      0x42d4f4),
    ("u_req_out",      0xf032e6),
    ("u_axil_regs",    0xbfef45),
    ("u_clk_rst",      0xfabed4),
    ("clock",          0x00ffff),
    ("spare",          0xffffff),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("mpce")
layers = {}
for number, (name, _) in enumerate(colours):
    layers[name] = layout.layer(number + 1, 0)

counts = {}
with open(map_file) as lines:
    for line in lines:
        fields = line.split()
        if len(fields) != 5:
            raise SystemExit(f"layout_png: bad line in {map_file}: {line.strip()}")
        kind = fields[0]
        x0, y0, x1, y1 = (float(value) for value in fields[1:])
        if kind == "die":
            die = db.DBox(x0, y0, x1, y1)
            continue
        if kind not in layers:
            raise SystemExit(f"layout_png: unknown class {kind}")
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))
        counts[kind] = counts.get(kind, 0) + 1

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "mpce"
for number, (name, colour) in enumerate(colours):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(die)
view.save_image(png_file, 900, 450)
print("layout_png: " + ", ".join(f"{name} {counts.get(name, 0)}" for name, _ in colours))
