#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

LEVELS = ("pmon_accum", "pmon")
PARTITION = "pmon_accum"
COPIES = 4
SUPPLY_NETS = {"POWER": "VDD", "GROUND": "VSS"}
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
PHYSICAL_ONLY = {"CORE WELLTAP": "taps", "CORE SPACER": "fillers"}

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+|[A-Za-z_][\w$]*|\d+'[bdho][0-9a-fxz_]+|\d+|[()\[\]{},;.:=])|(.)",
                   re.S | re.I)
NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*$")
NUMBER = re.compile(r"\d+$")
CONSTANT = re.compile(r"\d+'[bdho][0-9a-fxz_]+$", re.I)


class Netlist:
    def __init__(self, path):
        self.modules = {}
        self.unparsed = []
        self.text = text = path.read_text(errors="replace")
        module = None
        tokens = []
        start = 0
        for match in TOKEN.finditer(text):
            token = match.group(1)
            if match.group(2) is not None:
                self.fault(match.start(), f"character '{match.group(2)}'")
                continue
            if token is None:
                continue
            if not tokens:
                start = match.start()
            if token == "endmodule" and not tokens:
                if module is None:
                    self.fault(start, "endmodule outside a module")
                module = None
                continue
            if token != ";":
                tokens.append(token)
                continue
            if tokens[0] == "module":
                module = self.module(tokens, start)
            elif module is None:
                self.fault(start, "statement outside a module")
            elif not self.statement(module, tokens):
                self.fault(start, " ".join(tokens)[:80])
            tokens = []
        if tokens or module is not None:
            self.fault(len(text), "file ends inside a statement or module")
        self.text = None

    def fault(self, position, text):
        self.unparsed.append(f"line {self.text.count(chr(10), 0, position) + 1}: {text}")

    def module(self, tokens, start):
        ports = name_list(tokens[3:-1]) if len(tokens) > 2 and tokens[2] == "(" and tokens[-1] == ")" else []
        if len(tokens) < 2 or not NAME.match(tokens[1]) or bare(tokens[1]) in self.modules \
                or (len(tokens) > 2 and not ports):
            self.fault(start, " ".join(tokens)[:80])
            return None
        module = {"ports": ports, "declared": {}, "instances": {}}
        self.modules[bare(tokens[1])] = module
        return module

    def statement(self, module, tokens):
        head = tokens[0]
        if head in ("input", "output", "inout", "wire"):
            rest = tokens[1:]
            width = None
            if rest[:1] == ["["]:
                if len(rest) < 6 or rest[2] != ":" or rest[4] != "]" or not NUMBER.match(rest[1]) or not NUMBER.match(rest[3]):
                    return False
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            names = name_list(rest)
            if not names:
                return False
            if head != "wire":
                for name in names:
                    module["declared"][name] = (head, width)
            return True
        if head == "assign":
            if "=" not in tokens:
                return False
            middle = tokens.index("=")
            return expression(tokens[1:middle]) is not None and expression(tokens[middle + 1:]) is not None
        return self.instance(module, tokens)

    def instance(self, module, tokens):
        if len(tokens) < 4 or not NAME.match(tokens[0]) or not NAME.match(tokens[1]) or tokens[2] != "(" or tokens[-1] != ")":
            return False
        pins = {}
        body = tokens[3:-1]
        index = 0
        while index < len(body):
            if body[index] != "." or index + 2 >= len(body) or not NAME.match(body[index + 1]) or body[index + 2] != "(":
                return False
            depth = 0
            end = index + 2
            while end < len(body):
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                if depth == 0:
                    break
                end += 1
            if end == len(body):
                return False
            connection = body[index + 3:end]
            text = expression(connection) if connection else ""
            if text is None:
                return False
            pins[bare(body[index + 1])] = text
            index = end + 1
            if index < len(body):
                if body[index] != ",":
                    return False
                index += 1
        name = bare(tokens[1])
        if name in module["instances"]:
            return False
        module["instances"][name] = (bare(tokens[0]), pins)
        return True


def bare(name):
    return name[1:] if name.startswith("\\") else name


def name_list(tokens):
    if not tokens or not all(NAME.match(token) for token in tokens[0::2]) or any(token != "," for token in tokens[1::2]) \
            or tokens[-1] == ",":
        return []
    return [bare(token) for token in tokens[0::2]]


