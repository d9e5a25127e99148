# ------------------------------------------------------------------------------
# drc_windows.py  Maps a DRC draw's clips to the die's window grid
# ------------------------------------------------------------------------------
#
# Run with the klayout module's interpreter on the drc folder of one or more
# sign-off runs:
#     $PYTHON_EXE runs/probes/drc_windows.py [--def FINAL.def] NAME=OUT/drc ...
# NAME=@FILE takes a draw's windows from a file instead (numbers only), as
# drc_draws.py records them once it has deleted the clips.
# With --def, the die and its grid are read from the DEF's DIEAREA (windows of
# 10 um, as many as cover the die, after the sign-off command's help on its
# decks), and each unchecked window also gets the share of its area that the
# SRAM macros cover, their sizes read from the platform's LEF files. Without
# --def the die is the design of record's.
# Each clip is placed by the centre of the layers whose shapes it cut to the
# window and its margin: rails, straps and macro pins keep their whole length
# and are left out by size. Window numbers count from the lower left corner,
# row by row.

import glob
import math
import os
import re
import sys

import klayout.db as db

# ==============================================================================
# Die and grid
# ==============================================================================

DIE_WIDTH  = 242.46
DIE_HEIGHT = 121.23
WINDOW     = 10.0
CLIP_SIZE  = 12.0


def set_die(width, height):
    global DIE_WIDTH, DIE_HEIGHT, COLUMNS, ROWS, WINDOWS
    DIE_WIDTH, DIE_HEIGHT = width, height
    COLUMNS = math.ceil(round(width / WINDOW, 6))
    ROWS    = math.ceil(round(height / WINDOW, 6))
    WINDOWS = COLUMNS * ROWS


def die_of(def_path):
    units = 1000
    for line in open(def_path):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", line)
        if match:
            return int(match.group(1)) / units, int(match.group(2)) / units
    raise SystemExit(f"{def_path}: no DIEAREA with its origin at 0 0")


set_die(DIE_WIDTH, DIE_HEIGHT)


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    box = db.DBox()
    for layer in layout.layer_indexes():
        part = layout.top_cell().dbbox_per_layer(layer)
        if not part.empty() and part.width() <= CLIP_SIZE and part.height() <= CLIP_SIZE:
            box += part
    if box.empty():
        raise SystemExit(f"{path}: no layer cut to the window")
    column = int(box.center().x // (DIE_WIDTH / COLUMNS))
    row    = int(box.center().y // (DIE_HEIGHT / ROWS))
    if not (0 <= column < COLUMNS and 0 <= row < ROWS):
        raise SystemExit(f"{path}: centre outside the die")
    return row * COLUMNS + column


def clip_number(path):
    return int(re.findall(r"\d+", os.path.basename(path))[0])


def macro_boxes(def_path):
    lef_folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    sizes = {}
    boxes = []
    for line in open(def_path):
        match = re.search(r"- \S+ (fake\S+) \+ FIXED \( (\d+) (\d+) \) (\S+)", line)
        if not match:
            continue
        master = match.group(1)
        if master not in sizes:
            lef = open(os.path.join(lef_folder, master + ".lef")).read()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef)
            sizes[master] = (float(size.group(1)), float(size.group(2)))
        width, height = sizes[master]
        x, y = int(match.group(2)) / 1000, int(match.group(3)) / 1000
        boxes.append((x, y, x + width, y + height))
    if not boxes:
        raise SystemExit(f"{def_path}: no macro")
    return boxes


def macro_share(window, boxes):
    width, height = DIE_WIDTH / COLUMNS, DIE_HEIGHT / ROWS
    x0, y0 = (window % COLUMNS) * width, (window // COLUMNS) * height
    covered = 0.0
    for left, bottom, right, top in boxes:
        covered += max(0.0, min(x0 + width, right) - max(x0, left)) \
                 * max(0.0, min(y0 + height, top) - max(y0, bottom))
    return covered / (width * height)


# ==============================================================================
# Draws
# ==============================================================================

def main():
    arguments = sys.argv[1:]
    def_path = None
    if arguments[:1] == ["--def"]:
        def_path = arguments[1]
        arguments = arguments[2:]
        set_die(*die_of(def_path))
        print(f"die {DIE_WIDTH} x {DIE_HEIGHT} um, {COLUMNS} by {ROWS} windows")

    checked = set()
    for argument in arguments:
        name, folder = argument.split("=", 1)
        if folder.startswith("@"):
            windows = sorted(int(word) for word in open(folder[1:]).read().split())
        else:
            clips = sorted(glob.glob(os.path.join(folder, "window*.gds")), key=clip_number)
            if not clips:
                raise SystemExit(f"{folder}: no clips")
            windows = sorted(window_of(path) for path in clips)
        if len(set(windows)) != len(windows):
            raise SystemExit(f"{folder}: two clips map to one window")
        new = set(windows) - checked
        checked |= set(windows)
        print(f"{name:8} {len(windows):3} windows, {len(new):3} new, {len(checked):3} in all: "
              + " ".join(str(window) for window in windows))

    unchecked = sorted(set(range(WINDOWS)) - checked)
    print(f"checked {len(checked)} of {WINDOWS}; unchecked {len(unchecked)}: "
          + " ".join(str(window) for window in unchecked))

    if def_path:
        boxes = macro_boxes(def_path)
        shares = {window: macro_share(window, boxes) for window in unchecked}
        print("macro share of each unchecked window: "
              + " ".join(f"{window}:{shares[window]:.2f}" for window in unchecked))
        print(f"unchecked windows over 99% macro: {sum(share > 0.99 for share in shares.values())}, "
              f"50 to 99%: {sum(0.5 <= share <= 0.99 for share in shares.values())}, "
              f"under 50%: {sum(share < 0.5 for share in shares.values())}; "
              f"windows of the die over 99% macro: "
              f"{sum(macro_share(window, boxes) > 0.99 for window in range(WINDOWS))}")


if __name__ == "__main__":
    main()
