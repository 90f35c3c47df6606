# Picture of a functional ECO: the cells that a revision adds to and removes
# from the base revision's final database, over the revision's placement

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_canvas import HOLLOW, Canvas, outline, read_layout  # noqa: E402

CELL_COLOUR = 0xc8c8c8
PHYSICAL_COLOUR = 0xeeeeee
ADDED_COLOUR = 0xd62728
REMOVED_COLOUR = 0x1f77b4
MOVED_COLOUR = 0xff7f0e


def main():
    parser = argparse.ArgumentParser(description="Cells added, removed and moved by an ECO, over its placement")
    parser.add_argument("base", help="the base revision's final database")
    parser.add_argument("revision", help="the revision's final database")
    parser.add_argument("png")
    parser.add_argument("--title", default="ECO", help="the revision's name in the title")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--threads", type=int, default=2)
    options = parser.parse_args()

    print(f"eco_picture: reading {options.base}", flush=True)
    base = read_layout(options.base, extra=["--names"], threads=options.threads)
    print(f"eco_picture: reading {options.revision}", flush=True)
    revision = read_layout(options.revision, extra=["--names"], threads=options.threads)
    if "names" not in base or "names" not in revision:
        sys.exit("eco_picture: FAIL, the layout dump holds no cell names")
    if base["die"] != revision["die"]:
        sys.exit(f"eco_picture: FAIL, the outlines differ: {base['die']} and {revision['die']}")

    # Cells by name: added, removed, and kept with another box or master
    added = [name for name in revision["names"] if name not in base["names"]]
    removed = [name for name in base["names"] if name not in revision["names"]]
    moved = [name for name, entry in revision["names"].items()
             if name in base["names"] and base["names"][name][1:] != entry[1:]]
    resized = [name for name, entry in revision["names"].items()
               if name in base["names"] and base["names"][name][0] != entry[0]]
    print(f"eco_picture: {len(added)} cells added, {len(removed)} removed, {len(moved)} moved, "
          f"{len(resized)} resized", flush=True)
    if not added and not removed:
        sys.exit("eco_picture: FAIL, the two databases hold the same logic cells")

    left, bottom, right, top = revision["die"]
    width, height = right - left, top - bottom
    text_size = height / 42.0

    canvas = Canvas()
    physical = canvas.layer(PHYSICAL_COLOUR)
    cells = canvas.layer(CELL_COLOUR)
    for group, x0, y0, x1, y1 in revision["cells"]:
        canvas.box(physical if group == "physical" else cells, x0, y0, x1, y1)

    text = canvas.layer(0x000000)
    outline(canvas, revision, text)

    # Changed cells, drawn at least 1.2 um wide so that a single cell shows
    def mark(layer, box):
        x0, y0, x1, y1 = box
        grow_x = max(0.0, (1.2 - (x1 - x0)) / 2)
        grow_y = max(0.0, (1.2 - (y1 - y0)) / 2)
        canvas.box(layer, x0 - grow_x, y0 - grow_y, x1 + grow_x, y1 + grow_y)

    removed_layer = canvas.layer(REMOVED_COLOUR, dither=HOLLOW, width=2)
    moved_layer = canvas.layer(MOVED_COLOUR)
    added_layer = canvas.layer(ADDED_COLOUR)
    for name in removed:
        mark(removed_layer, base["names"][name][1:])
    for name in moved:
        mark(moved_layer, revision["names"][name][1:])
    for name in added:
        mark(added_layer, revision["names"][name][1:])

    # Legend
    margin = text_size * 2
    legend_x = right + margin
    row = text_size * 1.5
    y = top - text_size
    canvas.text(text, f"{options.title} against the base revision", legend_x, y, text_size * 0.9)
    for label, layer in ((f"cells added ({len(added):,})", added_layer),
                         (f"cells removed ({len(removed):,}), where they were", removed_layer),
                         (f"cells moved ({len(moved):,})", moved_layer),
                         ("other logic cells", cells), ("taps and fill", physical)):
        y -= row
        canvas.box(layer, legend_x, y, legend_x + text_size * 1.4, y + text_size * 0.9)
        canvas.text(text, label, legend_x + text_size * 2.0, y, text_size * 0.8)
    y -= row * 0.4
    for note in (f"{len(resized):,} cells resized in place.", "Changed cells drawn at least 1.2 um wide.",
                 "Macros outlined, wires and power grid hidden."):
        y -= row * 0.8
        canvas.text(text, note, legend_x, y, text_size * 0.7)

    name = os.path.basename(options.revision)
    canvas.text(text, f"{revision['design']} {options.title}: changed cells ({name}, {width:.1f} x {height:.1f} um)",
                left, top + text_size * 1.6, text_size * 1.1)
    area = (left - text_size, bottom - text_size, legend_x + text_size * 36, top + text_size * 3.4)
    canvas.save(options.png, area, options.width)
    print("eco_picture: done", flush=True)


if __name__ == "__main__":
    main()
