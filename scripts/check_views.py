#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_views.py  Hand-off views against the final database
# ------------------------------------------------------------------------------

import argparse
import collections
import concurrent.futures
import hashlib
import os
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

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CORNER_LIBRARIES = {"slow": "WC_NLDM_LIB_FILES", "fast": "BC_NLDM_LIB_FILES", "typ": "TC_NLDM_LIB_FILES"}

# A model arc may differ from the block's own timing by 2 ps, a quarter of
# the 8 ps hold uncertainty, so that a model error takes at most that share
# of the margin that the top keeps for hold. Model and block come from the
# same timer on the same data, and agree to under 0.001 ps when the model
# is right.
ARC_TOLERANCE_PS = 2.0

POWER_LIMITS = {"half rate": 60.0, "idle": 15.0}
GATING_MIN_PERCENT = 90.0
POWER_RUNS = ("full load", "half rate", "idle")

# Physical-only cells as the netlist writer leaves them out: those of the LEF
# classes below and those with no signal pin (fill, decap and tap cells)
PHYSICAL_CLASSES = ("COVER", "RING", "PAD_SPACER", "CORE_FEEDTHROUGH", "CORE_SPACER",
                    "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP")

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense",
    "set_clock_transition", "set_clock_uncertainty", "set_data_check", "set_disable_timing",
    "set_driving_cell", "set_false_path", "set_fanout_load", "set_ideal_network", "set_input_delay",
    "set_input_transition", "set_load", "set_logic_one", "set_logic_zero", "set_max_capacitance",
    "set_max_delay", "set_max_fanout", "set_max_transition", "set_min_delay", "set_multicycle_path",
    "set_output_delay", "set_port_fanout_number", "set_propagated_clock", "set_sense",
    "set_timing_derate", "set_units", "set_wire_load_model",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells",
               "get_lib_pins", "get_libs", "all_inputs", "all_outputs", "all_clocks", "all_registers",
               "list"}
SIGNOFF_HELPER = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival::|/opt/signoff")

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
    "power":      DESIGN + "_power.rpt",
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
        "foreach lib [[ord::get_db] getLibs] {\n"
        "  foreach master [$lib getMasters] {\n"
        "    set signal 0\n"
        "    foreach mterm [$master getMTerms] {\n"
        "      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }\n"
        "    }\n"
        "    puts $out \"master [$master getName] [$master getType] $signal\"\n"
        "  }\n"
        "}\n"
        "foreach inst [$block getInsts] {\n"
        "  puts $out \"inst [[$inst getMaster] getName]\"\n"
        "}\n"
        "foreach net [$block getNets] {\n"
        "  puts $out \"net [$net getSigType]\"\n"
        "}\n"
        "close $out\n")
    log = work / "ports.log"
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                stdout=handle, stderr=subprocess.STDOUT, timeout=900)
    if result.returncode != 0 or not listing.exists():
        raise RuntimeError(f"openroad could not read {path} (see {log})")

    database = {"ports": {}, "masters": {}, "cells": collections.Counter(), "nets": collections.Counter()}
    for line in listing.read_text().splitlines():
        fields = line.split()
        if fields[0] == "block":
            database["name"], units = fields[1], int(fields[2])
        elif fields[0] == "die":
            database["die"] = [int(value) / units for value in fields[1:5]]
        elif fields[0] == "port":
            database["ports"][fields[1]] = (fields[2], fields[3])
        elif fields[0] == "master":
            database["masters"][fields[1]] = (fields[2], fields[3] == "1")
        elif fields[0] == "inst":
            database["cells"][fields[1]] += 1
        elif fields[0] == "net":
            database["nets"][fields[1]] += 1
    if "die" not in database or not database["ports"] or not database["cells"]:
        raise RuntimeError(f"no die, ports or cells in {listing}")

    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 24), b""):
            digest.update(chunk)
    database["digest"] = digest.hexdigest()
    return database


def physical_only(database, master):
    kind, signal = database["masters"].get(master, ("", True))
    return kind.startswith(PHYSICAL_CLASSES) or not signal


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


