# ------------------------------------------------------------------------------
# check_floorplan.py  Placed design against floorplan and scan targets
# ------------------------------------------------------------------------------

# Run as: openroad -no_splash -exit -python scripts/check_floorplan.py
#           --results DIR --config flow/config.mk [flow/compact.mk] --utilization PCT

import argparse
import os
import re
import sys

import odb

# ==============================================================================
# Targets
# ==============================================================================

UTILIZATION_SLACK  = 1.0
ASPECT_RATIO       = 2.0
SOUTH_STRIP_UM     = 20.0
PIN_STRIP_UM       = 2.0
MIDDLE_SHARE       = 0.10
SIGNAL_TOP_LAYER   = "M7"
SUPPLY_LAYERS      = {"M8", "M9"}
CHAINS             = 16

# Pins east means mirrored (MY), because the macros have their pins on the
# west edge in R0.
MACRO_ORIENTATION = [
    (r"u_staging_high[./]u_macro$",    "MY"),
    (r"u_staging_low[./]u_macro$",     "MY"),
    (r"u_bank0[./]u_macro$",           "MY"),
    (r"u_bank1[./]u_macro$",           "MY"),
    (r"u_bank2[./]u_macro$",           "R0"),
    (r"u_bank3[./]u_macro$",           "R0"),
    (r"u_covariance_low[./]u_macro$",  "MY"),
    (r"u_covariance_high[./]u_macro$", "R0"),
    (r"u_weights[./]u_macro$",         "R0"),
    (r"u_output_ram[./]u_macro$",      "R0"),
]

PORT_SIDES = [
    (r"^(in_.*|dl_in\[.*)$",                       "west"),
    (r"^(out_.*|dl_out\[.*)$",                     "east"),
    (r"^(apb_.*|scan_.*|clk|rst_n|pclk|presetn)$", "north"),
]
MIDDLE_PORTS = {"clk", "rst_n", "pclk", "presetn"}

# ==============================================================================
# Helpers
# ==============================================================================

results = []


def record(passed, name, detail):
    results.append((passed, name, detail))


