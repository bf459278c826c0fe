#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

LEVELS = ("link_port", "link_top")
INSTANCES = ("u_port0", "u_port1", "u_port2", "u_port3")
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "capture")
FLAT_MODES = ("func", "func150", "shift", "capture")
SHARE_MODES = ("func", "func150")
RUN_KEYS = ("release", "checks", "link_port", "link_top", "handoff", "mode_power", "shift_ir", "breakdown")

# port classes of the partition budgets, as in port_slack_table.tcl
PORT_CLASSES = (
    ("lanes-in", ("lane_rx_data",)),
    ("lanes-out", ("lane_tx_data",)),
    ("north-out", ("rx_data", "rx_header", "rx_valid", "rx_pending_*", "tx_credit_*", "status_data")),
    ("north-in", ("tx_data", "tx_header", "tx_valid", "rx_grant_*", "cfg_*", "status_select", "rst_n")),
    ("scan", ("scan_out", "scan_in", "scan_en", "test_mode")),
)
SLACK_COLUMNS = (("func", "slow", "setup"), ("func", "fast", "hold"), ("func150", "slow", "setup"),
                 ("func150", "fast", "hold"), ("shift", "slow", "setup"), ("shift", "fast", "hold"),
                 ("capture", "slow", "setup"), ("capture", "fast", "hold"))

NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


class Failure(Exception):
    def __init__(self, path, reason):
        super().__init__(f"{path}: {reason}")


def read_lines(path):
    if not os.path.isfile(path):
        raise Failure(path, "missing")
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    if not text.strip():
        raise Failure(path, "empty")
    return text.split("\n")


def number(path, line_number, text):
    if not re.fullmatch(NUMBER, text):
        raise Failure(path, f"line {line_number} is not parsed: {text!r} is not a number")
    return float(text)


def search(path, lines, pattern, what):
    for line in lines:
        match = re.search(pattern, line)
        if match:
            return match
    raise Failure(path, f"no {what}")


def table(header, rows):
    widths = [len(cell) for cell in header[0]]
    for row in list(header) + list(rows):
        widths = [max(width, len(cell)) for width, cell in zip(widths, row)]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule] + [line(row) for row in header] + [rule] + [line(row) for row in rows] + [rule]


def fixed(value, digits=3):
    return f"{value:.{digits}f}"


# sources

def handoff_commit(build):
    path = os.path.join(build, "handoff", "README.txt")
    lines = read_lines(path)
    match = re.fullmatch(r"Qena-LNK hand-off views, written by make handoff \(flow/handoff\.mk\) on \S+ at (\S+)\.", lines[0])
    if not match:
        raise Failure(path, f"line 1 is not parsed: {lines[0]!r}")
    return match.group(1)


def signoff_report(build, level):
    path = os.path.join(build, "signoff", level, "report.json")
    if not os.path.isfile(path):
        raise Failure(path, "missing")
    try:
        with open(path, encoding="utf-8") as handle:
            report = json.load(handle)
    except ValueError as error:
        raise Failure(path, f"not parsed: {error}")
    for key in ("verdict", "figures", "checks"):
        if key not in report:
            raise Failure(path, f"no {key}")
    return path, report