def read_netlist(path):
    text = path.read_text()
    module = re.search(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"no module in {path}")
    netlist = {"name": module.group(1), "ports": {}, "instances": {}, "masters": collections.Counter(),
               "wires": 0, "aliases": 0}
    for statement in module.group(3).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if declaration:
            kind, high, low, names = declaration.groups()
            bits = [None] if high is None else range(min(int(high), int(low)), max(int(high), int(low)) + 1)
            for name in (name.strip() for name in names.split(",")):
                if kind == "wire":
                    netlist["wires"] += len(bits)
                    continue
                for bit in bits:
                    netlist["ports"][name if bit is None else f"{name}[{bit}]"] = kind
            continue
        if statement.startswith("assign"):
            target = statement[len("assign"):].split("=", 1)[0].strip()
            netlist["aliases"] += target.count(",") + 1 if target.startswith("{") else 1
            continue
        instance = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise ValueError(f"unparsed statement in {path}: {statement[:80]}")
        master, name, connections = instance.groups()
        netlist["instances"][name.lstrip("\\")] = set(re.findall(r"\.(\w+)\s*\(", connections))
        netlist["masters"][master] += 1
    return netlist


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


def check_manifest(path, views, skipped, database):
    text = path.read_text()
    commit = re.search(r"^# commit\s+([0-9a-f]{40})\b", text, re.M)
    source = re.search(r"^# database\s+([0-9a-f]{64})\s", text, re.M)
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
    same_database = bool(source) and source.group(1) == database["digest"]
    record(bool(commit) and same_database and not wrong and not unlisted, "manifest",
           "commit %s, database %s, %d files, unlisted: %s, digest differs: %s"
           % (commit.group(1)[:12] if commit else "missing",
              "missing" if not source else "as checked" if same_database
              else "%s, not the checked %s" % (source.group(1)[:12], database["digest"][:12]),
              len(sums), listed(unlisted), listed(wrong)))
    return source.group(1) if source else None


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


def check_netlist(key, path, lef, supply_pins, database):
    netlist = read_netlist(path)
    ports = netlist["ports"]
    expected = {pin: info["direction"].lower() for pin, info in lef["pins"].items()
                if supply_pins or info["use"] not in ("POWER", "GROUND")}
    missing = set(expected) - set(ports)
    extra = set(ports) - set(expected)
    turned = [pin for pin in set(ports) & set(expected) if ports[pin] != expected[pin]]
    record(netlist["name"] == DESIGN and not missing and not extra and not turned, "netlist ports" + key,
           "module %s, %d ports against %d LEF pins, missing: %s, extra: %s, direction differs: %s"
           % (netlist["name"], len(ports), len(expected), listed(missing), listed(extra), listed(turned)))

    # The functional netlist leaves out the physical-only cells and the
    # supply nets. A port that takes its net from a wire is an assign.
    cells = database["cells"]
    left_out = collections.Counter() if supply_pins else \
        collections.Counter({master: count for master, count in cells.items() if physical_only(database, master)})
    expected_cells = cells - left_out
    nets = sum(count for kind, count in database["nets"].items()
               if supply_pins or kind not in ("POWER", "GROUND"))
    found_nets = netlist["wires"] + len(ports) - netlist["aliases"]
    differing = ["%s %d/%d" % (master, netlist["masters"][master], expected_cells[master])
                 for master in set(expected_cells) | set(netlist["masters"])
                 if netlist["masters"][master] != expected_cells[master]]
    families = collections.Counter()
    for master, count in left_out.items():
        families[re.match(r"[A-Z]+|", master).group(0) or master] += count
    record(not differing and found_nets == nets, "netlist counts" + key,
           "%s cells against %s in the database%s, %s nets against %s%s, masters differing "
           "(netlist/database): %s"
           % (f"{sum(netlist['masters'].values()):,}", f"{sum(expected_cells.values()):,}",
              " less the physical-only cells (%s)"
              % ", ".join(f"{name} {count:,}" for name, count in sorted(families.items()))
              if left_out else "", f"{found_nets:,}", f"{nets:,}", "" if supply_pins else " signal nets",
              listed(differing)))
    return netlist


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


