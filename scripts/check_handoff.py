#!/usr/bin/env python3
# klayout runs this file too, for the GDS alone: klayout -b -r check_handoff.py -rd gds= -rd top=
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

try:
    import pya
except ImportError:
    pya = None

LEVELS = ("pmon_accum", "pmon")
CORNERS = ("SS", "FF")
MODES = ("func", "shift")
PARTITION = "pmon_accum"
COPIES = 4
CLOCK_PERIODS = {
    ("pmon", "func"): {"clk": 1000.0, "reg_clk": 10000.0},
    ("pmon", "shift"): {"clk": 10000.0, "reg_clk": 10000.0},
    ("pmon_accum", "func"): {"clk": 1000.0},
    ("pmon_accum", "shift"): {"clk": 10000.0},
}
TOOL_TIMEOUT = 3600

# cells that the netlist may name without a timing view, and cells that the GDS may leave empty
PHYSICAL_ONLY = re.compile(r"(FILLER|TAPCELL)\w*")
NO_LAYOUT = re.compile(r"fakeram7_\w+|fakeregfile_64x64")

BLACK_BOX = re.compile(r"^Warning 198: .* module (\S+) not found\. Creating black box")
ERROR_LINE = re.compile(r"^\[?ERROR\b|^Error\b|^Traceback\b|^\S+:\d+: ERROR\b", re.IGNORECASE)
WARNING_LINE = re.compile(r"^\[?WARNING\b", re.IGNORECASE)
SPEF_HEADER = ("*SPEF", "*DESIGN", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT")


def empty_cells(layout, indices):
    names = [layout.cell(index).name for index in indices if layout.cell(index).is_empty()]
    return sorted(name for name in names if not NO_LAYOUT.fullmatch(name))


def layout_summary(path, top):
    layout = pya.Layout()
    layout.read(path)
    summary = {"tops": sorted(layout.cell(index).name for index in layout.each_top_cell())}
    cell = layout.cell(top)
    if cell is None:
        return summary
    box = cell.dbbox()
    summary["size"] = [round(box.width(), 3), round(box.height(), 3)]
    summary["empty"] = empty_cells(layout, cell.each_child_cell())
    partition = layout.cell(PARTITION)
    if partition is not None:
        children = list(partition.each_child_cell())
        summary["partition"] = {
            "copies": sum(inst.size() for inst in cell.each_inst() if inst.cell_index == partition.cell_index()),
            "children": len(children),
            "instances": partition.child_instances(),
            "empty": empty_cells(layout, children),
        }
    return summary


class Check:
    def __init__(self, work):
        self.work = work
        self.failed = 0

    def verdict(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {text}", flush=True)
        if not passed:
            self.failed += 1
        return passed

    def run(self, name, command, env=None):
        log = self.work / f"{name}.log"
        try:
            result = subprocess.run(
                command, env=dict(os.environ, **(env or {})), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                text=True, timeout=TOOL_TIMEOUT,
            )
        except (OSError, subprocess.TimeoutExpired) as error:
            self.verdict(False, f"{name}: {command[0]} did not finish: {error}")
            return None
        log.write_text(result.stdout)
        lines = result.stdout.splitlines()
        errors = [line for line in lines if ERROR_LINE.search(line)]
        self.verdict(result.returncode == 0 and not errors,
                     f"{name}: exit status {result.returncode}, {len(errors)} error lines"
                     + (f", first '{errors[0].strip()}'" if errors else "") + f" ({log})")
        return lines

    def warnings(self, name, lines, black_boxes=False):
        unexpected = []
        for line in lines:
            box = BLACK_BOX.match(line)
            if box and black_boxes:
                if not PHYSICAL_ONLY.fullmatch(box.group(1)):
                    unexpected.append(line)
            elif box or WARNING_LINE.match(line) or line.startswith("Warning "):
                unexpected.append(line)
        self.verdict(not unexpected, f"{name}: {len(unexpected)} warnings"
                     + (f", first '{unexpected[0].strip()}'" if unexpected else ""))


def found(lines, pattern):
    for line in lines or []:
        match = re.match(pattern, line)
        if match:
            return match
    return None


def check_files(check, handoff):
    views = {}
    for level in LEVELS:
        names = [f"{level}.{kind}" for kind in ("gds", "lef", "v", "spef", "func.sdc", "shift.sdc")]
        names += [f"{level}_{corner}.lib" for corner in CORNERS]
        if level == "pmon":
            names.append(f"{PARTITION}.spef")
        missing = [name for name in names if not (handoff / level / name).is_file() or not (handoff / level / name).stat().st_size]
        check.verdict(not missing, f"{level}: {len(names)} views present" + (f", missing or empty: {' '.join(missing)}" if missing else ""))
        views[level] = not missing
    return views


def check_abstracts(check, handoff):
    pins = {}
    for level in LEVELS:
        for view in ("lef", *CORNERS):
            path = handoff / level / (f"{level}.lef" if view == "lef" else f"{level}_{view}.lib")
            name = f"{view}_{level}"
            lines = check.run(name, ["openroad", "-no_init", "-no_splash", "-exit", "flow/handoff/check_views.tcl"],
                              {"LEVEL": level, "VIEW": view, "VIEW_FILE": str(path)})
            if lines is None:
                continue
            check.warnings(name, lines)
            if view == "lef":
                lef = found(lines, rf"^check: lef {level} pins (\d+) size (\S+) (\S+)$")
                if check.verdict(lef is not None, f"{path.name}: macro {level} read"):
                    pins[(level, "lef")] = int(lef.group(1))
                    pins[(level, "size")] = (float(lef.group(2)), float(lef.group(3)))
                continue
            liberty = found(lines, rf"^check: liberty {level}_{view} pins (\d+) supplies (\d+)$")
            if check.verdict(liberty is not None, f"{path.name}: cell {level} read"):
                pins[(level, view)] = int(liberty.group(1))
            text = path.read_text(errors="replace")
            arcs = [kind for kind in ("min_clock_tree_path", "max_clock_tree_path") if f"timing_type : {kind};" in text]
            check.verdict(len(arcs) == 2, f"{path.name}: clock tree path arcs ({' '.join(arcs) or 'none'})")
    return pins


def check_netlists(check, handoff, threads):
    ports = {}
    for level in LEVELS:
        for mode in MODES:
            name = f"netlist_{level}_{mode}"
            lines = check.run(name, ["sta", "-no_splash", "-exit", "flow/handoff/check_netlist.tcl"],
                              {"HANDOFF_DIR": str(handoff), "LEVEL": level, "MODE": mode, "HANDOFF_THREADS": str(threads)})
            if lines is None:
                continue
            check.warnings(name, lines, black_boxes=True)
            netlist = found(lines, rf"^check: netlist {level} ports (\d+) instances (\d+) copies (\d+)$")
            if not check.verdict(netlist is not None, f"{level}.v: linked ({mode} session)"):
                continue
            ports[level] = int(netlist.group(1))
            if level == "pmon" and mode == "func":
                check.verdict(int(netlist.group(3)) == COPIES, f"pmon.v: {netlist.group(3)} copies of {PARTITION}, {COPIES} expected")
            if mode == "func":
                for section in ("unannotated", "partial"):
                    count = found(lines, rf"^check: parasitics {section} (\d+) with loads (\d+)$")
                    if check.verdict(count is not None, f"{level}: {section} drivers reported"):
                        named = [line.split()[-1] for line in lines if line.startswith(f"check: {section} driver ")]
                        check.verdict(count.group(2) == "0",
                                      f"{level}: {count.group(1)} {section} drivers, {count.group(2)} of them with loads"
                                      + (f", among them {' '.join(named[:5])}" if named else ""))
                unparsed = [line for line in lines if line.startswith("check: unparsed")]
                check.verdict(not unparsed, f"{level}: annotation report parsed" + (f", not '{unparsed[0]}'" if unparsed else ""))
            for clock, period in CLOCK_PERIODS[(level, mode)].items():
                line = found(lines, rf"^check: sdc {mode} clock {clock} period (\S+) propagated (\d)$")
                check.verdict(line is not None and float(line.group(1)) == period and line.group(2) == "1",
                              f"{level}.{mode}.sdc: {clock} at {period:g} ps, propagated"
                              + ("" if line else ", not defined"))
    return ports


def check_layouts(check, handoff):
    summaries = {}
    for level in LEVELS:
        name = f"gds_{level}"
        lines = check.run(name, ["klayout", "-b", "-r", str(Path(__file__).resolve()),
                                 "-rd", f"gds={handoff / level / f'{level}.gds'}", "-rd", f"top={level}"])
        if lines is None:
            continue
        result = found(lines, r"^check: gds (\{.*\})$")
        if not check.verdict(result is not None, f"{level}.gds: read by klayout"):
            continue
        summary = json.loads(result.group(1))
        summaries[level] = summary
        check.verdict(summary["tops"] == [level], f"{level}.gds: top cells {' '.join(summary['tops'])}")
        check.verdict("empty" in summary and not summary["empty"],
                      f"{level}.gds: every cell under {level} has layout but the memories"
                      + (f", not {' '.join(summary.get('empty', [])[:5])}" if summary.get("empty") else ""))
        partition = summary.get("partition")
        if not check.verdict(partition is not None, f"{level}.gds: cell {PARTITION} present"):
            continue
        check.verdict(partition["instances"] > 1000 and not partition["empty"],
                      f"{level}.gds: {PARTITION} holds {partition['instances']} instances of {partition['children']} cells"
                      + (f", empty: {' '.join(partition['empty'][:5])}" if partition["empty"] else ""))
        if level == "pmon":
            check.verdict(partition["copies"] == COPIES, f"pmon.gds: {partition['copies']} copies of {PARTITION}, {COPIES} expected")
    return summaries


def root(parent, node):
    while parent.get(node, node) != node:
        node = parent[node]
    return node


def spef_faults(path):
    faults = []
    header = set()
    names = set()
    net = None
    section = None
    index = 0

    def fault(text):
        faults.append(text)

    def close(net, number):
        conns, nodes, parent = net["conns"], net["nodes"], net["parent"]
        internal = net["name"] + ":"
        for node in nodes:
            if not (node.startswith(internal) and node[len(internal):].isdigit()) and node not in conns:
                fault(f"net {net['name']} ending at line {number}: node {node} is not in its *CONN section")
                break

        if net["resistors"]:
            roots = {root(parent, node) for node in conns | nodes}
            if len(roots) > 1:
                fault(f"net {net['name']} ending at line {number}: its resistors leave {len(roots)} separate parts")

    def named(token):
        head = token.split(":")[0]
        return not head.startswith("*") or head[1:] in names

    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if net is None:
                if key == "*D_NET":
                    net = {"name": words[1], "conns": set(), "nodes": set(), "parent": {}, "resistors": 0, "start": number}
                    section = None
                    if not named(words[1]):
                        fault(f"line {number}: net {words[1]} is not in the name map")
                elif key in SPEF_HEADER:
                    header.add(key)
                elif key.startswith("*") and key[1:].isdigit() and len(words) == 2:
                    names.add(key[1:])
                elif key == "*END" or key in ("*CONN", "*CAP", "*RES", "*P", "*I"):
                    fault(f"line {number}: {key} outside a net")
                continue
            if key == "*D_NET":
                fault(f"line {number}: net {net['name']} from line {net['start']} has no *END")
                close(net, number)
                net = {"name": words[1], "conns": set(), "nodes": set(), "parent": {}, "resistors": 0, "start": number}
                section = None
            elif key == "*END":
                close(net, number)
                net = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
                index = 0
            elif section == "*CONN" and key in ("*P", "*I") and len(words) >= 3:
                net["conns"].add(words[1])
                if not named(words[1]):
                    fault(f"line {number}: {words[1]} is not in the name map")
            elif section in ("*CAP", "*RES") and key.isdigit() and len(words) in ((3, 4) if section == "*CAP" else (4,)):
                index += 1
                if int(key) != index:
                    fault(f"line {number}: {section} entry {key} of net {net['name']} follows entry {index - 1}")
                    index = int(key)
                if section == "*CAP":
                    # a coupling capacitor may name the other net's node first
                    if len(words) == 3:
                        net["nodes"].add(words[1])
                else:
                    net["resistors"] += 1
                    net["nodes"].update(words[1:3])
                    first, second = root(net["parent"], words[1]), root(net["parent"], words[2])
                    if first != second:
                        net["parent"][first] = second
            else:
                fault(f"line {number}: unparsed '{line.strip()[:60]}' in net {net['name']}")
            if len(faults) > 20:
                break
    if net is not None and len(faults) <= 20:
        fault(f"net {net['name']} from line {net['start']} has no *END")
    missing = [key for key in SPEF_HEADER if key not in header]
    if missing:
        fault(f"header lacks {' '.join(missing)}")
    return faults


def check_parasitics(check, handoff):
    for level, name in (("pmon_accum", "pmon_accum.spef"), ("pmon", "pmon.spef"), ("pmon", "pmon_accum.spef")):
        path = handoff / level / name
        faults = spef_faults(path)
        check.verdict(not faults, f"{level}/{name}: nets, name map and resistor networks whole"
                      + (f", {len(faults)} faults, first: {faults[0]}" if faults else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path, help="hand-off folder with pmon/ and pmon_accum/")
    parser.add_argument("--work", type=Path, help="folder for the tools' logs")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    handoff = args.dir.resolve()
    work = (args.work or handoff / "check").resolve()
    work.mkdir(parents=True, exist_ok=True)
    os.chdir(Path(__file__).resolve().parent.parent)
    check = Check(work)

    # files first, then each view in the tool that reads it
    present = check_files(check, handoff)
    if not all(present.values()):
        print("handoff check: FAIL, views missing")
        return 1
    pins = check_abstracts(check, handoff)
    ports = check_netlists(check, handoff, args.threads)
    layouts = check_layouts(check, handoff)
    check_parasitics(check, handoff)

    # the views of one level agree on its pins and outline
    for level in LEVELS:
        if level not in ports:
            check.verdict(False, f"{level}: no port count from the netlist")
            continue
        for view in ("lef", *CORNERS):
            if (level, view) in pins:
                check.verdict(pins[(level, view)] == ports[level],
                              f"{level}: {view} has {pins[(level, view)]} signal pins, the netlist {ports[level]} ports")
        if (level, "size") in pins and "size" in layouts.get(level, {}):
            lef_size = pins[(level, "size")]
            gds_size = layouts[level]["size"]
            check.verdict(all(abs(a - b) < 0.01 for a, b in zip(lef_size, gds_size)),
                          f"{level}: LEF outline {lef_size[0]:g} x {lef_size[1]:g} um, GDS {gds_size[0]:g} x {gds_size[1]:g} um")

    print(f"handoff check: {'FAIL' if check.failed else 'PASS'}, {check.failed} failed, logs in {work}")
    return 1 if check.failed else 0


if pya is not None and "gds" in globals():
    print("check: gds " + json.dumps(layout_summary(gds, top)))  # noqa: F821
elif __name__ == "__main__":
    sys.exit(main())