def signoff_figure(path, report, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        raise Failure(path, f"no figure {name}")
    return float(value)


def signoff_drops(path, report):
    drops = {}
    items = report["checks"].get("ir", {}).get("items", [])
    for item in items:
        rail = item.get("name", "").removeprefix("drop/")
        if rail not in ("VDD", "VSS"):
            continue
        match = re.fullmatch(rf"({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV at \S+ \({NUMBER}, {NUMBER}\)", item.get("text", ""))
        if not match:
            raise Failure(path, f"ir item {item.get('name')} is not parsed: {item.get('text')!r}")
        drops[rail] = (match.group(3), float(match.group(1)), item.get("status"))
    for rail in ("VDD", "VSS"):
        if rail not in drops:
            raise Failure(path, f"no ir item drop/{rail}")
    return drops


def flat_report(build, corner, mode):
    path = os.path.join(build, "checks", "flat", f"{corner}.{mode}.rpt")
    lines = read_lines(path)
    sections = {"port slack": [], "lane row": [], "lane row share": [], "north-edge": []}
    offsets = {}
    found = set()
    verdict = None
    section = None
    header = False
    for index, line in enumerate(lines, 1):
        if re.fullmatch(rf"flat timing {corner} {mode}: (PASS|FAIL)", line):
            verdict = line.rsplit(" ", 1)[1]
            section = None
            continue
        if line.startswith("FAIL "):
            section = None
            continue
        match = re.fullmatch(rf"clock offset (\S+): ({NUMBER}) ns \(instance mean less the top's registers' mean\)", line)
        if match and match.group(1) in INSTANCES:
            offsets[match.group(1)] = float(match.group(2))
            continue
        if line.startswith("clock offset "):
            raise Failure(path, f"line {index} is not parsed: {line!r}")
        for name in sections:
            if re.match(rf"{name}( buses)?, corner {corner}", line):
                section = name
                header = False
                found.add(name)
                break
        else:
            if section is None:
                continue
            if not line.strip():
                section = None
                continue
            if not header:
                header = line.split()[0] == "instance"
                continue
            fields = line.split()
            if section == "port slack":
                if len(fields) != 6 or fields[0] not in INSTANCES or fields[2] not in ("in", "out"):
                    raise Failure(path, f"line {index} is not parsed: {line!r}")
                values = [None if text == "none" else number(path, index, text) for text in fields[4:6]]
                sections[section].append((fields[0], fields[1], values[0], values[1]))
            elif section == "lane row":
                if len(fields) != 7 or fields[0] not in INSTANCES or fields[1] not in ("rx", "tx"):
                    raise Failure(path, f"line {index} is not parsed: {line!r}")
                sections[section].append((fields[0], fields[1], number(path, index, fields[3]),
                                          number(path, index, fields[4]), fields[5]))
            elif section == "lane row share":
                if len(fields) != 10 or fields[0] not in INSTANCES or fields[1] not in ("rx", "tx"):
                    raise Failure(path, f"line {index} is not parsed: {line!r}")
                row, die, budget, allowance, left = (number(path, index, text) for text in fields[3:8])
                sections[section].append((fields[0], fields[1], row, allowance, left, fields[8]))
            else:
                if len(fields) != 11 or fields[0] not in INSTANCES or fields[2] not in ("in", "out"):
                    raise Failure(path, f"line {index} is not parsed: {line!r}")
                sections[section].append((fields[0], fields[1], fields[2], number(path, index, fields[4]),
                                          number(path, index, fields[5]), number(path, index, fields[6])))
    if "port slack" not in found or not sections["port slack"]:
        raise Failure(path, "no port slack table")
    if verdict is None:
        raise Failure(path, f"no verdict line 'flat timing {corner} {mode}'")
    sections["clock offset"] = offsets
    return path, sections, verdict


def clock_sections(build):
    path = os.path.join(build, "checks", "clock_report.txt")
    lines = read_lines(path)
    sections = {}
    current = None
    for index, line in enumerate(lines, 1):
        match = re.fullmatch(r"clock report, corner (\w+), mode (\w+)", line)
        if match:
            current = sections.setdefault(match.groups(), {"groups": {}})
            continue
        if current is None:
            continue
        fields = line.split()
        if fields and fields[0] in INSTANCES + ("top", "core", "clk_axi") and len(fields) in (9, 10) \
                and re.fullmatch(r"\d+", fields[1]):
            current["groups"][fields[0]] = [number(path, index, text) for text in fields[3:8]]
            continue
        match = re.fullmatch(rf"core domain: insertion up to ({NUMBER}) ns at \S+, mean ({NUMBER}) ns, skew ({NUMBER}) ns from \S+", line)
        if match:
            current["insertion"], current["mean"], current["skew"] = map(float, match.groups())
            continue
        if line.startswith("core domain:"):
            raise Failure(path, f"line {index} is not parsed: {line!r}")
        match = re.fullmatch(rf"clk_axi group: \d+ registers, mean ({NUMBER}) ns from the core domain's mean .*", line)
        if match:
            current["axi_offset"] = float(match.group(1))
            continue
        if line.startswith("clk_axi group:"):
            raise Failure(path, f"line {index} is not parsed: {line!r}")
        match = re.fullmatch(r"clock report (\w+) (\w+): (PASS|FAIL)", line)
        if match:
            current["verdict"] = match.group(3)
    return path, sections


def scan_report(build):
    path = os.path.join(build, "checks", "scan", "scan_shift.rpt")
    lines = read_lines(path)
    chains = {}
    verdict = None
    for index, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"top chain (\d+): (\d+) registers \((.*)\), inverted (\d+)", line)
        if match:
            segments = {}
            for part in match.group(3).split(", "):
                name, _, count = part.partition(" ")
                if not re.fullmatch(r"\d+", count):
                    raise Failure(path, f"line {index} is not parsed: {line!r}")
                segments[name] = segments.get(name, 0) + int(count)
            if any(name not in segments for name in INSTANCES + ("top",)):
                raise Failure(path, f"line {index} lacks a segment: {line!r}")
            chains.setdefault(int(match.group(1)), {}).update(length=int(match.group(2)), segments=segments,
                                                               inverted=int(match.group(4)))
            continue
        match = re.fullmatch(r"scan chain (\d+): length (\d+), (\d+) bits compared, (\d+) mismatches", line)
        if match:
            chains.setdefault(int(match.group(1)), {}).update(compared=int(match.group(3)), mismatches=int(match.group(4)),
                                                               simulated=int(match.group(2)))
            continue
        match = re.fullmatch(r"scan shift: (PASS|FAIL)", line)
        if match:
            verdict = match.group(1)
            continue
        raise Failure(path, f"line {index} is not parsed: {line!r}")
    if not chains:
        raise Failure(path, "no chain")
    for chain, entry in chains.items():
        if "segments" not in entry or "compared" not in entry:
            raise Failure(path, f"chain {chain} lacks its trace or its simulation")
    if verdict is None:
        raise Failure(path, "no verdict line 'scan shift'")
    return path, chains, verdict


