#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
CHECKS = ("setup", "hold")
TOOL_TIMEOUT = 3600

GROUPS = {
    "pmon_accum": {
        "hop inputs": "rst_n sym_valid sym_point[*] sym_err_i[*] sym_err_q[*] ctl_close ctl_inject_valid "
                      "ctl_inject_lane[*] ctl_inject_point[*] test_mode",
        "drain outputs": "drain_valid drain_point[*] drain_count[*] drain_sum_i[*] drain_sum_q[*] "
                         "drain_sum_sq[*] drain_error drain_dropped[*] drain_done",
        "scan": "scan_in[*] scan_out[*]",
    },
    "pmon": {
        "symbol bus": "sym_valid sym_point[*] sym_err_i[*] sym_err_q[*]",
        "rates": "rate_valid rate_x[*] rate_y[*]",
        "register port": "reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]",
        "scan": "scan_in[*] scan_out[*]",
    },
}

# ports that carry no port delay: clocks, pins held by case analysis, and the resets, which the
# constraints bound by set_max_delay from the port
NO_DELAY = {
    "pmon_accum": {"clk", "scan_en"},
    "pmon": {"clk", "reg_clk", "scan_en", "test_mode", "rst_n", "reg_rst_n"},
}

# the commands that the hand-off constraints may use, and the queries inside them
COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_disable_timing", "set_load",
    "set_driving_cell", "set_input_transition", "set_case_analysis", "set_timing_derate", "set_max_transition",
    "set_max_capacitance", "set_max_fanout",
}
QUERIES = {"get_ports", "get_pins", "get_clocks", "get_lib_cells", "get_cells"}

BLACK_BOX = re.compile(r"^Warning 198: .* module (FILLER|TAPCELL)\w* not found\. Creating black box")
PORT_LINE = re.compile(r"^check: port (\S+) (input|output|inout) (\S+) (\S+)$")
GROUP_LINE = re.compile(r"^check: group (.+) (SS|FF) (setup|hold) (\S+) (\d+)$")


def words(text):
    """Tcl words of one command, braces and brackets kept whole."""
    result = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start = index
        if text[index] in "{[":
            opening, closing = text[index], "}" if text[index] == "{" else "]"
            depth = 0
            while index < len(text):
                if text[index] == "\\":
                    index += 2
                    continue
                if text[index] == opening:
                    depth += 1
                elif text[index] == closing:
                    depth -= 1
                    if not depth:
                        break
                index += 1
            if index >= len(text):
                raise ValueError(f"unbalanced {opening}")
            index += 1
        else:
            while index < len(text) and not text[index].isspace():
                if text[index] in "{[\"":
                    raise ValueError(f"'{text[index]}' inside a word")
                index += 1
        result.append(text[start:index])
    return result


def query(word):
    """(command, names) of a word such as [get_ports {a b[3]}], or None."""
    match = re.fullmatch(r"\[(\w+) \{([^{}]*)\}\]", word)
    if not match or match.group(1) not in QUERIES:
        return None
    return match.group(1), match.group(2).replace("\\", "").split()


def queries(word):
    """The queries of a word, alone or gathered by [list ...], or None."""
    if word == "[all_clocks]":
        return []
    single = query(word)
    if single:
        return [single]
    if not word.startswith("[list ") or not word.endswith("]"):
        return None
    try:
        found = [query(item) for item in words(word[len("[list "):-1])]
    except ValueError:
        return None
    return None if None in found else found


