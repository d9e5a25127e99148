#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_views.py  Hand-off views against the final database
# ------------------------------------------------------------------------------

import argparse
import hashlib
import pathlib
import re
import subprocess
import sys

DESIGN = "hakodate_sic"
CLOCKS = ("clk", "pclk")
BLOCKED_LAYERS = ["M%d" % level for level in range(1, 8)]
SUPPLY_LAYERS = {"M8", "M9"}
CORNERS = {"slow": (0.63, 100.0), "fast": (0.77, 0.0), "typ": (0.70, 25.0)}
TOLERANCE_UM = 0.001

VIEW_FILES = {
    "gds":        DESIGN + ".gds",
    "lef":        DESIGN + ".lef",
    "netlist":    DESIGN + ".v",
    "netlist_pg": DESIGN + "_pg.v",
    "spef":       DESIGN + ".spef",
    "sdc":        DESIGN + ".sdc",
    "sdc_shift":  DESIGN + "_shift.sdc",
    "lib_slow":   DESIGN + "_slow.lib",
    "lib_fast":   DESIGN + "_fast.lib",
    "lib_typ":    DESIGN + "_typ.lib",
    "manifest":   "MANIFEST",
}

results = []


def record(passed, name, detail):
    results.append((passed, name, detail))


def listed(names, count=6):
    names = sorted(names)
    if not names:
        return "none"
    return ", ".join(names[:count]) + (" and %d more" % (len(names) - count) if len(names) > count else "")


# ==============================================================================
# Database
# ==============================================================================

def read_database(path, work):
    work.mkdir(parents=True, exist_ok=True)
    listing = work / "ports.txt"
    script = work / "ports.tcl"
    listing.unlink(missing_ok=True)
    script.write_text(
        f"read_db {{{path}}}\n"
        "set block [ord::get_db_block]\n"
        f"set out [open {{{listing}}} w]\n"
        "set die [$block getDieArea]\n"
        "puts $out \"block [$block getName] [$block getDbUnitsPerMicron]\"\n"
        "puts $out \"die [$die xMin] [$die yMin] [$die xMax] [$die yMax]\"\n"
        "foreach bterm [$block getBTerms] {\n"
        "  puts $out \"port [$bterm getName] [$bterm getIoType] [$bterm getSigType]\"\n"
        "}\n"
        "close $out\n")
    log = work / "ports.log"
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                stdout=handle, stderr=subprocess.STDOUT, timeout=900)
    if result.returncode != 0 or not listing.exists():
        raise RuntimeError(f"openroad could not read {path} (see {log})")

    database = {"ports": {}}
    for line in listing.read_text().splitlines():
        fields = line.split()
        if fields[0] == "block":
            database["name"], units = fields[1], int(fields[2])
        elif fields[0] == "die":
            database["die"] = [int(value) / units for value in fields[1:5]]
        elif fields[0] == "port":
            database["ports"][fields[1]] = (fields[2], fields[3])
    if "die" not in database or not database["ports"]:
        raise RuntimeError(f"no die or ports in {listing}")
    return database


def signal_ports(database):
    return {name: io for name, (io, kind) in database["ports"].items()
            if kind not in ("POWER", "GROUND")}


# ==============================================================================
# Readers
# ==============================================================================

def read_lef(path):
    text = path.read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"no MACRO in {path}")
    body = macro.group(2)
    lef = {"name": macro.group(1), "pins": {}, "obstructions": {}}
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    lef["size"] = (float(size.group(1)), float(size.group(2))) if size else None
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin.group(2))
        use = re.search(r"USE\s+(\S+)\s*;", pin.group(2))
        lef["pins"][pin.group(1)] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "layers": set(re.findall(r"LAYER\s+(\S+)\s*;", pin.group(2))),
        }
    obstructions = re.search(r"^  OBS\n(.*?)^  END\s*$", body, re.M | re.S)
    if obstructions:
        layer = None
        for line in obstructions.group(1).splitlines():
            fields = line.replace(";", " ").split()
            if fields[:1] == ["LAYER"] and len(fields) == 2:
                layer = fields[1]
                lef["obstructions"].setdefault(layer, [])
            elif fields[:1] == ["RECT"] and layer and len(fields) == 5:
                lef["obstructions"][layer].append(tuple(float(value) for value in fields[1:5]))
            else:
                raise ValueError(f"unparsed obstruction line in {path}: {line.strip()}")
    return lef


