"""GDS layer check"""

import sys

import klayout.db as db

# GDS layer numbers of the platform's layer map
TOP_METAL = 70
ABOVE_TOP = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}


def main(path):
    print(f"gds: reading {path}")
    layout = db.Layout()
    layout.read(path)
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if count:
            shapes[(info.layer, info.datatype)] = shapes.get((info.layer, info.datatype), 0) + count
    for (layer, datatype), count in sorted(shapes.items()):
        print(f"gds: layer {layer}/{datatype}: {count} shapes")

    faults = []
    for (layer, datatype), count in sorted(shapes.items()):
        if layer in ABOVE_TOP:
            faults.append(f"{count} shapes on {ABOVE_TOP[layer]} ({layer}/{datatype})")
    if not any(layer == TOP_METAL for layer, _ in shapes):
        faults.append("no shape on M7, so the stream is not the routed block")
    for fault in faults:
        print(f"gds: FAIL {fault}")
    if faults:
        return 1
    print("gds: no shape above M7")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: gds_layers.py GDS")
    sys.exit(main(sys.argv[1]))
