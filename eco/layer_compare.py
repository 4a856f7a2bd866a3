# ----------------------------------------------------------------------
# layer_compare.py : A0 against A1 GDS, layer by layer
# ----------------------------------------------------------------------

import os
import re
import sys
import time

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: layer_compare.py A0.gds A1.gds")
a0_path, a1_path = sys.argv[1:]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
tech_path = os.path.join(platform, "KLayout", "asap7.lyt")
start = time.time()

# ---- layer names -----------------------------------------------------

# The platform's layer map names the routing layers. The drawn shapes of
# V1 to V9 and M2 to M9 may change in a metal-only revision. Every other
# layer, named or not, must stay exactly as it is, and so must the port
# shapes and labels on every layer.
with open(tech_path) as tech:
    text = tech.read()
names = {}
for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
    names[(int(layer), int(datatype))] = name
if not names:
    sys.exit(f"layer_compare: no layer map in {tech_path}")


def may_change(name):
    return re.fullmatch(r"V[1-9]|M[2-9]", name) is not None


# ---- layouts ---------------------------------------------------------

layouts = []
for path in (a0_path, a1_path):
    layout = db.Layout()
    layout.read(path)
    if layout.top_cells() == [] or len(layout.top_cells()) != 1:
        sys.exit(f"layer_compare: {path} has {len(layout.top_cells())} top cells")
    layouts.append(layout)
a0, a1 = layouts
top0, top1 = a0.top_cell(), a1.top_cell()
if a0.dbu != a1.dbu:
    sys.exit(f"layer_compare: database units differ ({a0.dbu}, {a1.dbu})")

failures = []

# ---- outline ---------------------------------------------------------

if top0.name != top1.name or top0.bbox() != top1.bbox():
    failures.append(f"outline top cell {top0.name} {top0.bbox()} against {top1.name} {top1.bbox()}")

# ---- placement -------------------------------------------------------

# A cell whose instances differ may hold only via and upper metal shapes,
# which is what a via cell of the router holds. M1 shapes of such cells
# are judged below, with the rest of M1.
lower = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not may_change(names.get((info.layer, info.datatype), "")):
            lower.add((info.layer, info.datatype))


def placements(layout, top):
    found = {}
    for inst in top.each_inst():
        key = (inst.cell.name, str(inst.dcplx_trans), inst.is_regular_array(), inst.size())
        found[key] = found.get(key, 0) + 1
    return found


def device_cell(layout, name):
    cell = layout.cell(name)
    if cell is None:
        return False
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in lower and names.get((info.layer, info.datatype)) != "M1":
            if not cell.begin_shapes_rec(index).at_end():
                return True
    return False


place0, place1 = placements(a0, top0), placements(a1, top1)
moved = {}
for key in set(place0) | set(place1):
    if place0.get(key, 0) != place1.get(key, 0):
        moved[key[0]] = moved.get(key[0], 0) + abs(place0.get(key, 0) - place1.get(key, 0))
device_moves = {name: count for name, count in moved.items()
                if device_cell(a0, name) or device_cell(a1, name)}
print(f"instances: {sum(place0.values())} in A0, {sum(place1.values())} in A1, "
      f"{sum(moved.values())} differ in {len(moved)} cells, {len(device_moves)} of them carrying devices")
for name, count in sorted(device_moves.items()):
    failures.append(f"placement {name}: {count} instances added, removed or moved")

# ---- cell contents ---------------------------------------------------

# A library cell that changed its own contents would also hide from the
# flat comparison where the change cancels out, so each one is compared.
for cell0 in a0.each_cell():
    cell1 = a1.cell(cell0.name)
    if cell1 is None or cell0.name == top0.name or not device_cell(a0, cell0.name):
        continue
    for index0 in a0.layer_indexes():
        info = a0.get_info(index0)
        if (info.layer, info.datatype) not in lower:
            continue
        index1 = a1.find_layer(info.layer, info.datatype)
        shapes0 = db.Region(cell0.shapes(index0))
        shapes1 = db.Region(cell1.shapes(index1)) if index1 is not None else db.Region()
        if not (shapes0 ^ shapes1).is_empty():
            failures.append(f"cell {cell0.name}: layer {info.layer}/{info.datatype} differs")

# ---- layers ----------------------------------------------------------

keys = sorted({(info.layer, info.datatype)
               for layout in layouts
               for info in (layout.get_info(index) for index in layout.layer_indexes())})

print()
print(f"{'layer':<10} {'gds':>7}  {'A0 shapes':>10}  {'A1 shapes':>10}  {'differ':>7}  rule")
for layer, datatype in keys:
    name = names.get((layer, datatype), "-")
    regions = []
    counts = []
    for layout, top in ((a0, top0), (a1, top1)):
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(db.Region())
            counts.append(0)
            continue
        region = db.Region(top.begin_shapes_rec(index))
        counts.append(region.count())
        regions.append(region)
    differ = (regions[0] ^ regions[1]).count()
    rule = "may differ" if may_change(name) else "identical"
    print(f"{name:<10} {f'{layer}/{datatype}':>7}  {counts[0]:>10}  {counts[1]:>10}  {differ:>7}  {rule}")
    if differ and not may_change(name):
        failures.append(f"layer {name} {layer}/{datatype}: {differ} differing shapes")

# ---- verdict ---------------------------------------------------------

print()
print(f"layer_compare: {time.time() - start:.0f} s")
for failure in failures:
    print(f"FAIL a1_layers {failure}")
if failures:
    print(f"LAYER COMPARE FAIL ({len(failures)})")
    sys.exit(1)
print("LAYER COMPARE PASS: only V1 and above differ")