LEF_KEYWORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END", "MACRO", "FOREIGN", "CLASS",
                "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PIN", "DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT",
                "OBS", "PROPERTY"}


def abstract(build, level):
    path = os.path.join(build, "handoff", level, f"{level}.lef")
    lines = read_lines(path)
    size = None
    pins = {}
    obstructions = []
    pin = None
    block = None
    layer = None
    for index, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        keyword = fields[0]
        if keyword not in LEF_KEYWORDS and not keyword.startswith("ANTENNA"):
            raise Failure(path, f"line {index} is not parsed: {line!r}")
        if keyword == "SIZE":
            if len(fields) != 5 or fields[2] != "BY":
                raise Failure(path, f"line {index} is not parsed: {line!r}")
            size = (number(path, index, fields[1]), number(path, index, fields[3]))
        elif keyword == "PIN":
            pin = {"use": None, "shapes": []}
            pins[fields[1]] = pin
            block = "pin"
        elif keyword == "USE" and block == "pin":
            pin["use"] = fields[1]
        elif keyword == "OBS":
            block = "obs"
        elif keyword == "LAYER":
            layer = fields[1]
            if block == "obs" and layer not in obstructions:
                obstructions.append(layer)
        elif keyword == "RECT" and block == "pin":
            if len(fields) != 6 or fields[5] != ";":
                raise Failure(path, f"line {index} is not parsed: {line!r}")
            pin["shapes"].append((layer, [number(path, index, text) for text in fields[1:5]]))
        elif keyword == "END" and len(fields) == 2 and pin is not None and fields[1] in pins:
            block = None
    if size is None:
        raise Failure(path, "no SIZE")
    if not pins:
        raise Failure(path, "no PIN")
    width, height = size
    edges = {}
    supplies = {}
    for name, entry in pins.items():
        if not entry["shapes"]:
            raise Failure(path, f"pin {name} has no shape")
        if entry["use"] in ("POWER", "GROUND"):
            supplies[name] = sorted({shape[0] for shape in entry["shapes"]})
            continue
        layer, (left, bottom, right, top) = entry["shapes"][0]
        touching = [edge for edge, hit in (("north", abs(top - height) < 0.01), ("south", abs(bottom) < 0.01),
                                           ("west", abs(left) < 0.01), ("east", abs(right - width) < 0.01)) if hit]
        if len(touching) != 1:
            raise Failure(path, f"pin {name} does not lie on exactly one edge of the outline")
        counts = edges.setdefault(touching[0], {})
        counts[layer] = counts.get(layer, 0) + 1
    if not supplies:
        raise Failure(path, "no supply pin")
    return path, size, edges, supplies, obstructions