def load(path):
    if not os.path.isfile(path):
        raise RuntimeError("%s is missing" % path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


# The last setting counts, as in make, so a derivative's file read after the
# design's configuration overrides it.
def config_value(text, name):
    found = re.findall(r"^export\s+%s\s*=\s*(.*)$" % name, text, re.M)
    return found[-1].strip() if found else None


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def is_physical(inst):
    return inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") \
        or inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))


def is_flop(inst):
    return re.match(r"^(DFF|SDF)", inst.getMaster().getName()) is not None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(block, rect):
    return tuple(microns(block, v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


# ==============================================================================
# Checks
# ==============================================================================

def check_outline(block, core):
    die = box(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    record(abs(width / height - ASPECT_RATIO) < 0.01 * ASPECT_RATIO, "outline",
           "die %.2f x %.2f um, %.3f:1 west-east" % (width, height, width / height))


def check_utilization(synth_block, block, core, target):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    start = sum(area(synth_block, inst) for inst in synth_block.getInsts())
    start_pct = 100.0 * start / core_area
    placed = sum(area(block, inst) for inst in block.getInsts()
                 if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    record(abs(start_pct - target) <= UTILIZATION_SLACK, "utilization",
           "%.1f%% at synthesis, target %.0f%% (%.0f of %.0f um2), %.1f%% placed with taps and repair"
           % (start_pct, target, start, core_area, 100.0 * placed / core_area))


def check_macros(block, core, halo, legal):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    boxes = {inst.getName(): box(block, inst.getBBox()) for inst in macros}

    wrong = []
    for inst in macros:
        expected = [orient for pattern, orient in MACRO_ORIENTATION
                    if re.search(pattern, inst.getName())]
        if len(expected) != 1 or inst.getOrient() != expected[0]:
            wrong.append("%s %s" % (inst.getName(), inst.getOrient()))
    record(len(macros) == len(MACRO_ORIENTATION) and not wrong, "macro orientation",
           "%d macros%s" % (len(macros), ", wrong: " + ", ".join(wrong) if wrong else ""))

    # Each column reaches the north core edge, directly or through the
    # macros stacked above it, with at most 0.2 um between them
    loose = []
    for name, (left, bottom, right, top) in boxes.items():
        if abs(top - core[3]) < 0.1:
            continue
        if not any(0 <= other[1] - top < 0.2 and overlaps((left, 0, right, 1), (other[0], 0, other[2], 1))
                   for other in boxes.values()):
            loose.append(name)
    south = min(b[1] for b in boxes.values()) - core[1]
    outside = [name for name, b in boxes.items()
               if b[0] < core[0] or b[1] < core[1] or b[2] > core[2] or b[3] > core[3] + 0.05]
    clash = [(a, b) for a in boxes for b in boxes if a < b and overlaps(boxes[a], boxes[b])]
    record(not loose and not outside and not clash and south >= SOUTH_STRIP_UM, "macro columns",
           "south strip %.1f um, not flush %s, outside core %s, overlapping %s"
           % (south, loose or "none", outside or "none", clash or "none"))

    # Halo: no cell within the rows cut around each macro. Before
    # legalization cells still overlap macros and each other, so there the
    # rows are judged, which the legalizer keeps every cell on.
    intruders = []
    for macro in boxes.values():
        kept = (macro[0] - halo[0] + 0.001, macro[1] - halo[1] + 0.001,
                macro[2] + halo[0] - 0.001, macro[3] + halo[1] - 0.001)
        if legal:
            for inst in block.getInsts():
                if not inst.getMaster().isBlock() and inst.isPlaced() \
                        and overlaps(box(block, inst.getBBox()), kept):
                    intruders.append(inst.getName())
        else:
            for row in block.getRows():
                if overlaps(box(block, row.getBBox()), kept):
                    intruders.append(row.getName())
    what = "cells" if legal else "not legalized, so rows are judged, rows"
    record(not intruders, "macro halo", "%.1f x %.1f um, %s inside: %s"
           % (halo[0], halo[1], what, intruders[:5] or "none"))

    # Room for hold buffers along each pin edge
    soft = [box(block, blockage.getBBox()) for blockage in block.getBlockages()
            if blockage.isSoft()]
    bare = []
    for inst in macros:
        left, bottom, right, top = boxes[inst.getName()]
        if inst.getOrient() == "MY":
            edge = (right + 0.01, bottom + 1, right + PIN_STRIP_UM, top - 1)
        else:
            edge = (left - PIN_STRIP_UM, bottom + 1, left - 0.01, top - 1)
        # One database unit of slack, since a strip of exactly the width
        # is stored rounded
        if not any(s[0] <= edge[0] + 0.001 and s[2] >= edge[2] - 0.001
                   and s[1] <= edge[1] + 0.001 and s[3] >= edge[3] - 0.001 for s in soft):
            bare.append(inst.getName())
    record(not bare, "pin edge keep-outs",
           "soft blockage of %.1f um or more on every pin edge, missing: %s"
           % (PIN_STRIP_UM, bare or "none"))

    # West to east order of the columns follows the data flow
    order = sorted(macros, key=lambda inst: (boxes[inst.getName()][0], -boxes[inst.getName()][3]))
    ranks = []
    for inst in order:
        for rank, (pattern, _) in enumerate(MACRO_ORIENTATION):
            if re.search(pattern, inst.getName()):
                ranks.append(rank)
    record(ranks == sorted(ranks), "macro order", "west to east: " +
           " ".join(re.sub(r"[./]u_macro$", "", inst.getName()).split(".")[-1] for inst in order))


def pin_side(block, bterm, die):
    sides = set()
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            b = box(block, shape)
            if b[0] <= die[0] + 0.001:
                sides.add("west")
            if b[2] >= die[2] - 0.001:
                sides.add("east")
            if b[1] <= die[1] + 0.001:
                sides.add("south")
            if b[3] >= die[3] - 0.001:
                sides.add("north")
    return sides


def check_pins(block, tech):
    die = box(block, block.getDieArea())
    middle = (die[0] + die[2]) / 2
    top_level = tech.findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()
    wrong, off_middle, high = [], [], []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        name = bterm.getName()
        expected = [side for pattern, side in PORT_SIDES if re.match(pattern, name)]
        sides = pin_side(block, bterm, die)
        if len(expected) != 1 or sides != {expected[0]}:
            wrong.append("%s on %s" % (name, "/".join(sorted(sides)) or "no edge"))
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                if shape.getTechLayer().getRoutingLevel() > top_level:
                    high.append(name)
                if name in MIDDLE_PORTS:
                    center = (microns(block, shape.xMin()) + microns(block, shape.xMax())) / 2
                    if abs(center - middle) > MIDDLE_SHARE * (die[2] - die[0]):
                        off_middle.append(name)
    record(not wrong, "pin sides", "%d ports, misplaced: %s" % (count, wrong[:8] or "none"))
    record(not off_middle, "clock and reset pins",
           "within %d%% of the north middle, off: %s" % (100 * MIDDLE_SHARE, off_middle or "none"))
    record(not high, "signal pin layers", "at most %s, above: %s" % (SIGNAL_TOP_LAYER, high[:8] or "none"))


def check_layers(block, tech, config_text):
    lowest = config_value(config_text, "MIN_ROUTING_LAYER")
    highest = config_value(config_text, "MAX_ROUTING_LAYER")
    record(highest == SIGNAL_TOP_LAYER and lowest is not None, "routing layer settings",
           "signals %s to %s in the flow settings" % (lowest, highest))

    supply_pins, supply_wires = set(), set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for shape in bpin.getBoxes():
                    supply_pins.add(shape.getTechLayer().getName())
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    supply_wires.add(shape.getTechLayer().getName())
    record(supply_pins == SUPPLY_LAYERS and SUPPLY_LAYERS <= supply_wires, "supply layers",
           "supply pins on %s, mesh layers %s" % (sorted(supply_pins), sorted(supply_wires)))

    top_level = tech.findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()
    high = set()
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        routed += 1
        for layer in wire_layers(net.getWire()):
            if layer.getRoutingLevel() > top_level:
                high.add(net.getName())
    record(not high, "signal wiring", "%d routed nets, above %s: %s"
           % (routed, SIGNAL_TOP_LAYER, sorted(high)[:5] or "none"))


# The net ahead of a run of buffers that ends in the given net
def source_net(net):
    for _ in range(64):
        source = driver(net)
        if source is None:
            return net
        inst = source.getInst()
        if is_flop(inst) or inst.getMaster().isBlock():
            return net
        inputs = [iterm for iterm in inst.getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None]
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        if len(inputs) != 1 or len(outputs) != 1:
            return net
        net = inputs[0].getNet()
    return net


# Layers of a net's wiring, vias by their top layer
def wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return layers
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            layers.add(decoder.getTechVia().getTopLayer())
        elif opcode == odb.dbWireDecoder.VIA:
            layers.add(decoder.getVia().getTopLayer())


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def check_scan(block):
    flops = [inst for inst in block.getInsts() if is_flop(inst)]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    record(flops and not plain, "scan flops",
           "%d of %d flops are scan flops, plain: %s" % (len(flops) - len(plain), len(flops), plain[:5] or "none"))

    # A chain starts at scan_in[i] and follows SI from flop to flop
    # After hold repair a chain link may pass through buffers, which are
    # traced back to the net that feeds them.
    followers = {}
    for inst in flops:
        iterm = inst.findITerm("SI")
        if iterm is None or iterm.getNet() is None:
            continue
        followers.setdefault(source_net(iterm.getNet()).getName(), []).append(inst)
    chains = []
    for index in range(CHAINS):
        bterm = block.findBTerm("scan_in[%d]" % index)
        length = 0
        net = bterm.getNet() if bterm else None
        seen = set()
        while net is not None and net.getName() in followers and len(followers[net.getName()]) == 1:
            inst = followers[net.getName()][0]
            if inst.getName() in seen:
                break
            seen.add(inst.getName())
            length += 1
            out = inst.findITerm("QN")
            net = out.getNet() if out else None
        chains.append(length)
    stitched = sum(chains)
    own_data = sum(1 for inst in flops if inst.findITerm("SI") is not None
                   and inst.findITerm("SI").getNet() is not None
                   and inst.findITerm("D").getNet() is not None
                   and inst.findITerm("SI").getNet().getName() == inst.findITerm("D").getNet().getName())
    if stitched == 0:
        record(False, "scan chains", "not stitched yet: %d scan flops take SI from their own D" % own_data)
    else:
        record(stitched == len(flops) and min(chains) > 0, "scan chains",
               "%d chains, lengths %s, %d of %d flops on a chain" % (CHAINS, chains, stitched, len(flops)))


def check_bus(block, core):
    width = core[2] - core[0]
    macros = [box(block, inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    strip_top = min(m[1] for m in macros)
    details, good = [], True
    for pattern, direction, share in (("dl_in[", "in", 1 / 3), ("dl_out[", "out", 2 / 3)):
        xs, ys = [], []
        for bterm in block.getBTerms():
            if not bterm.getName().startswith(pattern) or bterm.getNet() is None:
                continue
            nets, found = [bterm.getNet()], None
            for _ in range(16):
                following = []
                for net in nets:
                    for iterm in net.getITerms():
                        if iterm.isOutputSignal() == (direction == "in"):
                            continue
                        inst = iterm.getInst()
                        if is_flop(inst):
                            found = inst
                        else:
                            following += [other.getNet() for other in inst.getITerms()
                                          if other.isOutputSignal() == (direction == "in")
                                          and other.getNet() is not None]
                if found:
                    break
                nets = following
            if found:
                b = box(block, found.getBBox())
                xs.append((b[0] + b[2]) / 2)
                ys.append(b[3])
        if not xs:
            good = False
            details.append("%s stage not found" % pattern)
            continue
        center = (sum(xs) / len(xs) - core[0]) / width
        good &= abs(center - share) < 0.1 and max(ys) <= strip_top and len(xs) == 160
        details.append("%d %s registers at %.2f of the width, top %.1f um"
                       % (len(xs), pattern.rstrip("["), center, max(ys)))
    record(good, "downlink bus stages", "; ".join(details) + "; strip top %.1f um" % strip_top)


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--config", required=True, nargs="+")
    parser.add_argument("--utilization", required=True, type=float)
    parser.add_argument("--odb", default="3_place.odb")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    config_text = ""
    for path in options.config:
        with open(path) as handle:
            config_text += handle.read()
    _, synth_block = load(os.path.join(options.results, "1_synth.odb"))
    db, block = load(os.path.join(options.results, options.odb))
    tech = db.getTech()
    core = box(block, block.getCoreArea())
    halo = (float(config_value(config_text, "MACRO_ROWS_HALO_X")),
            float(config_value(config_text, "MACRO_ROWS_HALO_Y")))

    check_outline(block, core)
    check_utilization(synth_block, block, core, options.utilization)
    check_macros(block, core, halo, not options.odb.startswith("3_3"))
    check_pins(block, tech)
    check_layers(block, tech, config_text)
    check_bus(block, core)
    check_scan(block)

    # Open items
    # A miss listed in signoff/pending under floorplan_NAME is printed as
    # open and lands; a listed item that now passes fails, so that the row is
    # removed.
    pending = read_pending(options.pending)
    failed = 0
    for passed, name, detail in results:
        key = "floorplan_" + name.replace(" ", "_")
        if key in pending and passed:
            verdict = "FAIL"
            detail += " (passes, but %s is still listed as pending)" % key
        elif key in pending:
            verdict = "OPEN"
            detail += " (pending: %s)" % pending[key]
        else:
            verdict = "PASS" if passed else "FAIL"
        failed += verdict == "FAIL"
        print("%s  %-24s %s" % (verdict, name, detail))
    print("%d of %d checks failed" % (failed, len(results)))
    return 1 if failed else 0


def read_pending(path):
    rows = {}
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        for line in handle:
            fields = line.strip().split(None, 1)
            if fields and not fields[0].startswith("#") and ":" not in fields[0]:
                rows[fields[0]] = fields[1] if len(fields) > 1 else ""
    return rows


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL  check_floorplan could not run: %s" % error)
        sys.exit(1)