def parse_sdc(path):
    """Port delays by port, and the lines that are no plain SDC."""
    delays = {}
    faults = []
    text = path.read_text()
    lines = text.replace("\\\n", " ").split("\n")
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        try:
            items = words(line)
        except ValueError as error:
            faults.append(f"line {number}: {error}: '{line[:80]}'")
            continue
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        if items[0] not in COMMANDS or "$" in bare or ";" in bare:
            faults.append(f"line {number}: not plain SDC: '{line[:80]}'")
            continue
        bad = [item for item in items[1:] if item.startswith("[") and queries(item) is None]
        if bad:
            faults.append(f"line {number}: unparsed query {bad[0][:60]}")
            continue
        if items[0] not in ("set_input_delay", "set_output_delay"):
            continue
        options = {}
        index = 1
        ports = None
        while index < len(items):
            item = items[index]
            if item in ("-clock", "-reference_pin"):
                options[item] = query(items[index + 1]) if index + 1 < len(items) else None
                index += 2
                continue
            if item in ("-min", "-max", "-rise", "-fall", "-clock_fall", "-add_delay", "-network_latency_included",
                        "-source_latency_included"):
                options[item] = True
            elif re.fullmatch(r"-?\d+(\.\d+)?", item):
                options["value"] = float(item)
            elif query(item) and query(item)[0] == "get_ports":
                ports = query(item)[1]
            else:
                faults.append(f"line {number}: unparsed word '{item[:60]}'")
            index += 1
        pin = options.get("-reference_pin")
        if ports is None or "value" not in options or not options.get("-clock"):
            faults.append(f"line {number}: port delay without its ports, value or clock")
            continue
        sides = [side for side in ("min", "max") if options.get(f"-{side}")] or ["min", "max"]
        for port in ports:
            for side in sides:
                delays.setdefault(port, {}).setdefault(side, []).append(pin[1] if pin and pin[0] == "get_pins" else [])
    return delays, faults


