import re
import sys

import klayout.db as db

level = globals()["level"]
path = globals()["gds"]
lef = globals().get("lef", "")
name = f"handoff gds {level}"


def fail(reason):
    print(f"{name}: FAIL {reason}")
    sys.exit(1)


layout = db.Layout()
try:
    layout.read(path)
except Exception as error:
    fail(f"{path}: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    fail(f"top cells {tops}, not [{level}]")
top = layout.cell(level)
box = top.dbbox()
if box.empty() or box.area() == 0:
    fail("empty top cell")

# placements of the blocks below the top cell
counts = {}
for instance in top.each_inst():
    cell = instance.cell.name
    counts[cell] = counts.get(cell, 0) + instance.size()
expected = {"trk_part": {"RM_IHPSG13_1P_512x64_c2_bm_bist": 3},
            "trk_top": {"trk_part": 4, "RM_IHPSG13_1P_512x64_c2_bm_bist": 3,
                        "RM_IHPSG13_1P_256x32_c2_bm_bist": 1}}[level]
for cell, count in expected.items():
    if counts.get(cell, 0) != count:
        fail(f"{counts.get(cell, 0)} placements of {cell}, not {count}")

# the partition's own layout merged in, not an empty abstract
if level == "trk_top" and layout.cell("trk_part").child_instances() == 0:
    fail("trk_part is an empty cell")

# outline against the abstract
if lef:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(lef).read(), re.M)
    if not size:
        fail(f"{lef}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
        fail(f"outline {box.width():.2f} x {box.height():.2f} um, the LEF's {width} x {height}")

print(f"{name}: {layout.cells()} cells, outline {box.width():.2f} x {box.height():.2f} um, "
      + ", ".join(f"{count} x {cell}" for cell, count in expected.items()))
print(f"{name}: PASS")