def check_sdc_standalone(key, path, netlist):
    # Continued lines are joined first
    text = re.sub(r"\\\n", " ", path.read_text())
    strangers, queries, helpers, references = set(), set(), set(), []
    for statement in text.splitlines():
        statement = statement.strip()
        if not statement or statement.startswith("#"):
            continue
        if statement.split()[0] not in SDC_COMMANDS:
            strangers.add(statement.split()[0])
        bare = re.sub(r"\{[^{}]*\}", "{}", statement)
        queries.update(set(re.findall(r"\[\s*([^\s\]]+)", bare)) - SDC_QUERIES)
        helpers.update(SIGNOFF_HELPER.findall(statement))
        for reference in re.findall(r"-reference_pin\s+(\S+(?:\s+\{[^}]*\}\])?)", statement):
            named = re.fullmatch(r"\[get_pins\s+\{([^}]+)\}\]", reference)
            references.append(named.group(1).replace("\\", "") if named else reference)
    instances = netlist["instances"] if netlist else {}
    unknown = set()
    for reference in references:
        instance, _, pin = reference.rpartition("/")
        if pin not in instances.get(instance, ()):
            unknown.add(reference)
    record(netlist is not None and not strangers and not queries and not helpers and not unknown,
           key + " standalone",
           "%d reference pins, not in the netlist: %s, commands outside SDC: %s, queries outside SDC: %s, "
           "sign-off helper named: %s"
           % (len(references), listed(unknown) if netlist else "no netlist to look in",
              listed(strangers), listed(queries), listed(helpers)))


def check_power(path, manifest_digest):
    text = path.read_text()
    number = r"(-?\d+(?:\.\d*)?)"
    source = re.search(r"^# database\s+([0-9a-f]{64})\s", text, re.M)
    generated = re.search(r"^# Generated by make views\b", text, re.M)
    rows = {}
    for label in ("standard cells", "bus stages", "SRAM estimate"):
        row = re.search(rf"^{label}\s+{number}\s+{number}\s+{number}\b", text, re.M)
        if row:
            rows[label] = [float(value) for value in row.groups()]
    ratios = {}
    for run in POWER_LIMITS:
        ratio = re.search(rf"^ratio {run}\s+{number}%", text, re.M)
        if ratio:
            ratios[run] = float(ratio.group(1))
    gating = re.search(rf"^gating\s+{number}%", text, re.M)
    placeholder = re.search(r"\bestimate\b.*\bplaceholder\b", text, re.S)
    verdict = re.search(r"^verdict\s+(PASS|FAIL\b.*)$", text, re.M)

    missing = [name for name, found in (
        ("generator line", generated), ("database line", source), ("three runs", "standard cells" in rows),
        ("bus stages line", "bus stages" in rows), ("half-rate ratio", "half rate" in ratios),
        ("idle ratio", "idle" in ratios), ("gating share", gating),
        ("SRAM estimate line", "SRAM estimate" in rows), ("placeholder note", placeholder),
        ("verdict", verdict)) if not found]
    same_database = bool(source) and source.group(1) == manifest_digest
    inconsistent = []
    if "standard cells" in rows and rows["standard cells"][0] > 0:
        powers = dict(zip(POWER_RUNS, rows["standard cells"]))
        for run, ratio in ratios.items():
            if abs(ratio - 100.0 * powers[run] / powers["full load"]) > 0.1:
                inconsistent.append("%s %.1f%% for %.3f of %.3f mW" % (run, ratio, powers[run], powers["full load"]))
    record(not missing and same_database and not inconsistent, "power report",
           "database %s, runs %s mW, bus stages %s mW, SRAM estimate %s mW, missing: %s, "
           "ratio not that of the powers: %s"
           % ("as in the MANIFEST" if same_database
              else "%s, the MANIFEST names %s" % (source.group(1)[:12] if source else "missing",
                                                   (manifest_digest or "none")[:12]),
              "/".join("%.3f" % value for value in rows.get("standard cells", [])) or "none",
              "/".join("%.3f" % value for value in rows.get("bus stages", [])) or "none",
              "/".join("%.3f" % value for value in rows.get("SRAM estimate", [])) or "none",
              listed(missing), listed(inconsistent)))

    over = ["%s %.1f%% > %.0f%%" % (run, ratios[run], limit)
            for run, limit in POWER_LIMITS.items() if run in ratios and ratios[run] > limit]
    if gating and float(gating.group(1)) < GATING_MIN_PERCENT:
        over.append("gating %s%% < %.0f%%" % (gating.group(1), GATING_MIN_PERCENT))
    complete = len(ratios) == len(POWER_LIMITS) and gating and verdict
    record(bool(complete) and not over and verdict.group(1) == "PASS", "power limits",
           "%s, gating %s, verdict %s, missing the limit: %s"
           % (", ".join("%s %.1f%% (at most %.0f%%)" % (run, ratios[run], POWER_LIMITS[run])
                        for run in POWER_LIMITS if run in ratios) or "no ratios",
              "%s%% (at least %.0f%%)" % (gating.group(1), GATING_MIN_PERCENT) if gating else "missing",
              verdict.group(1) if verdict else "missing", listed(over)))


