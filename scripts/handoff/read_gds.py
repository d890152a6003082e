# Run as: klayout -b -rd gds=GDS -rd lef=LEF -rd top=NAME -r read_gds.py
import re

import pya

results = []


def result(ok, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} GDS: {detail}")


def lef_box(path, macro):
    with open(path) as handle:
        text = handle.read()
    start = text.find(f"MACRO {macro}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text[start:]) if start >= 0 else None
    polygon = re.search(r"LAYER OVERLAP\s*;\s*POLYGON\s+([^;]*);", text[start:]) if start >= 0 else None
    points = []
    if polygon:
        numbers = [float(value) for value in polygon.group(1).split()]
        points = list(zip(numbers[0::2], numbers[1::2]))
    return (float(size.group(1)), float(size.group(2))) if size else None, points


layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    result(False, f"not read: {error}")
else:
    tops = [cell.name for cell in layout.top_cells()]
    result(tops == [top], f"top cells {', '.join(tops) or 'none'}")
    cell = layout.cell(top) if layout.has_cell(top) else None
    size, points = lef_box(lef, top)
    if cell is not None and size:
        box = cell.dbbox()
        inside = box.left >= -1e-3 and box.bottom >= -1e-3 and box.right <= size[0] + 1e-3 and box.top <= size[1] + 1e-3
        result(inside, f"extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um"
                       f" in the abstract's {size[0]:.3f} x {size[1]:.3f} um")

        # Nothing of the block may lie in the notch, the part of the box outside the outline.
        if points:
            unit = layout.dbu
            outline = pya.Region(pya.Polygon([pya.Point(round(x / unit), round(y / unit)) for x, y in points]))
            notch = pya.Region(pya.Box(0, 0, round(size[0] / unit), round(size[1] / unit))) - outline
            found = {}
            for area in notch.each():
                iterator = pya.RecursiveShapeIterator(layout, cell, list(layout.layer_indexes()),
                                                      area.bbox().enlarged(-1, -1), True)
                while not iterator.at_end():
                    shape = iterator.shape()
                    if shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
                        overlap = pya.Region(shape.polygon.transformed(iterator.trans())) & pya.Region(area)
                        if not overlap.is_empty():
                            info = layout.get_info(iterator.layer())
                            key = f"{info.layer}/{info.datatype}"
                            found[key] = found.get(key, 0) + 1
                    iterator.next()
            layers = ", ".join(f"{count} on {key}" for key, count in sorted(found.items()))
            result(not found, f"{sum(found.values())} shapes in the notch" + (f" ({layers})" if found else ""))
        else:
            result(False, "no OVERLAP outline in the abstract")

        # The SRAMs must come with their layout, not as empty abstracts.
        macros = {}
        for instance in cell.each_inst():
            name = instance.cell.name
            if name.startswith("sky130_sram_"):
                macros.setdefault(name, instance.cell)
        empty = [name for name, child in macros.items() if child.bbox().empty() or child.is_empty()]
        result(bool(macros) and not empty, f"{len(macros)} SRAM cells"
                                           + (f", empty: {', '.join(empty)}" if empty else " with layout"))
    else:
        result(False, f"no cell {top} or no SIZE in the abstract")

print(f"READ-BACK GDS: {sum(results)} passed, {len(results) - sum(results)} failed")