def expression(tokens):
    if len(tokens) == 1 and (NAME.match(tokens[0]) or CONSTANT.match(tokens[0])):
        return bare(tokens[0])
    if len(tokens) == 4 and NAME.match(tokens[0]) and tokens[1] == "[" and NUMBER.match(tokens[2]) and tokens[3] == "]":
        return f"{bare(tokens[0])}[{tokens[2]}]"
    if len(tokens) == 6 and NAME.match(tokens[0]) and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]" \
            and NUMBER.match(tokens[2]) and NUMBER.match(tokens[4]):
        return f"{bare(tokens[0])}[{tokens[2]}:{tokens[4]}]"
    if len(tokens) >= 2 and tokens[0] == "{" and tokens[-1] == "}":
        parts = []
        part = []
        depth = 0
        for token in tokens[1:-1]:
            depth += {"{": 1, "}": -1}.get(token, 0)
            if token == "," and depth == 0:
                parts.append(part)
                part = []
            else:
                part.append(token)
        parts.append(part)
        texts = [expression(part) for part in parts]
        if any(text is None for text in texts):
            return None
        return "{" + ",".join(texts) + "}"
    return None


def read_lef(path, macros):
    macro = None
    pin = None
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"class": "", "pins": {}}
                macros[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "PIN" and len(words) > 1:
                pin = {"direction": None, "use": "SIGNAL"}
                macro["pins"][words[1].replace("\\", "")] = pin
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None and len(words) > 1:
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None:
                    pin = None
                else:
                    macro = None


def port_bits(module):
    bits = {}
    for port in module["ports"]:
        if port not in module["declared"]:
            bits[port] = None
            continue
        direction, width = module["declared"][port]
        if width is None:
            bits[port] = DIRECTIONS[direction]
            continue
        step = 1 if width[1] >= width[0] else -1
        for index in range(width[0], width[1] + step, step):
            bits[f"{port}[{index}]"] = DIRECTIONS[direction]
    return bits


class Check:
    def __init__(self):
        self.failed = 0

    def verdict(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {text}", flush=True)
        if not passed:
            self.failed += 1
        return passed


def signals(pins, macro):
    return {pin: net for pin, net in pins.items() if macro["pins"].get(pin, {}).get("use") not in SUPPLY_NETS}


def check_level(check, handoff, level, macros):
    folder = handoff / level
    paths = {kind: folder / f"{level}.{kind}" for kind in ("pg.v", "v", "lef")}
    missing = [path.name for path in paths.values() if not path.is_file() or not path.stat().st_size]
    if not check.verdict(not missing, f"{level}: supply netlist, netlist and LEF present"
                         + (f", missing or empty: {' '.join(missing)}" if missing else "")):
        return

    # both netlists, statement by statement
    netlists = {}
    expected = {level, PARTITION}
    for kind in ("pg.v", "v"):
        netlist = Netlist(paths[kind])
        found = set(netlist.modules)
        check.verdict(not netlist.unparsed, f"{paths[kind].name}: every statement parsed"
                      + (f", {len(netlist.unparsed)} not, first {netlist.unparsed[0]}" if netlist.unparsed else ""))
        check.verdict(found == expected, f"{paths[kind].name}: modules {' '.join(sorted(found)) or 'none'}"
                      + ("" if found == expected else f", {' '.join(sorted(expected))} expected"))
        netlists[kind] = netlist
    supply, plain = netlists["pg.v"], netlists["v"]

    for name, module in supply.modules.items():
        # supplies as ports of the module
        ports = [net for net in SUPPLY_NETS.values() if net in module["ports"] and module["declared"].get(net) == ("inout", None)]
        check.verdict(len(ports) == len(SUPPLY_NETS), f"{level}.pg.v: module {name} has {' '.join(ports) or 'no supply'} as inout ports")

        # every supply pin of every instance on its net
        counts = {"cells": 0, "taps": 0, "fillers": 0, "memories": 0, "partitions": 0}
        faults = []
        for instance, (master, pins) in module["instances"].items():
            macro = macros.get(master)
            if macro is None:
                faults.append(f"{instance} ({master}, no LEF macro)")
                continue
            supplies = {pin: SUPPLY_NETS[entry["use"]] for pin, entry in macro["pins"].items() if entry["use"] in SUPPLY_NETS}
            if sorted(supplies.values()) != sorted(SUPPLY_NETS.values()):
                faults.append(f"{instance} ({master}, LEF supply pins {' '.join(supplies) or 'none'})")
                continue
            wrong = [pin for pin, net in supplies.items() if pins.get(pin) != net]
            if wrong:
                faults.append(f"{instance} ({master}, " + " ".join(f"{pin} to {pins.get(pin, 'nothing')}" for pin in wrong) + ")")
            elif master == PARTITION:
                counts["partitions"] += 1
            elif macro["class"].startswith("BLOCK"):
                counts["memories"] += 1
            else:
                counts[PHYSICAL_ONLY.get(macro["class"], "cells")] += 1
        total = len(module["instances"])
        check.verdict(total and not faults,
                      f"{level}.pg.v: {total - len(faults)} of {total} instances of {name} on VDD and VSS, {counts['cells']} standard cells, "
                      + ", ".join(f"{counts[kind]} {kind}" for kind in ("taps", "fillers", "memories", "partitions"))
                      + (f"; first without: {', '.join(faults[:3])}" if faults else ""))
        if name == "pmon":
            check.verdict(counts["partitions"] == COPIES, f"{level}.pg.v: {counts['partitions']} copies of {PARTITION}, {COPIES} expected")

        # the same instances and signal connections as the plain netlist
        other = plain.modules.get(name)
        if other is None:
            continue
        differ = []
        for instance, (master, pins) in other["instances"].items():
            mine = module["instances"].get(instance)
            macro = macros.get(master, {"pins": {}})
            if mine is None or mine[0] != master:
                differ.append(f"{instance} missing or of another master")
            elif signals(mine[1], macro) != signals(pins, macro):
                differ.append(f"{instance} connected otherwise")
        extra = [instance for instance in module["instances"] if instance not in other["instances"]]
        check.verdict(not differ and not extra,
                      f"{level}.pg.v: module {name} holds the {len(other['instances'])} instances of {level}.v with their signal connections"
                      + (f", {len(differ)} differ, first {differ[0]}" if differ else "")
                      + (f", {len(extra)} not in {level}.v, first {extra[0]}" if extra else ""))

    # ports of the level against the pins of its LEF
    module = supply.modules.get(level)
    abstract = {}
    read_lef(paths["lef"], abstract)
    if not check.verdict(level in abstract and module is not None, f"{level}.lef: macro {level} read, module {level} in {level}.pg.v"):
        return
    bits = port_bits(module)
    pins = {name: pin["direction"] for name, pin in abstract[level]["pins"].items()}
    mismatch = sorted(set(bits) ^ set(pins)) + sorted(name for name in set(bits) & set(pins) if bits[name] != pins[name])
    supplies = sorted(name for name, pin in abstract[level]["pins"].items() if pin["use"] in SUPPLY_NETS)
    check.verdict(bits and not mismatch,
                  f"{level}: {len(bits)} port bits of {level}.pg.v against {len(pins)} pins of {level}.lef in name and direction,"
                  f" supplies {' '.join(supplies) or 'none'}"
                  + (f", {len(mismatch)} differ, first " + ", ".join(f"{name} ({bits.get(name, 'absent')} against {pins.get(name, 'absent')})"
                                                                     for name in mismatch[:3]) if mismatch else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path, help="hand-off folder with pmon/ and pmon_accum/")
    args = parser.parse_args()

    check = Check()
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    lefs = [kit / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lefs += [kit / f"{name}.lef" for name in ("fakeregfile_64x64", "fakeram7_128x64", "fakeram7_256x32", "fakeram7_64x28")]
    lefs.append(args.dir / PARTITION / f"{PARTITION}.lef")
    missing = [str(path) for path in lefs if not path.is_file()]
    if not check.verdict(not missing, f"{len(lefs)} cell, memory and partition LEFs present" + (f", missing: {' '.join(missing)}" if missing else "")):
        print("supply netlist check: FAIL, LEF missing")
        return 1
    macros = {}
    for path in lefs:
        read_lef(path, macros)

    for level in LEVELS:
        check_level(check, args.dir, level, macros)

    print(f"supply netlist check: {'FAIL' if check.failed else 'PASS'}, {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