def read_verilog_ports(path):
    text = path.read_text()
    module = re.search(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"no module in {path}")
    ports = {}
    declarations = re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                               module.group(3), re.M)
    for declaration in declarations:
        kind, high, low, names = declaration.groups()
        for name in (name.strip() for name in names.split(",")):
            if high is None:
                ports[name] = kind
                continue
            high, low = int(high), int(low)
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = kind
    instances = set()
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", module.group(3), re.M):
        instances.add(match.group(2).lstrip("\\"))
    return module.group(1), ports, instances


def read_liberty(path):
    # Groups are followed with a stack, so that the pins of a bus take its
    # direction when they carry none of their own.
    library = {"pins": {}, "cells": []}
    stack = []
    pattern = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for match in pattern.finditer(path.read_text()):
        group, name, attribute, value = match.groups()
        if group:
            stack.append({"group": group, "name": name, "attributes": {}})
            if group == "library":
                library["name"] = name
            if group == "cell":
                library["cells"].append(name)
            continue
        if attribute:
            if stack:
                stack[-1]["attributes"][attribute] = value.strip()
            if attribute in ("nom_voltage", "nom_temperature"):
                library[attribute] = float(value)
            continue
        if not stack:
            raise ValueError(f"unbalanced braces in {path}")
        closed = stack.pop()
        if closed["group"] == "pin" and any(entry["group"] == "cell" for entry in stack):
            direction = closed["attributes"].get("direction")
            if direction is None and stack[-1]["group"] == "bus":
                direction = stack[-1]["attributes"].get("direction")
            library["pins"][closed["name"]] = {
                "direction": direction,
                "clock": closed["attributes"].get("clock") == "true",
            }
    if stack:
        raise ValueError(f"unbalanced braces in {path}")
    return library


def rising_edge_values(path):
    values = {}
    pin = None
    in_arc = False
    for line in path.read_text().splitlines():
        opened = re.match(r'\s*pin\("([^"]+)"\)', line)
        if opened:
            pin, in_arc = opened.group(1), False
        elif "timing_type : rising_edge;" in line:
            in_arc = True
        elif in_arc and "cell_rise(" in line:
            in_arc = "table"
        elif in_arc == "table" and "values(" in line:
            values[pin] = float(re.search(r'values\("\s*([-\d.eE+]+)', line).group(1))
            in_arc = False
    return values


def read_spef(path):
    spef = {"ports": set(), "nets": 0}
    names = {}
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                spef["design"] = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = None
                spef["nets"] += 1
            elif line.startswith("*") and section and not line[1:2].isdigit():
                section = None
            elif section == "names" and line.strip():
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif section == "ports" and line.strip():
                token = line.split()[0]
                spef["ports"].add(names.get(token, token).replace("\\", ""))
    return spef


# ==============================================================================
# Checks
# ==============================================================================

def check_files(views, skipped):
    present = {}
    missing, empty = [], []
    for key, name in VIEW_FILES.items():
        path = views / name
        if key in skipped:
            continue
        if not path.is_file():
            missing.append(name)
        elif path.stat().st_size == 0:
            empty.append(name)
        else:
            present[key] = path
    record(not missing and not empty, "files",
           "%d present, missing: %s, empty: %s" % (len(present), listed(missing), listed(empty)))
    return present


def check_manifest(path, views, skipped):
    text = path.read_text()
    commit = re.search(r"^# commit\s+([0-9a-f]{40})\b", text, re.M)
    sums = dict((name, digest) for digest, name in re.findall(r"^([0-9a-f]{64})\s+\*?(\S+)$", text, re.M))
    wrong, unlisted = [], []
    for key, name in VIEW_FILES.items():
        if key == "manifest" or key in skipped:
            continue
        if name not in sums:
            unlisted.append(name)
            continue
        path = views / name
        if not path.is_file() or hashlib.sha256(path.read_bytes()).hexdigest() != sums[name]:
            wrong.append(name)
    record(bool(commit) and not wrong and not unlisted, "manifest",
           "commit %s, %d files, unlisted: %s, digest differs: %s"
           % (commit.group(1)[:12] if commit else "missing", len(sums), listed(unlisted), listed(wrong)))


