#!/usr/bin/env python3

import argparse
import gzip
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
CONSTANT = re.compile(r"^(\d+)'([bhdBHD])([0-9a-fA-FxzXZ_]+)$")
SELECT = re.compile(r"^([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]$")
CLOCK_BUFFERS = ("BUF", "HB", "CKBUF")
CLOCK_INVERTERS = ("INV", "CKINV")


def fail(message):
    print(f"scan_shift: FAIL: {message}")
    sys.exit(1)


def constant_bits(width, base, digits):
    value = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10}[base.lower()])
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]


def expression_bits(text, widths):
    # most significant bit first
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            return None
        bits = []
        for part in text[1:-1].split(","):
            part_bits = expression_bits(part, widths)
            if part_bits is None:
                return None
            bits += part_bits
        return bits
    if text.startswith("\\"):
        return [text.split()[0]]
    text = text.replace(" ", "")
    constant = CONSTANT.match(text)
    if constant:
        if re.search(r"[xzXZ]", constant.group(3)):
            return None
        return constant_bits(int(constant.group(1)), constant.group(2), constant.group(3))
    select = SELECT.match(text)
    if select:
        name, high, low = select.group(1), int(select.group(2)), select.group(3)
        if low is None:
            return [f"{name}[{high}]"]
        low = int(low)
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if not re.match(r"^[A-Za-z_][\w$]*$", text):
        return None
    if text in widths:
        high, low = widths[text]
        step = -1 if high >= low else 1
        return [f"{text}[{bit}]" for bit in range(high, low + step, step)]
    return [text]