# ==============================================================================
# Timing models against the block
# ==============================================================================

def flow_variables(names):
    done = subprocess.run(["make", "--no-print-directory", "-s", "-C", str(FLOW_HOME),
                           f"DESIGN_CONFIG={ROOT / 'flow/config.mk'}"] + ["print-" + name for name in names],
                          capture_output=True, text=True, timeout=300)
    found = dict(line.split(": ", 1) for line in done.stdout.splitlines() if ": " in line)
    missing = [name for name in names if not found.get(name, "").strip()]
    if done.returncode != 0 or missing:
        raise RuntimeError("the flow gives no %s" % ", ".join(missing or names))
    return {name: found[name].split() for name in names}


# The block is timed in one session per corner with that corner's Liberty
# alone and the functional constraints without their port drivers, as the
# models are written. Each input's path ends give its data delay, the
# capture clock's latency and the check's margin, and each output's arrivals
# are read at the port for every clock edge that launches them.
BLOCK_TIMING_TCL = """\
read_db {{{odb}}}
foreach library {{{libraries}}} {{
  read_liberty $library
}}
{parasitics}
set ::clock_tree_built {clock_tree}
read_sdc {{{sdc}}}

set out [open {{{listing}}} w]
foreach port [all_inputs -no_clocks] {{
  foreach rf {{rise fall}} {{
    foreach path_end [find_timing_paths -${{rf}}_from $port -path_delay min_max \\
                        -group_path_count 100000 -endpoint_path_count 1] {{
      if {{[$path_end target_clk] eq "NULL"}} continue
      set data [expr {{[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}}]
      puts $out [format "input %s %s %s %s %.4f %.4f %.4f" [get_full_name $port] \\
        [get_name [$path_end target_clk]] [$path_end min_max] $rf \\
        [expr {{$data * 1e12}}] [expr {{[$path_end target_clk_delay] * 1e12}}] [expr {{[$path_end margin] * 1e12}}]]
    }}
  }}
}}
foreach port [all_outputs] {{
  set load [expr {{([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}}]
  puts $out [format "load %s %.4f" [get_full_name $port] $load]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach rf {{rise fall}} {{
    foreach side {{min max}} {{
      set paths [$vertex path_iterator $rf $side]
      while {{[$paths has_next]}} {{
        set path [$paths next]
        if {{[regexp {{^\\S+ \\S+ [v^](?:min|max) (\\S+) ([v^]) }} [$path tag] -> clock edge]}} {{
          puts $out [format "output %s %s %s %s %s %.4f" [get_full_name $port] $clock $edge $side $rf \\
            [expr {{[$path arrival] * 1e12}}]]
        }}
      }}
      $paths finish
    }}
  }}
}}
puts $out end
close $out
"""


