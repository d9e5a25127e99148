# ------------------------------------------------------------------------------
# def_changes.py  Probe: cells, nets and DRC windows that differ between DEFs
# ------------------------------------------------------------------------------
#
# Written for runs/release15.rst. Run as
#     python3 runs/probes/def_changes.py BEFORE.def AFTER.def
# A cell differs when its line in COMPONENTS differs, a net when its
# connections or wiring differ. Each differing cell and every point of a
# differing net's wiring, in either DEF, marks its window of the die's grid
# of 25 by 13, numbered from the lower left corner, row by row, as the
# sign-off command's DRC draw counts them. Offsets of patches (RECT) are not
# points of the die.

import re
import sys

COLUMNS = 25
ROWS = 13


def sections(path):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    width, height = (int(value) for value in
                     re.search(r"DIEAREA\s+\(\s*0\s+0\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text).groups())
    components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    cells = {block.split()[0]: " ".join(block.split())
             for block in re.split(r"\n\s*- ", components)[1:]}
    net_text = text[text.index("\nNETS "):text.index("END NETS")]
    nets = {block.split()[0]: block for block in re.split(r"\n\s+- ", net_text)[1:]}
    return units, (width, height), cells, nets


def window(point, die):
    x, y = point
    column = min(COLUMNS - 1, x * COLUMNS // die[0])
    row = min(ROWS - 1, y * ROWS // die[1])
    return row * COLUMNS + column


def wire_points(block):
    block = re.sub(r"RECT\s*\([^)]*\)", "", block)
    last_x = last_y = None
    for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", block):
        last_x = last_x if x == "*" else int(x)
        last_y = last_y if y == "*" else int(y)
        yield last_x, last_y


units, die, cells_before, nets_before = sections(sys.argv[1])
_, _, cells_after, nets_after = sections(sys.argv[2])

windows = {}
cells = sorted(name for name in set(cells_before) | set(cells_after)
               if cells_before.get(name) != cells_after.get(name))
for name in cells:
    for line in (cells_before.get(name), cells_after.get(name)):
        match = line and re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            windows.setdefault(window((int(match.group(1)), int(match.group(2))), die), set()).add(name)

nets = sorted(name for name in set(nets_before) | set(nets_after)
              if nets_before.get(name) != nets_after.get(name))
for name in nets:
    for block in (nets_before.get(name), nets_after.get(name)):
        for point in wire_points(block or ""):
            windows.setdefault(window(point, die), set()).add(name)

print(f"cells differing  {len(cells)}")
print(f"nets differing   {len(nets)}: {' '.join(nets)}")
print(f"windows          {len(windows)}: {' '.join(str(number) for number in sorted(windows))}")