def handoff_arrival(build, level, mode, corner):
    path = os.path.join(build, "handoff", level, f"{level}.{mode}.{corner}.sdc")
    lines = read_lines(path)
    comments = " ".join(line.lstrip("#").strip() for line in lines if line.startswith("#"))
    match = re.search(rf"count from the mean clock arrival at the registers, which is ({NUMBER}) ns at the (\w+) corner", comments)
    if not match:
        raise Failure(path, "no statement of the mean clock arrival")
    if match.group(2) != corner:
        raise Failure(path, f"the arrival is stated for the {match.group(2)} corner")
    return path, float(match.group(1))


POWER_LINES = ("level ", "partitions ", "activity ", "annotated ", "pins unknown", "total_mw ", "internal_mw ",
               "switching_mw ", "leakage_mw ", "partition ", "top_own_mw ", "mode-power ", "instance power of ",
               "reference ", "  not annotated: ")


def mode_power(directory, level, mode):
    path = os.path.join(directory, f"{level}.{mode}.rpt")
    lines = read_lines(path)
    total = None
    verdict = None
    for index, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if not line.startswith(POWER_LINES):
            raise Failure(path, f"line {index} is not parsed: {line!r}")
        if line.startswith("total_mw "):
            total = number(path, index, line.split()[1])
        match = re.fullmatch(r"mode-power \S+ \S+: (PASS|FAIL)", line)
        if match:
            verdict = match.group(1)
    if total is None:
        raise Failure(path, "no total_mw")
    if verdict is None:
        raise Failure(path, "no verdict line 'mode-power'")
    return path, total, verdict


