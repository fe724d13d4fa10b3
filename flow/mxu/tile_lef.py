"""Writes the tile's LEF for the top's flow without its M5 obstruction, and that obstruction as a Tcl list.

The global router takes half of the M6 capacity away over a macro's M5 obstruction. The top's floorplan puts the
same rectangles back as routing blockages over each placed tile (flow/mxu/macros.tcl).
"""
import re
import sys


def main(source, lef_out, tcl_out):
    text = open(source).read()
    start = text.find("\n  OBS\n")
    end = text.find("\n  END\n", start)
    if start < 0 or end < 0:
        sys.exit(f"tile_lef: no OBS section in {source}")
    section = text[start:end]
    layer = re.search(r"\n    LAYER M5 ;\n((?:     RECT [^\n]*\n?)+)", section)
    if not layer:
        sys.exit(f"tile_lef: no M5 obstruction in {source}")
    boxes = []
    for rect in re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", layer.group(1)):
        boxes.append(" ".join(str(round(float(value) * 1000)) for value in rect))
    open(lef_out, "w").write(text[:start] + section.replace(layer.group(0), "\n") + text[end:])
    with open(tcl_out, "w") as out:
        out.write("set tile_m5_boxes {" + " ".join("{" + box + "}" for box in boxes) + "}\n")
    print(f"tile_lef: {len(boxes)} M5 obstruction rectangles moved out of {lef_out}")


if __name__ == "__main__":
    main(*sys.argv[1:])