def check_gds(path):
    # A stream starts with its HEADER record; the top structure is found by name
    name = DESIGN.encode()
    found = False
    tail = b""
    with open(path, "rb") as handle:
        header = handle.read(4)[2:4] == b"\x00\x02"
        handle.seek(0)
        while not found:
            chunk = handle.read(1 << 24)
            if not chunk:
                break
            found = name in tail + chunk
            tail = chunk[-len(name):]
    record(header and found, "gds", "stream header %s, structure %s %s"
           % ("found" if header else "missing", DESIGN, "found" if found else "missing"))


def check_lef(lef, database):
    die = database["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    size = lef["size"] or (0.0, 0.0)
    record(lef["name"] == DESIGN and abs(size[0] - width) < TOLERANCE_UM
           and abs(size[1] - height) < TOLERANCE_UM,
           "lef outline", "MACRO %s SIZE %.3f BY %.3f, die %.3f x %.3f um"
           % (lef["name"], size[0], size[1], width, height))

    ports = database["ports"]
    missing = set(ports) - set(lef["pins"])
    extra = set(lef["pins"]) - set(ports)
    turned = [name for name in set(ports) & set(lef["pins"])
              if lef["pins"][name]["direction"] != ports[name][0]]
    record(not missing and not extra and not turned, "lef pins",
           "%d pins for %d ports, missing: %s, extra: %s, direction differs: %s"
           % (len(lef["pins"]), len(ports), listed(missing), listed(extra), listed(turned)))

    outline = tuple(die)
    open_layers = [layer for layer in BLOCKED_LAYERS
                   if not any(all(abs(a - b) < TOLERANCE_UM for a, b in zip(rect, outline))
                              for rect in lef["obstructions"].get(layer, []))]
    covered = sorted(SUPPLY_LAYERS & set(lef["obstructions"]))
    record(not open_layers and not covered, "lef obstructions",
           "whole die on %s-%s, not blocked: %s, blocked supply layers: %s"
           % (BLOCKED_LAYERS[0], BLOCKED_LAYERS[-1], listed(open_layers), listed(covered)))

    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    wrong = [name for name, pin in supplies.items() if pin["layers"] != SUPPLY_LAYERS]
    record(len(supplies) >= 2 and not wrong, "lef supply pins",
           "%s on %s, other layers: %s"
           % (listed(supplies), "/".join(sorted(SUPPLY_LAYERS)), listed(wrong)))


def check_netlist(key, path, lef, supply_pins):
    name, ports, instances = read_verilog_ports(path)
    expected = {pin: info["direction"].lower() for pin, info in lef["pins"].items()
                if supply_pins or info["use"] not in ("POWER", "GROUND")}
    missing = set(expected) - set(ports)
    extra = set(ports) - set(expected)
    turned = [pin for pin in set(ports) & set(expected) if ports[pin] != expected[pin]]
    record(name == DESIGN and not missing and not extra and not turned, "netlist ports" + key,
           "module %s, %d ports against %d LEF pins, missing: %s, extra: %s, direction differs: %s"
           % (name, len(ports), len(expected), listed(missing), listed(extra), listed(turned)))
    return instances


def check_liberty(corner, path, database):
    library = read_liberty(path)
    ports = signal_ports(database)
    supplies = set(database["ports"]) - set(ports)
    pins = library["pins"]
    missing = set(ports) - set(pins)
    extra = set(pins) - set(ports) - supplies
    turned = [name for name in set(ports) & set(pins)
              if (pins[name]["direction"] or "").upper() != ports[name]]
    unclocked = [clock for clock in CLOCKS if not pins.get(clock, {}).get("clock")]
    nominal = (library.get("nom_voltage"), library.get("nom_temperature"))
    record(library["cells"] == [DESIGN] and not missing and not extra and not turned and not unclocked,
           "liberty " + corner,
           "cell %s, %d pins for %d ports, missing: %s, extra: %s, direction differs: %s, "
           "clock pins without clock attribute: %s"
           % (listed(library["cells"]), len(pins), len(ports), listed(missing), listed(extra),
              listed(turned), listed(unclocked)))
    record(None not in nominal and all(abs(a - b) < 1e-3 for a, b in zip(nominal, CORNERS[corner])),
           "liberty %s corner" % corner, "nominal %s V and %s C, expected %.2f V and %.0f C"
           % (nominal + CORNERS[corner]))


def check_corner_order(paths):
    values = {corner: rising_edge_values(path) for corner, path in paths.items()}
    common = set.intersection(*(set(found) for found in values.values())) if values else set()
    unordered = [pin for pin in common
                 if not values["fast"][pin] < values["typ"][pin] < values["slow"][pin]]
    record(bool(common) and not unordered, "liberty corner order",
           "clock-to-output at the smallest load fast < typ < slow on %d outputs, out of order: %s"
           % (len(common), listed(unordered)))


def check_spef(path, database):
    spef = read_spef(path)
    ports = set(database["ports"])
    missing = set(signal_ports(database)) - spef["ports"]
    extra = spef["ports"] - ports
    record(spef.get("design") == DESIGN and spef["nets"] > 0 and not missing and not extra, "spef",
           "design %s, %d nets, ports missing: %s, extra: %s"
           % (spef.get("design"), spef["nets"], listed(missing), listed(extra)))


def check_sdc(key, path, database, instances):
    text = path.read_text()
    clocks = dict(re.findall(r"create_clock -name (\S+) -period (\S+)", text))
    ports = set(re.findall(r"get_ports \{([^}]+)\}", text))
    pins = set(re.findall(r"get_pins \{([^}]+)\}", text))
    unknown_ports = {name for name in ports if name.replace("\\", "") not in database["ports"]}
    unknown_pins = {pin for pin in pins if pin.replace("\\", "").rsplit("/", 1)[0] not in instances}
    sourced = re.findall(r"^\s*source\s+(\S+)", text, re.M)
    record(set(CLOCKS) <= set(clocks) and not unknown_ports and not unknown_pins and not sourced,
           key, "clocks %s, %d ports and %d pins named, unknown: %s, sourced files: %s"
           % (", ".join("%s %s ps" % item for item in sorted(clocks.items())) or "none",
              len(ports), len(pins), listed(unknown_ports | unknown_pins), listed(sourced)))


def readable(name, action, *arguments):
    # A view that can't be parsed fails its own check and leaves the others
    try:
        return action(*arguments)
    except (ValueError, OSError, UnicodeDecodeError) as error:
        record(False, name, "unreadable: %s" % error)
        return None


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Hand-off views against the database")
    parser.add_argument("--odb", required=True, help="database the views were written from")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--work", help="folder for the database listing (default VIEWS/work/check)")
    parser.add_argument("--skip", action="append", default=[], choices=["gds", "spef"],
                        help="leave out a view that a development run does not write")
    options = parser.parse_args()

    views = pathlib.Path(options.views)
    work = pathlib.Path(options.work) if options.work else views / "work" / "check"
    skipped = set(options.skip)
    odb = pathlib.Path(options.odb)
    if not odb.is_file():
        raise RuntimeError(f"{odb} not found")

    database = read_database(odb.resolve(), work)
    present = check_files(views, skipped)

    if "manifest" in present:
        check_manifest(present["manifest"], views, skipped)
    if "gds" in present:
        check_gds(present["gds"])
    lef = readable("lef", read_lef, present["lef"]) if "lef" in present else None
    if lef:
        check_lef(lef, database)
    instances = set()
    if lef and "netlist" in present:
        instances = readable("netlist ports", check_netlist, "", present["netlist"], lef, False) or set()
    if lef and "netlist_pg" in present:
        readable("netlist ports with supplies", check_netlist, " with supplies",
                 present["netlist_pg"], lef, True)
    libraries = {}
    for corner in CORNERS:
        if "lib_" + corner in present:
            libraries[corner] = present["lib_" + corner]
            readable("liberty " + corner, check_liberty, corner, libraries[corner], database)
    if len(libraries) == len(CORNERS):
        check_corner_order(libraries)
    if "spef" in present:
        readable("spef", check_spef, present["spef"], database)
    for key in ("sdc", "sdc_shift"):
        if key in present:
            check_sdc(key.replace("_", " "), present[key], database, instances)

    failed = 0
    for passed, name, detail in results:
        failed += not passed
        print("%s  %-24s %s" % ("PASS" if passed else "FAIL", name, detail))
    for name in sorted(skipped):
        print("SKIP  %-24s not written by this run" % name)
    print("%d of %d checks failed" % (failed, len(results)))
    print("VIEWS %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL  check_views could not run: %s" % error)
        print("VIEWS FAIL")
        sys.exit(1)