def read_netlist(path, top):
    if not os.path.isfile(path):
        fail(f"netlist {path} not found")
    text = open(path).read()
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        fail(f"module {top} not found in {path}")
    header_end = text.find(");", start.end())
    end = text.find("endmodule", header_end)
    if header_end < 0 or end < 0:
        fail(f"module {top} in {path} has no end")
    netlist = {"path": path, "module": top, "ports": [], "widths": {}, "cells": []}
    statements = [statement.strip() for statement in text[header_end + 2:end].split(";")]
    declarations = [statement for statement in statements if DECLARATION.match(statement)]
    for statement in declarations:
        kind, high, low, names = DECLARATION.match(statement).groups()
        for name in names.split(","):
            name = name.strip()
            if not name:
                fail(f"unparsed declaration in {path}: {statement[:120]}")
            if high is not None:
                netlist["widths"][name] = (int(high), int(low))
            if kind != "wire":
                netlist["ports"].append((name, kind))

    assignments = 0
    for statement in statements:
        if not statement or DECLARATION.match(statement):
            continue
        if re.match(r"^assign\b", statement):
            left, _, right = statement[len("assign"):].partition("=")
            left_bits = expression_bits(left, netlist["widths"])
            right_bits = expression_bits(right, netlist["widths"])
            if not left_bits or not right_bits or len(left_bits) != len(right_bits):
                fail(f"unparsed assignment in {path}: {statement[:120]}")
            for left_bit, right_bit in zip(left_bits, right_bits):
                assignments += 1
                netlist["cells"].append(("assign", f"assign{assignments}", {"Y": left_bit, "A": right_bit}))
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"unparsed statement in {path}: {statement[:120]}")
        cell, name, pin_text = match.groups()
        if PIN.sub("", pin_text).replace(",", "").strip():
            fail(f"unparsed connection of {name} in {path}: {pin_text[:120]}")
        connections = {}
        for pin, net in PIN.findall(pin_text):
            if not net:
                continue
            bits = expression_bits(net, netlist["widths"])
            if bits is None:
                fail(f"unparsed connection .{pin} of {name} in {path}: {net[:120]}")
            select = SELECT.match(net.replace(" ", ""))
            vector = net.startswith("{") or len(bits) > 1 or net in netlist["widths"] or (select and select.group(3))
            if not vector:
                connections[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
        netlist["cells"].append((cell, name, connections))
    return netlist


def port_bits(netlist, name):
    if name in netlist["widths"]:
        high, low = netlist["widths"][name]
        return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
    return [name]


def chain_count(netlist):
    if ("scan_in", "input") not in netlist["ports"] or "scan_in" not in netlist["widths"]:
        return 0
    high, low = netlist["widths"]["scan_in"]
    return abs(high - low) + 1


def read_directions(paths):
    directions = {}
    module = None
    for path in paths:
        for line in open(path):
            match = re.match(r"^\s*module\s+([A-Za-z_][\w$]*)", line)
            if match:
                module = directions.setdefault(match.group(1), {})
                line = line[match.end():]
            if module is None or not re.search(r"\b(input|output|inout)\b", line):
                continue
            kind = None
            for token in re.findall(r"[A-Za-z_][\w$]*|\[[^\]]*\]|[;(),=]", line):
                if token in ("input", "output", "inout"):
                    kind = token
                elif token in (";", "(", ")", "="):
                    kind = None
                elif kind and token not in ("wire", "reg", "logic", "signed", ",") and not token.startswith("["):
                    module[token] = kind
    return directions


def drivers_of(netlist, directions):
    drivers = {}
    loads = set()
    for name, kind in netlist["ports"]:
        if kind == "output":
            loads.update(port_bits(netlist, name))
    for name, kind in netlist["ports"]:
        if kind == "input":
            for bit in port_bits(netlist, name):
                drivers.setdefault(bit, []).append(("port", name, name, {}))
    for cell, name, pins in netlist["cells"]:
        pin_directions = directions.get(cell)
        if pin_directions is None and cell != "assign":
            fail(f"no model for cell {cell} ({name}) in {netlist['path']}")
        for pin, net in pins.items():
            if net.startswith("1'b"):
                continue
            kind = "output" if cell == "assign" and pin == "Y" else \
                "input" if cell == "assign" else pin_directions.get(pin.split("[")[0])
            if kind is None:
                fail(f"cell {cell} ({name}) has no pin {pin}")
            if kind != "input":
                drivers.setdefault(net, []).append((cell, name, pin, pins))
            if kind != "output":
                loads.add(net)
    return drivers, loads


def trace_chains(netlist, directions, blocks=None):
    # blocks: hardened module name -> its traced chains
    blocks = blocks or {}
    drivers, loaded = drivers_of(netlist, directions)
    shorted = sorted(net for net, sources in drivers.items() if len(sources) > 1)
    if shorted:
        fail(f"{len(shorted)} nets of {netlist['module']} have more than one driver, {', '.join(shorted[:5])}")
    floating = sorted(net for net in loaded if net not in drivers)
    if floating:
        fail(f"{len(floating)} nets of {netlist['module']} have loads and no driver, {', '.join(floating[:5])}")
    port_names = {name for name, _ in netlist["ports"]}
    loads = {}
    for cell, name, pins in netlist["cells"]:
        for pin, net in pins.items():
            if pin in ("A", "SI") or (cell in blocks and pin.startswith("scan_in[")):
                loads.setdefault(net, []).append((cell, name, pin, pins))

    def driven(net, chain):
        sources = drivers.get(net, [])
        if len(sources) != 1:
            fail(f"chain {chain}: net {net} has {len(sources)} drivers")

    def clock_source(net, what):
        inverted = 0
        for _ in range(200):
            if net in port_names:
                return net, inverted
            sources = drivers.get(net, [])
            if len(sources) != 1:
                fail(f"clock of {what}: net {net} has {len(sources)} drivers")
            cell, name, pin, pins = sources[0]
            if cell == "assign" or cell.startswith(CLOCK_BUFFERS):
                net = pins.get("A")
            elif cell.startswith(CLOCK_INVERTERS):
                inverted ^= 1
                net = pins.get("A")
            elif cell.startswith("ICG"):
                net = pins.get("CLK")
            else:
                fail(f"clock of {what}: net {net} is driven by {cell} {name}, not a buffer, inverter or clock gate")
            if net is None:
                fail(f"clock of {what}: {name} has no input")
        fail(f"clock of {what} not traced to a port")

    def next_stage(net, target, depth=0):
        # the next scan input or the scan_out port, through buffers and inverters
        if net == target:
            return [], None
        found = []
        for cell, name, pin, pins in loads.get(net, []):
            if pin == "SI" or cell in blocks:
                found.append(([], (cell, name, pin, pins)))
            elif depth < 64 and (cell.startswith(("BUF", "INV", "HB")) or cell == "assign"):
                below = next_stage(pins.get("Y"), target, depth + 1)
                if below is not None:
                    path, flop = below
                    found.append(([(cell, pins.get("Y"))] + path, flop))
        if len(found) > 1:
            fail(f"net {net} leads to {len(found)} scan inputs")
        return found[0] if found else None

    chains = []
    used = set()
    for chain in range(chain_count(netlist)):
        target = f"scan_out[{chain}]"
        net = f"scan_in[{chain}]"
        flops = 0
        inversions = 0
        domains = set()
        visited = set()
        through = []
        while True:
            if net in visited:
                fail(f"chain {chain} loops at {net}")
            visited.add(net)
            driven(net, chain)
            stage = next_stage(net, target)
            if stage is None:
                fail(f"chain {chain}: net {net} reaches neither a scan input nor {target}")
            path, flop = stage
            for cell, output in path:
                driven(output, chain)
                inversions += 1 if cell.startswith("INV") else 0
            if flop is None:
                break
            cell, name, pin, pins = flop
            if cell in blocks:
                index = int(pin[len("scan_in["):-1])
                if (name, index) in used:
                    fail(f"chain {chain}: {name} chain {index} is used twice")
                used.add((name, index))
                through.append(f"{name} chain {index}")
                block_chain = blocks[cell][index]
                clock, clock_inverted = clock_source(pins.get(block_chain["clock"]), f"{name} chain {index}")
                edge = block_chain["edge"] if not clock_inverted else {"rise": "fall", "fall": "rise"}[block_chain["edge"]]
                flops += block_chain["flops"]
                inversions += block_chain["inverted"]
                domains.add((clock, edge))
                net = pins.get(f"scan_out[{index}]")
                if net is None:
                    fail(f"chain {chain}: {name} has no scan_out[{index}]")
                continue
            clock, clock_inverted = clock_source(pins.get("CLK"), name)
            edge = "fall" if cell.startswith("SDFL") != bool(clock_inverted) else "rise"
            flops += 1
            inversions += 1
            domains.add((clock, edge))
            used.add((name, None))
            net = pins.get("QN")
            if net is None:
                fail(f"chain {chain}: {name} has no QN")
        if len(domains) != 1:
            fail(f"chain {chain} has {len(domains)} clock domains: {sorted(domains)}")
        clock, edge = domains.pop()
        chains.append({"flops": flops, "inverted": inversions % 2, "clock": clock, "edge": edge, "through": through})

    # every scan flop and every block chain on a chain
    scan_flops = [name for cell, name, _ in netlist["cells"] if cell.startswith("SDF")]
    unchained = [name for name in scan_flops if (name, None) not in used]
    if unchained:
        fail(f"{len(unchained)} scan flops of {netlist['module']} are on no chain, {', '.join(unchained[:5])}")
    for cell, name, pins in netlist["cells"]:
        for index in range(len(blocks.get(cell, []))):
            if (name, index) not in used:
                fail(f"{name} chain {index} is on no chain of {netlist['module']}")
    return chains


def cell_models(build):
    # behavioural cells from the slow-corner Liberty functions; yosys leaves
    # out the clock gates, whose latch is written here
    os.makedirs(build, exist_ok=True)
    lib_dir = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
    commands = []
    for name in sorted(os.listdir(lib_dir)):
        if re.match(r"asap7sc7p5t_(SEQ|INVBUF|SIMPLE|AO|OA)_(LVT|RVT|SLVT)_SS_nldm_\d+\.lib(\.gz)?$", name):
            source = os.path.join(lib_dir, name)
            target = os.path.join(build, name.replace(".gz", ""))
            if source.endswith(".gz"):
                with gzip.open(source, "rt") as handle:
                    open(target, "w").write(handle.read())
            else:
                open(target, "w").write(open(source).read())
            commands.append(f"read_liberty -ignore_miss_func {target}")
    if len(commands) != 15:
        fail(f"found {len(commands)} of the 15 slow-corner libraries")
    out = os.path.join(build, "cells.v")
    commands.append(f"write_verilog -noattr {out}")
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail("yosys could not read the cell libraries")
    with open(out, "a") as handle:
        for flavour in ("R", "L", "SL"):
            handle.write(f"module TAPCELL_ASAP7_75t_{flavour} ();\nendmodule\n")
            handle.write(f"module TAPCELL_WITH_FILLER_ASAP7_75t_{flavour} ();\nendmodule\n")
            # fill cells of a routed netlist have supply pins only
            handle.write(f"module FILLER_ASAP7_75t_{flavour} ();\nendmodule\n")
            handle.write(f"module FILLERxp5_ASAP7_75t_{flavour} ();\nendmodule\n")
        for drive in ("x1", "x2", "x2p67DC", "x3", "x4DC", "x4", "x5", "x5p33DC", "x6p67DC", "x8DC"):
            for flavour in ("R", "L", "SL"):
                handle.write(f"""
module ICG{drive}_ASAP7_75t_{flavour} (output GCLK, input ENA, input SE, input CLK);
  reg open_q;
  always @(CLK or ENA or SE) if (!CLK) open_q <= ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
""")
    return out


def bench(path, netlist, chains, length, seed):
    random.seed(seed)
    patterns = [[random.randint(0, 1) for _ in range(length)] for _ in chains]
    count = len(chains)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  reg clk = 0;", "  reg reg_clk = 0;"]
    lines.append(f"  reg [{count - 1}:0] scan_in = 0;")
    lines.append(f"  wire [{count - 1}:0] scan_out;")
    lines.append(f"  integer checked [0:{count - 1}];")
    lines.append(f"  integer errors [0:{count - 1}];")
    connections = []
    for port, direction in netlist["ports"]:
        if port in ("scan_in", "scan_out", "clk", "reg_clk"):
            connections.append(f".{port}({port})")
        elif port in ("scan_en", "test_mode"):
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {netlist['module']} dut ({', '.join(connections)});")
    for chain, bits in enumerate(patterns):
        lines.append(f"  reg [{length - 1}:0] pattern{chain} = {length}'b{''.join(str(b) for b in reversed(bits))};")
    lines.append("  integer cycle;")
    lines.append("  integer chain;")
    lines.append("  initial begin")
    lines.append(f"    for (chain = 0; chain < {count}; chain = chain + 1) begin")
    lines.append("      checked[chain] = 0;")
    lines.append("      errors[chain] = 0;")
    lines.append("    end")

    # both clocks at 100 MHz, edges apart because they are asynchronous
    lines.append(f"    for (cycle = 0; cycle < {length}; cycle = cycle + 1) begin")
    for chain in range(count):
        lines.append(f"      scan_in[{chain}] = pattern{chain}[cycle];")
    lines.append("      #2 clk = 1;")
    lines.append("      #2 reg_clk = 1;")
    lines.append("      #3 clk = 0;")
    lines.append("      #2 reg_clk = 0;")
    lines.append("      #0.5;")
    for chain, found in enumerate(chains):
        # a bit taken in cycle c reaches the end of a chain of n flops in cycle c+n-1
        flops = found["flops"]
        lines.append(f"      if (cycle >= {flops - 1}) begin")
        lines.append(f"        checked[{chain}] = checked[{chain}] + 1;")
        lines.append(f"        if (scan_out[{chain}] !== (pattern{chain}[cycle - {flops - 1}] ^ 1'b{found['inverted']})) begin")
        lines.append(f"          errors[{chain}] = errors[{chain}] + 1;")
        lines.append(f"          if (errors[{chain}] <= 3) $display(\"scan chain {chain} cycle %0d: out %b\", cycle, scan_out[{chain}]);")
        lines.append("        end")
        lines.append("      end")
    lines.append("      #0.5;")
    lines.append("    end")
    lines.append(f"    for (chain = 0; chain < {count}; chain = chain + 1)")
    lines.append('      $display("scan chain %0d: checked %0d bits, %0d errors", chain, checked[chain], errors[chain]);')
    lines.append('    $display("scan end");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")
    return {chain: length - found["flops"] + 1 for chain, found in enumerate(chains)}


def run(command, deadline, what):
    remaining = deadline - time.time()
    if remaining <= 0:
        fail(f"no time left for {what}")

    # a session of its own, so that a time-out also ends the compiler's children
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True,
                               start_new_session=True)
    try:
        stdout, stderr = process.communicate(timeout=remaining)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        fail(f"{what} did not finish within the time limit")
    return subprocess.CompletedProcess(command, process.returncode, stdout, stderr)


def simulation_copy(path, directory):
    # fill and tap cells have no pins and only slow the compilers down
    os.makedirs(directory, exist_ok=True)
    target = os.path.join(directory, os.path.basename(path))
    empty = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(\s*\)\s*;\s*$")
    with open(path) as source, open(target, "w") as copy:
        for line in source:
            if not empty.match(line):
                copy.write(line)
    return target


def judge(output, expected, what):
    counts = {}
    for line in output.splitlines():
        line = line.strip()
        summary = re.match(r"^scan chain (\d+): checked (\d+) bits, (\d+) errors$", line)
        if summary:
            counts[int(summary.group(1))] = (int(summary.group(2)), int(summary.group(3)))
            continue
        if re.match(r"^scan chain \d+ cycle \d+: out \w+$", line):
            print(line)
            continue
        if line in ("", "scan end") or line.startswith("- ") or re.match(r"^\S+:\d+: \$finish called at \d+", line):
            continue
        fail(f"{what}: unexpected line from the simulation: {line[:160]}")
    if "scan end" not in output:
        fail(f"{what}: the simulation ended early")
    passed = True
    for chain, bits in expected.items():
        if chain not in counts:
            fail(f"{what}: chain {chain} was not reported")
        checked, errors = counts[chain]
        print(f"{what}: chain {chain} checked {checked} bits, {errors} errors")
        if checked != bits or errors:
            passed = False
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, nargs="+", help="stitched netlists, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, help="expected chain count, otherwise the width of scan_in")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--build", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--block", nargs="*", default=[], help="MODULE=NETLIST[:CHAINS] of a hardened level")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--jobs", type=int, default=2, help="verilator build jobs")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the whole check")
    args = parser.parse_args()
    deadline = time.time() + args.timeout
    started = time.time()

    os.makedirs(args.build, exist_ok=True)
    models = cell_models(os.path.join(args.build, "cells"))
    sources = list(args.netlist)
    blocks = {}
    block_netlists = []
    for entry in args.block:
        module, _, rest = entry.partition("=")
        path, count = rest, None
        if re.search(r":\d+$", rest):
            path, count = rest.rsplit(":", 1)
        block_netlists.append((module, path, count))
        sources.append(path)
    directions = read_directions([models] + args.models)

    for module, path, count in block_netlists:
        block = read_netlist(path, module)
        directions[module] = dict(block["ports"])
        if count is not None and int(count) != chain_count(block):
            fail(f"{module} has {chain_count(block)} chains, not {count}")
        blocks[module] = trace_chains(block, directions)
        for chain, found in enumerate(blocks[module]):
            print(f"{module} chain {chain}: {found['flops']} flops, {found['clock']} {found['edge']}, "
                  f"{'inverting' if found['inverted'] else 'not inverting'}")
    netlist = read_netlist(args.netlist[0], args.top)
    if args.chains is not None and args.chains != chain_count(netlist):
        fail(f"{args.top} has {chain_count(netlist)} chains, not {args.chains}")
    chains = trace_chains(netlist, directions, blocks)
    if not chains:
        fail(f"{args.top} has no scan_in bus")
    for chain, found in enumerate(chains):
        print(f"chain {chain}: {found['flops']} flops, {found['clock']} {found['edge']}, "
              f"{'inverting' if found['inverted'] else 'not inverting'}"
              f"{', through ' + ', '.join(found['through']) if found['through'] else ''}")
    if min(found["flops"] for found in chains) == 0:
        fail("a chain has no flop")
    length = max(found["flops"] for found in chains) + 64
    print(f"traced in {time.time() - started:.0f} s, {length} shift cycles")

    tb = os.path.join(args.build, "scan_shift_tb.v")
    expected = bench(tb, netlist, chains, length, args.seed)
    copies = os.path.join(args.build, "netlists")
    shutil.rmtree(copies, ignore_errors=True)
    sources = [simulation_copy(path, os.path.join(copies, str(index))) for index, path in enumerate(sources)]
    passed = True
    if args.simulator == "icarus":
        binary = os.path.join(args.build, "scan_shift.vvp")
        if os.path.exists(binary):
            os.remove(binary)
        result = run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", tb, models] + sources + args.models,
                     deadline, "iverilog")
        if result.returncode != 0:
            print(result.stdout[-3000:], result.stderr[-3000:])
            fail("iverilog could not compile the netlist")
        print(f"compiled in {time.time() - started:.0f} s")
        result = run(["vvp", "-n", binary], deadline, "vvp")
        if result.returncode != 0:
            print(result.stdout[-2000:], result.stderr[-2000:])
            fail(f"vvp ended with status {result.returncode}")
        passed = judge(result.stdout + result.stderr, expected, "icarus")
    else:
        # verilator is two-state, so every register and unknown value starts
        # random and the bench runs twice from different random states; a
        # chain that reads an unknown value differs from its pattern in one
        # run or both, and the netlists' nets were checked for no driver or two
        directory = os.path.join(args.build, "verilator")
        shutil.rmtree(directory, ignore_errors=True)
        command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "scan_shift_tb",
                   "--x-assign", "unique", "--x-initial", "unique", "-Wno-PINCONNECTEMPTY", "-Wno-PINMISSING"]

        # the dataflow optimizer takes most of the conversion time of the whole
        # top, and the model runs in seconds without it or the C++ optimizer
        command += ["-fno-dfg", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
        command += ["-Mdir", directory, "-o", "scan_shift", tb, models] + sources + args.models
        result = run(command, deadline, "verilator")
        open(os.path.join(args.build, "verilator.log"), "w").write(result.stdout + result.stderr)
        if result.returncode != 0:
            print(result.stdout[-3000:], result.stderr[-3000:])
            fail("verilator could not build the netlist")
        print(f"compiled in {time.time() - started:.0f} s")
        for run_seed in (args.seed * 2 + 1, args.seed * 2 + 2):
            result = run([os.path.join(directory, "scan_shift"), "+verilator+rand+reset+2",
                          f"+verilator+seed+{run_seed}"], deadline, "the simulation")
            if result.returncode != 0:
                print(result.stdout[-2000:], result.stderr[-2000:])
                fail(f"the simulation ended with status {result.returncode}")
            passed = judge(result.stdout + result.stderr, expected, f"verilator seed {run_seed}") and passed
    print(f"finished in {time.time() - started:.0f} s")
    if not passed:
        fail("a chain did not shift its pattern")
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