def block_timing(corner, odb, views, work, variables, clock_tree, extracted, threads):
    listing = work / f"block_{corner}.txt"
    listing.unlink(missing_ok=True)
    if extracted:
        parasitics = "read_spef {%s}" % (views / VIEW_FILES["spef"]).resolve()
    else:
        parasitics = "source {%s/setRC.tcl}\nestimate_parasitics -placement" % variables["PLATFORM_DIR"][0]
    script = work / f"block_{corner}.tcl"
    script.write_text(BLOCK_TIMING_TCL.format(
        odb=odb, libraries=" ".join(variables[CORNER_LIBRARIES[corner]] + variables["ADDITIONAL_LIBS"]),
        parasitics=parasitics, clock_tree=clock_tree, sdc=work / "func_model.sdc", listing=listing))
    log = work / f"block_{corner}.log"
    with open(log, "w") as handle:
        done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
                               str(script)], stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    lines = listing.read_text().splitlines() if listing.exists() else []
    if done.returncode != 0 or lines[-1:] != ["end"]:
        raise RuntimeError(f"the block could not be timed at {corner} (see {log})")

    # Setup and hold as a Liberty model states them, against the clock pin
    arcs, loads, launched = {}, {}, collections.defaultdict(list)
    for line in lines[:-1]:
        fields = line.split()
        if fields[0] == "input":
            port, clock, side, rf = fields[1:5]
            data, latency, margin = (float(value) for value in fields[5:8])
            kind = "setup_rising" if side == "max" else "hold_rising"
            value = data - latency + margin if side == "max" else latency + margin - data
            key = (port, clock, kind, rf)
            arcs[key] = max(arcs.get(key, value), value)
        elif fields[0] == "load":
            loads[fields[1]] = float(fields[2])
        elif fields[0] == "output":
            port, clock, edge, side, rf = fields[1:6]
            kind = "rising_edge" if edge == "^" else "falling_edge"
            launched[(port, clock, kind, rf, side)].append(float(fields[6]))
        else:
            raise RuntimeError(f"unparsed line in {listing}: {line}")

    # Clock-to-output, the earliest in the fast model and the latest in the others
    side = "min" if corner == "fast" else "max"
    for (port, clock, kind, rf, found_side), values in launched.items():
        if found_side == side:
            arcs[(port, clock, kind, rf)] = min(values) if side == "min" else max(values)
    return arcs, loads


def read_model_arcs(path):
    arcs = {}
    pin = related = kind = table = None
    index = None
    for line in path.read_text().splitlines():
        text = line.strip()
        opened = re.match(r'pin\("([^"]+)"\)', text)
        if opened:
            pin, table = opened.group(1), None
        elif text.startswith("timing()"):
            related = kind = table = None
        elif re.match(r"related_pin\s*:", text):
            related = re.search(r'"([^"]+)"', text).group(1)
        elif re.match(r"timing_type\s*:", text):
            kind = text.split(":", 1)[1].strip(" ;")
        elif re.match(r"(rise|fall)_constraint\(|cell_(rise|fall)\(", text):
            table, index = ("rise" if "rise" in text.split("(")[0] else "fall"), None
        elif re.match(r"(rise|fall)_transition\(", text):
            table = None
        elif text.startswith("index_1("):
            index = [float(value) for value in re.search(r'"([^"]+)"', text).group(1).split(",")]
        elif text.startswith("values(") and table and related:
            values = [float(value) for value in re.search(r'"([^"]+)"', text).group(1).split(",")]
            arcs[(pin, related, kind, table)] = (index, values)
            table = None
    return arcs


def at_load(index, values, load):
    if not index or len(values) == 1:
        return values[0]
    position = 0
    while position < len(index) - 2 and index[position + 1] < load:
        position += 1
    (x0, x1), (y0, y1) = index[position:position + 2], values[position:position + 2]
    return y0 + (load - x0) * (y1 - y0) / (x1 - x0)


def check_model_arcs(corner, path, block):
    arcs, loads = block
    model = read_model_arcs(path)
    compared, over, model_only, unknown = [], [], [], []
    for (pin, related, kind, rf), (index, values) in model.items():
        if kind not in ("setup_rising", "hold_rising", "rising_edge"):
            unknown.append("%s %s" % (pin, kind))
            continue
        key = (pin, related, kind, rf)
        if key not in arcs:
            model_only.append("%s %s %s" % (pin, kind, rf))
            continue
        value = at_load(index, values, loads.get(pin, 0.0)) if kind == "rising_edge" else values[0]
        difference = value - arcs[key]
        compared.append((abs(difference), pin, kind, rf, value, arcs[key]))
        if abs(difference) > ARC_TOLERANCE_PS:
            over.append("%s %s %s %+.1f ps" % (pin, kind, rf, difference))
    block_only = ["%s %s %s" % (pin, kind, rf) for (pin, related, kind, rf) in arcs
                  if (pin, related, kind, rf) not in model]
    worst = max(compared) if compared else None
    side = "earliest" if corner == "fast" else "latest"
    record(bool(compared) and not over and not model_only and not block_only and not unknown,
           "liberty %s arcs" % corner,
           "%d setup, hold and %s clock-to-output arcs against the block at %s, worst %s, "
           "over %.1f ps: %s, model only: %s, block only: %s, not compared: %s"
           % (len(compared), side, corner,
              "%.3f ps at %s %s %s (model %.3f, block %.3f)" % worst if worst else "none",
              ARC_TOLERANCE_PS, listed(over), listed(model_only), listed(block_only), listed(unknown)))