def shift_drop(directory, level):
    path = os.path.join(directory, f"{level}.ir.rpt")
    lines = read_lines(path)
    drops = {}
    power = None
    verdict = None
    for index, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = re.fullmatch(rf"(VDD|VSS) worst drop ({NUMBER}) mV, ({NUMBER}) % of {NUMBER} V \(share ({NUMBER}) %\), over \d+ pins, at .*", line)
        if match:
            drops[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            continue
        match = re.fullmatch(rf"power run \S+: total ({NUMBER}) mW, .*", line)
        if match:
            power = float(match.group(1))
            continue
        match = re.fullmatch(rf"shift-ir {level}: (PASS|FAIL)", line)
        if match:
            verdict = match.group(1)
            continue
        if re.match(r"(instance power: |(VDD|VSS) sources: |" + NUMBER + r" mW on )", line) or line.startswith("FAIL "):
            continue
        raise Failure(path, f"line {index} is not parsed: {line!r}")
    for rail in ("VDD", "VSS"):
        if rail not in drops:
            raise Failure(path, f"no worst drop of {rail}")
    if power is None:
        raise Failure(path, "no power run line")
    if verdict is None:
        raise Failure(path, f"no verdict line 'shift-ir {level}'")
    return path, power, drops, verdict


def breakdown(build, level):
    path = os.path.join(build, "breakdown", f"{level}.txt")
    lines = read_lines(path)
    match = search(path, lines, r"^registers behind a clock gate: (\d+) of (\d+) \((" + NUMBER + r")%\)$",
                   "line 'registers behind a clock gate'")
    if lines[-1].strip() != "power-breakdown: done" and lines[-2].strip() != "power-breakdown: done":
        raise Failure(path, "no line 'power-breakdown: done'")
    return path, int(match.group(1)), int(match.group(2)), match.group(3)


# tables

def write_fragment(out, name, commit, runs, body):
    path = os.path.join(out, f"{name}.rst")
    head = f".. generated by scripts/integration_tables.py from the build whose hand-off views were written at {commit}, runs {', '.join(runs)}"
    with open(path + ".new", "w", encoding="utf-8") as handle:
        handle.write("\n".join([head, ""] + body) + "\n")
    os.replace(path + ".new", path)
    return path


def generate(arguments):
    build = os.path.abspath(arguments.build)
    runs = dict(item.split("=", 1) for item in arguments.runs.split() if "=" in item)
    unparsed = [item for item in arguments.runs.split() if "=" not in item]
    if unparsed or any(key not in runs or not runs[key] for key in RUN_KEYS):
        missing = [key for key in RUN_KEYS if not runs.get(key)]
        raise Failure("INTEGRATION_RUNS", f"needs name=run for {' '.join(RUN_KEYS)}; missing {' '.join(missing) or 'none'}"
                                          f", not parsed {' '.join(unparsed) or 'none'}")
    mode_power_dir = arguments.mode_power or os.path.join(build, "checks", "mode_power")
    shift_ir_dir = arguments.shift_ir or os.path.join(build, "checks", "shift_ir")
    commit = handoff_commit(build)
    fragments = {}

    # sign-off of both levels
    signoff = {level: signoff_report(build, level) for level in LEVELS}
    signoff_drop = {level: signoff_drops(*signoff[level]) for level in LEVELS}

    # own checks
    flat = {(corner, mode): flat_report(build, corner, mode) for corner in ("slow", "fast") for mode in FLAT_MODES}
    clock_path, clocks = clock_sections(build)
    scan_path, chains, scan_verdict = scan_report(build)

    # power
    powers = {(level, mode): mode_power(mode_power_dir, level, mode) for level in LEVELS for mode in ("idle", "shift")}
    drops = {level: shift_drop(shift_ir_dir, level) for level in LEVELS}
    gated = {level: breakdown(build, level) for level in LEVELS}

    # hand-off
    abstracts = {level: abstract(build, level) for level in LEVELS}
    arrivals = {(level, mode, corner): handoff_arrival(build, level, mode, corner)[1]
                for level in LEVELS for mode in MODES for corner in CORNERS}

    # runs
    flat_verdicts = sorted({flat[key][2] for key in flat})
    clock_verdicts = []
    for corner in ("slow", "fast"):
        for mode in FLAT_MODES:
            section = clocks.get((corner, mode))
            if section is None or "verdict" not in section:
                raise Failure(clock_path, f"no section or verdict for {corner} {mode}")
            clock_verdicts.append(section["verdict"])
    rows = [
        (runs["release"], "the release build", f"hand-off views written at commit {commit}"),
        (runs["link_port"], "sign-off of link_port", signoff["link_port"][1]["verdict"]),
        (runs["link_top"], "sign-off of link_top", signoff["link_top"][1]["verdict"]),
        (runs["checks"], "own checks",
         ", ".join(f"{name} {'FAIL' if 'FAIL' in verdicts else 'PASS'}" for name, verdicts in
                   (("flat timing", flat_verdicts), ("clock report", clock_verdicts), ("scan shift", [scan_verdict])))),
        (runs["handoff"], "hand-off views", "written"),
        (runs["mode_power"], "idle and scan shift power",
         "FAIL" if any(powers[key][2] != "PASS" for key in powers) else "PASS"),
        (runs["shift_ir"], "static drop at scan shift power",
         "FAIL" if any(drops[level][3] != "PASS" for level in LEVELS) else "PASS"),
        (runs["breakdown"], "power by unit and class", "written"),
    ]
    fragments["runs"] = (list(runs.values()), table([("run", "step", "result")], rows))

    # abstracts
    rows = []
    for level in ("link_top", "link_port"):
        _, (width, height), edges, supplies, obstructions = abstracts[level]
        counts = ", ".join(f"{sum(edges[edge].values()):,} {edge}" for edge in ("north", "south", "west", "east") if edge in edges)
        layers = ", ".join(f"{' and '.join(sorted(edges[edge]))} {edge}" for edge in ("north", "south", "west", "east") if edge in edges)
        supply = ", ".join(f"{name} on {' and '.join(layer_names)}" for name, layer_names in sorted(supplies.items()))
        rows.append((level, f"{width:g} x {height:g}", counts, layers, supply,
                     f"{obstructions[0]} to {obstructions[-1]}" if obstructions else "none"))
    fragments["abstracts"] = ([runs["handoff"]], table([("level", "outline (um)", "signal pins", "pin layers", "supply pins",
                                                          "obstructions")], rows))

    # clock latency of the hand-off constraints
    rows = []
    for level in ("link_top", "link_port"):
        for mode in MODES:
            rows.append((level, mode) + tuple(fixed(arrivals[(level, mode, corner)]) for corner in CORNERS))
    fragments["clock_latency"] = ([runs["handoff"]], table([("level", "mode", "slow (ns)", "typ (ns)", "fast (ns)")], rows))

    # flat clock report
    figures = (("mean over the core domain", lambda section: section["mean"]),
               ("mean over the top's own registers", lambda section: section["groups"]["top"][2]),
               ("latest sink", lambda section: section["insertion"]),
               ("skew over the core domain", lambda section: section["skew"]),
               ("``clk_axi`` registers, offset from the core mean", lambda section: section["axi_offset"]))
    rows = []
    for label, pick in figures:
        cells = []
        for corner in ("slow", "fast"):
            section = clocks[(corner, "func")]
            try:
                value = pick(section)
            except KeyError:
                raise Failure(clock_path, f"no figure '{label}' in {corner} func")
            cells.append(f"{value:+.3f}" if "offset" in label else fixed(value))
        rows.append((label,) + tuple(cells))
    fragments["clock_flat"] = ([runs["checks"]], table([("figure, func", "slow (ns)", "fast (ns)")], rows))

    # bench figures of the sign-off runs
    rows = []
    for figure, label in (("bench_frame_interval_cycles", "sustained workload, ports in turn"),
                          ("bench_random_order_frame_interval_cycles", "``+test=random_order``, ports at random")):
        cells = [f"{signoff_figure(*signoff[level], figure):g}" for level in LEVELS]
        rows.append((label,) + tuple(cells))
    fragments["bench"] = ([runs["link_port"], runs["link_top"]],
                          table([("run of the testbench", "cycles per frame,", "cycles per frame,"),
                                 ("", f"{runs['link_port']}", f"{runs['link_top']}")], rows))

    # scan chains
    rows = []
    for chain in sorted(chains):
        entry = chains[chain]
        segments = entry["segments"]
        if entry["simulated"] != entry["length"]:
            raise Failure(scan_path, f"chain {chain} was traced at {entry['length']} and simulated at {entry['simulated']}")
        rows.append((str(chain),) + tuple(str(segments[name]) for name in INSTANCES) +
                    (str(segments["top"]), f"{entry['length']:,}", str(entry["compared"]), str(entry["mismatches"])))
    fragments["scan_chains"] = ([runs["checks"]], table([("chain", "u_port0", "u_port1", "u_port2", "u_port3", "top",
                                                           "flops", "bits compared", "mismatches")], rows))

    # static drop
    rows = []
    for level, share, source in (("link_port", "2.0%", "its TopMetal1 pins"), ("link_top", "1.0%", "its TopMetal2 straps")):
        for rail in ("VDD", "VSS"):
            workload = signoff_drop[level][rail]
            shift = drops[level][2][rail]
            rows.append((level, rail, share, source, f"{workload[0]} mV, {workload[1]:.3f}%",
                         f"{shift[0]:.3f} mV, {shift[1]:.3f}%"))
    fragments["ir_drop"] = ([runs["link_port"], runs["link_top"], runs["shift_ir"]],
                            table([("level", "rail", "share", "sources", f"workload ({runs['link_port']},",
                                    f"scan shift ({runs['shift_ir']})"), ("", "", "", "", f"{runs['link_top']})", "")], rows))

    # power
    rows = []
    for level in LEVELS:
        workload = signoff_figure(*signoff[level], "power_mw")
        if abs(drops[level][1] - powers[(level, "shift")][1]) > 0.0015:
            raise Failure(drops[level][0], f"shift power {drops[level][1]} mW differs from the power run's "
                                           f"{powers[(level, 'shift')][1]} mW")
        _, inside, registers, share = gated[level]
        rows.append((level, fixed(workload, 2), fixed(powers[(level, "idle")][1], 2), fixed(powers[(level, "shift")][1], 2),
                     f"{inside:,} of {registers:,} ({share}%)" + (", its own" if level == "link_top" else "")))
    fragments["power"] = ([runs["link_port"], runs["link_top"], runs["mode_power"], runs["breakdown"]],
                          table([("level", "workload (mW)", "idle (mW)", "shift (mW)", "registers behind a clock gate")], rows))

    # port slack by instance and class
    worst = {}
    binding = {}
    for mode, corner, kind in SLACK_COLUMNS:
        for instance, group, setup, hold in flat[(corner, mode)][1]["port slack"]:
            value = setup if kind == "setup" else hold
            if value is None:
                continue
            for name, groups in PORT_CLASSES:
                if group in groups:
                    key = (instance, name, mode, corner, kind)
                    if key not in worst or value < worst[key]:
                        worst[key] = value
                    if (mode, corner, kind) not in binding or value < binding[(mode, corner, kind)][2]:
                        binding[(mode, corner, kind)] = (instance, group, value)
                    break
            else:
                raise Failure(flat[(corner, mode)][0], f"port group {group} belongs to no class")
    rows = []
    for instance in INSTANCES:
        for name, _ in PORT_CLASSES:
            rows.append((instance, name) + tuple(fixed(worst[(instance, name) + column]) if (instance, name) + column in worst
                                                  else "none" for column in SLACK_COLUMNS))
    fragments["port_slack"] = ([runs["checks"]], table(
        [("instance", "ports") + tuple(f"{mode} {corner}" for mode, corner, _ in SLACK_COLUMNS),
         ("", "") + tuple(f"{kind} (ns)" for _, _, kind in SLACK_COLUMNS)], rows))
    rows = []
    for mode, corner, kind in SLACK_COLUMNS:
        instance, group, value = binding[(mode, corner, kind)]
        rows.append((f"{mode} {corner} {kind}", instance, group, fixed(value)))
    fragments["port_slack_worst"] = ([runs["checks"]], table([("column", "instance", "port group", "slack (ns)")], rows))

    # lane row and north-edge shares, slow corner, in both functional modes
    rows = []
    for mode in SHARE_MODES:
        path, sections, _ = flat[("slow", mode)]
        if not sections["lane row share"]:
            raise Failure(path, "no lane row share table")
        lanes = {(instance, direction): (row, allowance, left)
                 for instance, direction, row, allowance, left, _ in sections["lane row share"]}
        for instance in INSTANCES:
            if instance not in sections["clock offset"]:
                raise Failure(path, f"no clock offset of {instance}")
            cells = [mode, instance, f"{sections['clock offset'][instance]:+.3f}"]
            for direction in ("rx", "tx"):
                if (instance, direction) not in lanes:
                    raise Failure(path, f"no lane row share of {instance} {direction}")
                row, allowance, left = lanes[(instance, direction)]
                cells += [fixed(row), fixed(allowance), f"{left:+.3f}"]
            rows.append(tuple(cells))
    fragments["lane_row"] = ([runs["checks"]], table([("mode", "instance", "clock offset", "in", "allowance", "left",
                                                         "out", "allowance", "left"),
                                                        ("", "", "(ns)", "(ns)", "(ns)", "(ns)", "(ns)", "(ns)", "(ns)")],
                                                       rows))
    rows = []
    for mode in SHARE_MODES:
        path, sections, _ = flat[("slow", mode)]
        if not sections["north-edge"]:
            raise Failure(path, "no north-edge table")
        groups = {}
        for instance, group, direction, share, budget, margin in sections["north-edge"]:
            if group not in groups or margin < groups[group][4]:
                groups[group] = (direction, instance, share, budget, margin)
        rows += [(mode, group, direction, fixed(budget, 2), instance, fixed(share), fixed(margin))
                 for group, (direction, instance, share, budget, margin) in groups.items()]
    fragments["north_share"] = ([runs["checks"]], table([("mode", "group", "dir", "budget (ns)", "closest instance",
                                                            "share (ns)", "margin (ns)")], rows))

    os.makedirs(arguments.out, exist_ok=True)
    written = [write_fragment(arguments.out, name, commit, names, body) for name, (names, body) in fragments.items()]
    return commit, written


def main():
    parser = argparse.ArgumentParser(description="Tables of the integration notes from one build's reports.")
    parser.add_argument("--build", required=True, help="build folder of the release run")
    parser.add_argument("--runs", required=True, help="run names, as key=run for " + " ".join(RUN_KEYS))
    parser.add_argument("--out", required=True, help="folder of the fragments")
    parser.add_argument("--mode-power", help="folder of the idle and shift power reports (BUILD/checks/mode_power)")
    parser.add_argument("--shift-ir", help="folder of the drop at shift power (BUILD/checks/shift_ir)")
    arguments = parser.parse_args()
    try:
        commit, written = generate(arguments)
    except Failure as failure:
        print(f"FAIL {failure}")
        print("integration-tables: FAIL")
        return 1
    for path in written:
        print(f"wrote {path}")
    print(f"integration-tables: PASS ({len(written)} tables from the build whose hand-off views were written at {commit})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
