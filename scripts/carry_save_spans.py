#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# carry_save_spans.py  Bits of the registered carry-save rows that can be set
# ------------------------------------------------------------------------------
#
# The three multipliers register the rows of their carry-save trees. A row bit
# that no input can set is always zero, and the RTL keeps no flop for it. This
# script follows each tree as the RTL builds it, with a mask of the bits that
# can be set in place of each row:
#   - a Booth row can set its 2**j-weighted span and, from row 1 on, the +1 of
#     the row before it two bits below that span,
#   - a constant row can set the bits of its constant,
#   - a sum row can set a bit that any of its three inputs can set,
#   - a carry row can set a bit above one that two of its inputs can set.
# It prints, for each registered row, the bits that can be set and the bits
# that cannot, so that the spans written in the RTL can be read against it:
#   sic_complex_multiplier  partial rows 0-3 and the carry row of reduced
#   sic_solver_multiplier   partial rows 0-3 and the carry row of reduced
#   sic_product_sum         the three rows that sic_butterfly registers
# With --check it also reads each span from the RTL's declarations and fails
# when a kept span drops a bit that can be set.

import argparse
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))


def row_sum(a, b, c):
    return a | b | c


def row_carry(a, b, c, width):
    return (((a & b) | (a & c) | (b & c)) << 1) & ((1 << width) - 1)


def compress(rows, width, groups):
    out = []
    for g in range(groups):
        a, b, c = rows[3 * g:3 * g + 3]
        out += [row_sum(a, b, c), row_carry(a, b, c, width)]
    return out


def booth(width, count, row_bits, negation_in_row=True):
    rows = []
    for j in range(count):
        mask = (((1 << row_bits) - 1) << (2 * j)) & ((1 << width) - 1)
        if negation_in_row and j > 0:
            mask |= 1 << (2 * j - 2)
        rows.append(mask)
    return rows


def complex_multiplier():
    width = 33
    sign = (-(21845 << 18)) & ((1 << width) - 1)
    rows = booth(width, 8, 18) + booth(width, 8, 18) + [sign | (1 << 14), 1 << 14]
    level1 = compress(rows, width, 6)
    level2 = compress(level1, width, 4)
    level3 = compress(level2, width, 2) + [level2[6], level2[7]]
    partial = compress(level3, width, 2)
    level5 = compress(partial[0:3], width, 1) + [partial[3]]
    reduced = compress(level5, width, 1)
    return width, {"partial_0": partial[0], "partial_1": partial[1], "partial_2": partial[2],
                   "partial_3": partial[3], "reduced_1": reduced[1]}


def solver_multiplier():
    width = 46
    sign = (-(5592405 << 25)) & ((1 << width) - 1)
    rows = booth(width, 12, 26) + [sign | (1 << 22)]
    level1 = compress(rows, width, 4) + [rows[12]]
    level2 = compress(level1, width, 3)
    partial = compress(level2, width, 2)
    level4 = compress(partial[0:3], width, 1) + [partial[3]]
    reduced = compress(level4, width, 1)
    return width, {"partial_0": partial[0], "partial_1": partial[1], "partial_2": partial[2],
                   "partial_3": partial[3], "reduced_1": reduced[1]}


def product_sum():
    width = 34
    sign = (-(0x5555 << 18)) & ((1 << width) - 1)
    # Rows 0-15 hold no negation bit; rows 16 and 17 hold them all
    rows = booth(width, 8, 18, False) + booth(width, 8, 18, False)
    negation = sum(1 << (2 * j) for j in range(8))
    rows += [negation, negation | sign]
    level1 = compress(rows, width, 6)
    level2 = compress(level1, width, 4)
    level3 = compress(level2, width, 2) + [level2[6], level2[7]]
    level4 = compress(level3, width, 2)
    partial = compress(level4[0:3], width, 1) + [level4[3]]
    return width, {"partial_0": partial[0], "partial_1": partial[1], "partial_2": partial[2]}


UNITS = {
    "sic_complex_multiplier": ("rtl/sic_complex_multiplier.sv", complex_multiplier),
    "sic_solver_multiplier": ("rtl/sic_solver_multiplier.sv", solver_multiplier),
    "sic_product_sum": ("rtl/sic_butterfly.sv", product_sum),
}


def spans(mask, width):
    bits = [b for b in range(width) if (mask >> b) & 1]
    return (min(bits), max(bits)) if bits else None


def clear_bits(mask, width):
    return [b for b in range(width) if not (mask >> b) & 1]


def declared_span(text, name):
    match = re.search(r"logic\s*\[(\d+):(\d+)\]\s*" + name + r"\b", text)
    if match:
        return int(match.group(2)), int(match.group(1))
    match = re.search(r"row_t\s+" + name + r"\b", text)
    return (0, None) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="fail when a span in the RTL drops a bit that can be set")
    parser.add_argument("--root", default=ROOT)
    options = parser.parse_args()

    failed = 0
    for unit, (path, model) in UNITS.items():
        width, rows = model()
        text = open(os.path.join(options.root, path)).read() if options.check else ""
        for name, mask in rows.items():
            low, high = spans(mask, width)
            line = "%-24s %-10s can set %2d-%2d, never %s" % (unit, name, low, high,
                                                           clear_bits(mask, width) or "none")
            if options.check:
                declared = declared_span(text, name)
                if declared is None:
                    line += "  NOT FOUND in %s" % path
                    failed += 1
                else:
                    dlow, dhigh = declared[0], width - 1 if declared[1] is None else declared[1]
                    if dlow > low or dhigh < high:
                        line += "  RTL keeps %d-%d: DROPS A BIT THAT CAN BE SET" % (dlow, dhigh)
                        failed += 1
                    else:
                        line += "  RTL keeps %d-%d" % (dlow, dhigh)
            print(line)
    if options.check:
        print("carry_save_spans: %s" % ("FAIL (%d rows)" % failed if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
