# Compares the drawn li1 of two layouts of the top after merging, cells and vias included: a metal-only change
# may add contacts whose li1 pads lie inside the pins that they land on, and must leave the li1 mask as it was.
# Run as: klayout -b -r scripts/li1_compare.py -rd before=GDS -rd after=GDS -rd top=CELL -rd report=FILE
# With -rd plant=GDS it writes a copy of "after" with one li1 square added, as a bad input, and compares nothing.
import pya

LI1 = (67, 20)


def li1_region(path):
    layout = pya.Layout()
    layout.read(path)
    cells = [cell for cell in layout.each_cell() if cell.name == top]
    if not cells:
        raise RuntimeError(f"no cell {top} in {path}")
    index = layout.find_layer(*LI1)
    if index is None:
        raise RuntimeError(f"no li1 ({LI1[0]}/{LI1[1]}) in {path}")
    return pya.Region(cells[0].begin_shapes_rec(index)).merged(), layout.dbu


# BAD INPUT
if "plant" in globals() and plant:
    layout = pya.Layout()
    layout.read(after)
    cell = [cell for cell in layout.each_cell() if cell.name == top][0]
    box = cell.bbox()
    square = int(2.0 / layout.dbu)
    cell.shapes(layout.layer(*LI1)).insert(pya.Box(box.right - 2 * square, box.top - 2 * square, box.right - square, box.top - square))
    layout.write(plant)
    raise SystemExit(0)

with open(report, "w") as out:
    try:
        first, dbu = li1_region(before)
        second, _ = li1_region(after)
    except RuntimeError as error:
        out.write(f"LI1 FAIL {error}\n")
        print(f"LI1 FAIL {error}")
        raise SystemExit(1)
    added = second - first
    removed = first - second
    for name, region in (("added", added), ("removed", removed)):
        for polygon in list(region.each())[:20]:
            box = polygon.bbox()
            out.write(f"LI1 {name} ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) - ({box.right * dbu:.3f}, {box.top * dbu:.3f})\n")
    verdict = "PASS" if added.is_empty() and removed.is_empty() else "FAIL"
    line = f"LI1 {verdict} {added.count()} li1 areas added, {removed.count()} removed"
    out.write(line + "\n")
    print(line)
raise SystemExit(0 if verdict == "PASS" else 1)