def time_block(corners, odb, views, work, clock_tree, extracted, threads):
    variables = flow_variables([CORNER_LIBRARIES[corner] for corner in corners]
                               + ["ADDITIONAL_LIBS", "HSIC_FUNC_SDC", "PLATFORM_DIR"])
    constraints = pathlib.Path(variables["HSIC_FUNC_SDC"][0]).read_text().splitlines()
    undriven = [line for line in constraints if not re.match(r"\s*set_driving_cell\s", line)]
    if len(undriven) == len(constraints):
        raise RuntimeError("no set_driving_cell in %s to leave out" % variables["HSIC_FUNC_SDC"][0])
    (work / "func_model.sdc").write_text("\n".join(undriven) + "\n")
    # The corners run side by side and share the threads
    share = max(1, threads // len(corners))
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(corners)) as pool:
        futures = {corner: pool.submit(block_timing, corner, odb, views, work, variables, clock_tree,
                                       extracted, share)
                   for corner in corners}
        return {corner: future.result() for corner, future in futures.items()}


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
    parser.add_argument("--work", help="work folder of the check (default VIEWS/work/check)")
    parser.add_argument("--skip", action="append", default=[], choices=["gds", "spef"],
                        help="leave out a view that a development run does not write")
    parser.add_argument("--clock-tree", type=int, choices=[0, 1], default=1,
                        help="0 for a database before the clock tree, timed with ideal clocks")
    parser.add_argument("--threads", type=int, default=4, help="threads of the timing sessions together")
    options = parser.parse_args()

    views = pathlib.Path(options.views)
    work = pathlib.Path(options.work) if options.work else views / "work" / "check"
    skipped = set(options.skip)
    odb = pathlib.Path(options.odb)
    if not odb.is_file():
        raise RuntimeError(f"{odb} not found")

    database = read_database(odb.resolve(), work)
    present = check_files(views, skipped)

    manifest_digest = None
    if "manifest" in present:
        manifest_digest = check_manifest(present["manifest"], views, skipped, database)
    if "gds" in present:
        check_gds(present["gds"])
    lef = readable("lef", read_lef, present["lef"]) if "lef" in present else None
    if lef:
        check_lef(lef, database)
    netlist = None
    if lef and "netlist" in present:
        netlist = readable("netlist ports", check_netlist, "", present["netlist"], lef, False, database)
    if lef and "netlist_pg" in present:
        readable("netlist ports with supplies", check_netlist, " with supplies",
                 present["netlist_pg"], lef, True, database)
    libraries = {}
    for corner in CORNERS:
        if "lib_" + corner in present:
            libraries[corner] = present["lib_" + corner]
            readable("liberty " + corner, check_liberty, corner, libraries[corner], database)
    if len(libraries) == len(CORNERS):
        check_corner_order(libraries)
    if libraries and ("spef" in present or "spef" in skipped):
        timing = time_block(list(libraries), odb.resolve(), views, work, options.clock_tree,
                            "spef" not in skipped, options.threads)
        for corner, path in libraries.items():
            readable("liberty %s arcs" % corner, check_model_arcs, corner, path, timing[corner])
    if "spef" in present:
        readable("spef", check_spef, present["spef"], database)
    for key in ("sdc", "sdc_shift"):
        if key in present:
            instances = set(netlist["instances"]) if netlist else set()
            check_sdc(key.replace("_", " "), present[key], database, instances)
            readable(key.replace("_", " ") + " standalone", check_sdc_standalone,
                     key.replace("_", " "), present[key], netlist)
    if "power" in present:
        readable("power report", check_power, present["power"], manifest_digest)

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