class Check:
    def __init__(self, work):
        self.work = work
        self.failed = 0

    def verdict(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {text}", flush=True)
        if not passed:
            self.failed += 1
        return passed

    def session(self, name, env):
        """check: lines of one timer session, or None when it failed."""
        log = self.work / f"{name}.log"
        try:
            result = subprocess.run(["sta", "-no_splash", "-exit", "flow/handoff/port_slack.tcl"],
                                    env=dict(os.environ, **env), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=TOOL_TIMEOUT)
        except (OSError, subprocess.TimeoutExpired) as error:
            self.verdict(False, f"{name}: sta did not finish: {error}")
            return None
        log.write_text(result.stdout)
        lines = result.stdout.splitlines()
        unparsed = [line for line in lines if line.strip() and not line.startswith("check: ") and not BLACK_BOX.match(line)]
        finished = "check: done" in lines
        self.verdict(result.returncode == 0 and finished and not unparsed,
                     f"{name}: exit status {result.returncode}, {'finished' if finished else 'not finished'}, "
                     f"{len(unparsed)} unparsed lines" + (f", first '{unparsed[0].strip()[:100]}'" if unparsed else "")
                     + f" ({log})")
        return lines if result.returncode == 0 and finished and not unparsed else None


def results(lines):
    ports, groups = {}, {}
    for line in lines:
        port = PORT_LINE.match(line)
        group = GROUP_LINE.match(line)
        if port:
            ports[port.group(1)] = (port.group(2), port.group(3), port.group(4))
        elif group:
            groups[(group.group(1), group.group(2), group.group(3))] = (group.group(4), int(group.group(5)))
    return ports, groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path, help="hand-off folder with pmon/ and pmon_accum/")
    parser.add_argument("--work", type=Path, help="folder for the timer's logs")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--level", choices=list(GROUPS), action="append", help="one level only; default both")
    args = parser.parse_args()
    levels = args.level or list(GROUPS)

    handoff = args.dir.resolve()
    work = (args.work or handoff / "work" / "check_sdc").resolve()
    work.mkdir(parents=True, exist_ok=True)
    check = Check(work)
    rows = []

    for level in levels:
        groups = GROUPS[level]
        views = [handoff / level / f"{level}.{kind}" for kind in ("v", "spef", "func.sdc", "shift.sdc")]
        if level == "pmon":
            views += [handoff / "pmon_accum" / f"pmon_accum_{corner}.lib" for corner in CORNERS]
        missing = [str(path) for path in views if not path.is_file() or not path.stat().st_size]
        if not check.verdict(not missing, f"{level}: hand-off views present" + (f", missing or empty: {' '.join(missing)}" if missing else "")):
            continue

        for mode in MODES:
            handoff_sdc = handoff / level / f"{level}.{mode}.sdc"
            delays, faults = parse_sdc(handoff_sdc)
            check.verdict(not faults, f"{handoff_sdc.name}: {len(faults)} lines that are no plain SDC"
                          + (f", first {faults[0]}" if faults else ""))

            env = {"HANDOFF_DIR": str(handoff), "LEVEL": level, "HANDOFF_THREADS": str(args.threads),
                   "GROUPS": ";".join(f"{name}={patterns}" for name, patterns in groups.items())}
            flow = check.session(f"sdc_{level}_{mode}_flow",
                                 dict(env, SDC=f"constraints/{level}.{mode}.sdc", FLOW_CONSTRAINTS="1"))
            own = check.session(f"sdc_{level}_{mode}_handoff", dict(env, SDC=str(handoff_sdc), FLOW_CONSTRAINTS="0"))
            if flow is None or own is None:
                continue
            flow_ports, flow_groups = results(flow)
            own_ports, own_groups = results(own)

            # every port in a group or named as one without a delay, and every group port with
            # both delays, each from a register clock pin
            grouped = {}
            for line in own:
                match = re.match(r"^check: members (.+) = (.*)$", line)
                if match:
                    for port in match.group(2).split():
                        grouped[port] = match.group(1)
            stray = sorted(set(own_ports) - set(grouped) - NO_DELAY[level])
            check.verdict(not stray, f"{level} {mode}: {len(own_ports)} ports, each in a group or without a delay by design"
                          + (f", not {' '.join(stray[:5])}" if stray else ""))
            unconstrained = sorted(port for port in grouped
                                   if any(not delays.get(port, {}).get(side) for side in ("min", "max")))
            check.verdict(not unconstrained, f"{handoff_sdc.name}: every group port has a -min and a -max delay"
                          + (f", not {' '.join(unconstrained[:5])}" if unconstrained else ""))
            unreferenced = sorted(port for port, sides in delays.items()
                                  if any(not pin for pins in sides.values() for pin in pins))
            check.verdict(not unreferenced, f"{handoff_sdc.name}: every port delay counts from a reference pin"
                          + (f", not at {' '.join(unreferenced[:5])}" if unreferenced else ""))
            pins = sorted({pin for sides in delays.values() for pins in sides.values() for found in pins for pin in found})
            print(f"     {handoff_sdc.name}: reference pins {' '.join(pins)}")
            outside = sorted(port for port in delays if port not in grouped)
            check.verdict(not outside, f"{handoff_sdc.name}: no delay on a port outside the groups"
                          + (f", but on {' '.join(outside[:5])}" if outside else ""))

            # worst slack of every port over both corners, then of every group at each corner
            differ = sorted(port for port in set(flow_ports) | set(own_ports) if flow_ports.get(port) != own_ports.get(port))
            check.verdict(not differ, f"{level} {mode}: setup and hold slack of {len(flow_ports)} ports as the flow's"
                          + (f", not at {len(differ)}: " + ", ".join(f"{port} {flow_ports.get(port)} against {own_ports.get(port)}"
                                                                   for port in differ[:3]) if differ else ""))
            for name in [*groups, "every endpoint"]:
                for corner in CORNERS:
                    figures = []
                    for kind in CHECKS:
                        key = (name, corner, kind)
                        figures.append((flow_groups.get(key, ("missing", 0))[0], own_groups.get(key, ("missing", 0))[0]))
                    passed = all(ours == theirs and ours not in ("missing", "none") for theirs, ours in figures)
                    rows.append((level, mode, name, corner, *figures[0], *figures[1], "same" if passed else "MISMATCH"))
                    if not passed:
                        check.verdict(False, f"{level} {mode} {name} {corner}: setup {figures[0][0]} and hold "
                                      f"{figures[1][0]} in the flow, {figures[0][1]} and {figures[1][1]} handed over")

    header = ("level", "mode", "group", "corner", "setup flow", "setup hand-off", "hold flow", "hold hand-off", "result")
    widths = [max(len(str(row[column])) for row in (header, *rows)) for column in range(len(header))]
    print()
    print("port group slack, ps, flow constraints against hand-off constraints on the hand-off views")
    for row in (header, *rows):
        print("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    print()
    expected = sum(len(GROUPS[level]) + 1 for level in levels) * len(MODES) * len(CORNERS)
    check.verdict(len(rows) == expected, f"{len(rows)} rows of {expected} compared")
    print(f"handoff sdc check: {'FAIL' if check.failed else 'PASS'}, {check.failed} failed, logs in {work}")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
