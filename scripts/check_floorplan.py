#!/usr/bin/env python3
import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    odb = None

# targets of each level; keep-outs are the distance from a macro to the nearest standard cell
LEVELS = {
    "pmon_accum": {
        "odb": "build/pmon_accum/3_place.odb",
        "utilization_pct": 54.0,
        "utilization_range": (52.0, 60.0),
        "keepout_um": 1.0,
        "max_routing_layer": "M6",
        "supply_pin_layer": "M6",
        "non_scan_flops": 0,
        "chains": {
            0: ("clk", "rise"),
            1: ("clk", "rise"),
            2: ("clk", "rise"),
            3: ("clk", "fall"),
        },
    },
    "pmon": {
        "odb": "build/pmon/3_place.odb",
        "keepout_um": 2.0,
        "max_routing_layer": "M7",
        "supply_pin_layer": "M9",
        "non_scan_flops": 4,
        "aspect": (1.29, 1.31),
        "channel_max_um": 12.0,
        "strip_min_um": 48.0,
        "die_area_max_um2": 58000.0,
        "chains": {**{index: ("clk", "rise") for index in range(14)},
                   14: ("clk", "fall"),
                   15: ("reg_clk", "rise")},
        "partition_chains": 4,
    },
}


class Check:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, ok, figure):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {figure}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def run(self, name, function, *args):
        try:
            function(self, *args)
        except Exception as error:
            self.item(name, False, f"could not be read ({type(error).__name__}: {error})")


class Design:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise FileNotFoundError(path)
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        chip = self.db.getChip()
        if chip is None or chip.getBlock() is None:
            raise RuntimeError(f"{path} holds no design")
        self.block = chip.getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.block.getDieArea()
        self.core = self.block.getCoreArea()
        self.insts = list(self.block.getInsts())
        self.macros = [inst for inst in self.insts if inst.getMaster().isBlock()]
        self.cells = [inst for inst in self.insts if not inst.getMaster().isBlock()]

    def um(self, value):
        return value / self.dbu


def is_flop(inst):
    return re.match(r"(DFF|SDF)", inst.getMaster().getName()) is not None


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


def is_repeater(inst):
    master = inst.getMaster()
    if master.isSequential() or master.isBlock():
        return False
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return len(inputs) == 1 and len(outputs) == 1


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def input_net(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            return iterm.getNet()
    return None


# clock port and active edge of a flop, through buffers, inverters and clock gates
def clock_domain(inst):
    inverted = False
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        bterms = list(net.getBTerms())
        if bterms:
            falling = inst.getMaster().getName().startswith("SDFL")
            return bterms[0].getName(), "fall" if falling != inverted else "rise"
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        name = driver.getMaster().getName()
        if name.startswith("ICG"):
            net = driver.findITerm("CLK").getNet()
        elif is_repeater(driver):
            if "INV" in name:
                inverted = not inverted
            net = input_net(driver)
        else:
            return None
    return None


def pin_box(bterm):
    boxes = [bpin.getBBox() for bpin in bterm.getBPins()]
    if not boxes:
        raise RuntimeError(f"port {bterm.getName()} is not placed")
    return boxes[0]


def pin_layers(bterm):
    return {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}


def edge_of(design, bterm):
    box = pin_box(bterm)
    if box.yMax() >= design.die.yMax():
        return "north"
    if box.yMin() <= design.die.yMin():
        return "south"
    if box.xMin() <= design.die.xMin():
        return "west"
    if box.xMax() >= design.die.xMax():
        return "east"
    return "inside"


def signal_ports(design):
    return [bterm for bterm in design.block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def check_utilization(check, design, level):
    area = 0
    for inst in design.insts:
        # fill after routing is not utilization
        if inst.getMaster().getName().startswith("FILLER"):
            continue
        box = inst.getBBox()
        area += box.getDX() * box.getDY()
    core = design.core.dx() * design.core.dy()
    utilization = 100.0 * area / core
    low, high = level["utilization_range"]
    check.item("utilization", low <= utilization <= high,
               f"{utilization:.1f}% of the core in cells, taps and macros; target {level['utilization_pct']:.0f}%, "
               f"{low:.0f}% to {high:.0f}% after taps and repair buffers")

    with open("flow/accum/floorplan.tcl") as source:
        found = re.findall(r"^\s*set utilization ([0-9.]+)", source.read(), re.M)
    if len(found) != 1:
        raise RuntimeError("flow/accum/floorplan.tcl does not set the utilization once")
    setting = 100.0 * float(found[0])
    check.item("utilization setting", abs(setting - level["utilization_pct"]) < 0.05,
               f"the floorplan sizes the outline for {setting:.1f}%")


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(first, second):
    return (min(first.xMax(), second.xMax()) > max(first.xMin(), second.xMin()) and
            min(first.yMax(), second.yMax()) > max(first.yMin(), second.yMin()))


def check_keepouts(check, design, level):
    keepout = level["keepout_um"]
    margin = int(round(keepout * design.dbu))
    rows = [row.getBBox() for row in design.block.getRows()]
    blockages = [rect(blockage.getBBox()) for blockage in design.block.getBlockages()]
    cells = [(cell.getName(), rect(cell.getBBox())) for cell in design.cells]
    worst = None
    bare = []
    for macro in design.macros:
        box = rect(macro.getBBox())
        ring = odb.Rect(box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
        has_halo = macro.getHalo() is not None
        has_blockage = any(overlaps(blockage, ring) for blockage in blockages)
        rows_cut = not any(overlaps(row, ring) for row in rows)
        if not (has_halo or has_blockage or rows_cut):
            bare.append(macro.getName())
        for name, other in cells:
            dx = max(box.xMin() - other.xMax(), other.xMin() - box.xMax(), 0)
            dy = max(box.yMin() - other.yMax(), other.yMin() - box.yMax(), 0)
            distance = design.um(max(dx, dy))
            if worst is None or distance < worst[0]:
                worst = (distance, macro.getName(), name)
    if not design.macros or worst is None:
        raise RuntimeError("no macro or no cell to measure")
    check.item("keep-outs present", not bare,
               f"{len(design.macros)} macros, each with a halo, a blockage or rows cut {keepout} um around it"
               if not bare else f"no keep-out around {', '.join(bare[:4])}")
    check.item("keep-out clearance", worst[0] >= keepout - 1e-3,
               f"nearest cell {worst[0]:.3f} um from a macro ({worst[2]} at {worst[1]}), keep-out {keepout} um")


def check_partition_pins(check, design, level):
    ports = signal_ports(design)
    elsewhere = [bterm.getName() for bterm in ports if edge_of(design, bterm) != "north"]
    check.item("pin sides", not elsewhere and ports,
               f"{len(ports)} signal pins, all on the north edge" if not elsewhere
               else f"{len(elsewhere)} pins off the north edge: {', '.join(elsewhere[:6])}")


def check_top_pins(check, design, level):
    width = design.die.dx()
    height = design.die.dy()
    groups = {
        "symbol bus, clock and reset": (re.compile(r"^(sym_|clk$|rst_n$)"), "west",
                                        lambda box: box.yMin() >= height / 2, "upper half of the west edge"),
        "rates and register port": (re.compile(r"^(rate_|reg_)"), "north",
                                    lambda box: width / 4 <= box.xMin() <= 3 * width / 4,
                                    "middle half of the north edge"),
        "test pins": (re.compile(r"^(test_mode$|scan_en$|scan_in|scan_out)"), "east",
                      lambda box: True, "east edge"),
    }
    ports = signal_ports(design)
    claimed = set()
    for name, (pattern, side, within, where) in groups.items():
        members = [bterm for bterm in ports if pattern.match(bterm.getName())]
        wrong = [bterm.getName() for bterm in members
                 if edge_of(design, bterm) != side or not within(pin_box(bterm))]
        claimed.update(bterm.getName() for bterm in members)
        check.item(f"pin sides: {name}", members and not wrong,
                   f"{len(members)} pins on the {where}" if not wrong
                   else f"{len(wrong)} of {len(members)} pins off the {where}: {', '.join(wrong[:6])}")
    stray = [bterm.getName() for bterm in ports if bterm.getName() not in claimed]
    check.item("pin sides: every port in a group", not stray,
               "no other ports" if not stray else f"{len(stray)} other ports: {' '.join(stray[:6])}")


def check_partition_orientation(check, design, level):
    middle = (design.core.xMin() + design.core.xMax()) / 2
    wrong = []
    for macro in design.macros:
        box = macro.getBBox()
        west = (box.xMin() + box.xMax()) / 2 < middle
        wanted = "MY" if west else "R0"
        if macro.getOrient() != wanted:
            wrong.append(f"{macro.getName()} {macro.getOrient()}")
    west_count = sum(1 for macro in design.macros if macro.getOrient() == "MY")
    check.item("macro orientation", design.macros and not wrong,
               f"{west_count} west macros MY, {len(design.macros) - west_count} east macros R0" if not wrong
               else f"wrong: {', '.join(wrong[:4])}")


def check_top_orientation(check, design, level):
    wrong = [f"{macro.getName()} {macro.getOrient()}" for macro in design.macros if macro.getOrient() != "R0"]
    rate = [macro for macro in design.macros if macro.getMaster().getName() == "fakeram7_256x32"]
    check.item("macro orientation", len(rate) == 1 and not wrong,
               f"{len(design.macros)} macros R0, the 256x32 unrotated with its pins west" if not wrong and rate
               else f"wrong: {', '.join(wrong[:4])}; {len(rate)} fakeram7_256x32")


def check_top_floorplan(check, design, level):
    aspect = design.die.dx() / design.die.dy()
    low, high = level["aspect"]
    check.item("die aspect", low <= aspect <= high,
               f"{design.um(design.die.dx()):.2f} x {design.um(design.die.dy()):.2f} um, {aspect:.3f}:1")
    area = design.um(design.die.dx()) * design.um(design.die.dy())
    check.item("die area", area <= level["die_area_max_um2"],
               f"{area:.0f} um2, at most {level['die_area_max_um2']:.0f} um2")
    partitions = sorted((macro for macro in design.macros if macro.getMaster().getName() == "pmon_accum"),
                        key=lambda macro: macro.getBBox().xMin())
    names = [macro.getName() for macro in partitions]
    check.item("partition order", names == [f"u_accum{index}" for index in range(4)],
               f"west to east {' '.join(names)}")
    channels = [design.um(right.getBBox().xMin() - left.getBBox().xMax())
                for left, right in zip(partitions, partitions[1:])]
    check.item("channels", channels and max(channels) <= level["channel_max_um"],
               f"{' '.join(f'{width:.3f}' for width in channels)} um, at most {level['channel_max_um']} um")
    top = max(macro.getBBox().yMax() for macro in partitions)
    strip = design.um(design.die.yMax() - top)
    check.item("north strip", strip >= level["strip_min_um"], f"{strip:.2f} um deep, at least {level['strip_min_um']} um")
    inside = 0
    for cell in design.cells:
        box = cell.getBBox()
        for left, right in zip(partitions, partitions[1:]):
            if (box.xMax() > left.getBBox().xMax() and box.xMin() < right.getBBox().xMin()
                    and box.yMin() < top):
                inside += 1
    check.item("plain channels", inside == 0, f"{inside} cells between the partitions")


# a chain from its scan_in port to the port it ends on, through buffers and partitions
def trace_chain(design, port):
    net = design.block.findBTerm(port).getNet()
    flops = []
    blocks = []
    for _ in range(100000):
        if net is None:
            raise RuntimeError(f"chain from {port} is open")
        hops = []
        pending = [net]
        while pending:
            current = pending.pop()
            for bterm in current.getBTerms():
                if bterm.getName().startswith("scan_out"):
                    hops.append(("port", bterm))
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                if inst.getMaster().isBlock() and pin.startswith("scan_in"):
                    hops.append(("block", iterm))
                elif pin == "SI" and is_scan_flop(inst):
                    hops.append(("flop", inst))
                elif is_repeater(inst):
                    pending.append(output_net(inst))
        if len(hops) != 1:
            raise RuntimeError(f"chain from {port} forks or stops after {len(flops)} flops ({len(hops)} next stages)")
        kind, target = hops[0]
        if kind == "port":
            return flops, blocks, target.getName()
        if kind == "flop":
            flops.append(target)
            net = target.findITerm("QN").getNet()
        else:
            inst = target.getInst()
            pin = target.getMTerm().getName()
            blocks.append(f"{inst.getName()}/{pin}")
            net = inst.findITerm(pin.replace("scan_in", "scan_out")).getNet()
    raise RuntimeError(f"chain from {port} does not end")


def check_scan(check, design, level):
    flops = [inst for inst in design.cells if is_flop(inst)]
    plain = [inst for inst in flops if not is_scan_flop(inst)]
    asynchronous = all(inst.getMaster().getName().startswith("DFFASR") for inst in plain)
    allowed = level["non_scan_flops"]
    check.item("scan flops", len(plain) == allowed and asynchronous,
               f"{len(flops) - len(plain)} of {len(flops)} flops scan, {len(plain)} without"
               + (f" ({', '.join(inst.getName() for inst in plain[:4])})" if plain else "")
               + (f"; {allowed} planned, the two reset synchronizers' flops" if allowed else "; none planned"))

    ports = sorted((bterm.getName() for bterm in design.block.getBTerms() if bterm.getName().startswith("scan_in")),
                   key=lambda name: int(re.search(r"\d+", name).group()))
    expected = len(level["chains"]) + 4 * level.get("partition_chains", 0)
    check.item("chain count", len(ports) == expected, f"{len(ports)} scan inputs, {expected} chains planned")

    chained = set()
    for port in ports:
        index = int(re.search(r"\d+", port).group())
        name = f"chain {index}"
        try:
            members, blocks, end = trace_chain(design, port)
        except RuntimeError as error:
            check.item(name, False, str(error))
            continue
        ends_right = end == f"scan_out[{index}]"
        if index in level["chains"]:
            domains = {clock_domain(flop) for flop in members}
            wanted = level["chains"][index]
            ok = ends_right and not blocks and domains == {wanted} and members
            seen = ", ".join(sorted(" ".join(domain) if domain else "no clock" for domain in domains))
            check.item(name, ok, f"{len(members)} flops on {seen or 'nothing'}, planned {' '.join(wanted)}, "
                       f"ends on {end}")
            chained.update(flop.getName() for flop in members)
        else:
            partition = (index - len(level["chains"])) // 4
            pin = (index - len(level["chains"])) % 4
            wanted = [f"u_accum{partition}/scan_in[{pin}]"]
            ok = ends_right and blocks == wanted and not members
            check.item(name, ok, f"through {' '.join(blocks) or 'no partition'} with {len(members)} top flops, "
                       f"ends on {end}")
    scan = [inst for inst in flops if is_scan_flop(inst)]
    missing = [inst.getName() for inst in scan if inst.getName() not in chained]
    check.item("every scan flop on a chain", not missing,
               f"{len(chained)} of {len(scan)} scan flops chained" +
               (f"; left out {', '.join(missing[:4])}" if missing else ""))


def check_layers(check, design, level):
    tech = design.db.getTech()
    top = tech.findLayer(level["max_routing_layer"]).getRoutingLevel()
    setting = design.block.getMaxRoutingLayer()
    check.item("routing layers", 0 < setting <= top and design.block.getMinRoutingLayer() >= 1,
               f"the flow routes M{design.block.getMinRoutingLayer()} to M{setting}, "
               f"at most {level['max_routing_layer']}")
    high = []
    for bterm in signal_ports(design):
        for layer in pin_layers(bterm):
            if tech.findLayer(layer).getRoutingLevel() > top:
                high.append(f"{bterm.getName()} {layer}")
    check.item("pin layers", not high, f"signal pins at most {level['max_routing_layer']}" if not high
               else f"pins above {level['max_routing_layer']}: {', '.join(high[:4])}")
    supply = {}
    for bterm in design.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply[bterm.getName()] = pin_layers(bterm)
    wanted = {level["supply_pin_layer"]}
    check.item("supply pins", len(supply) == 2 and all(layers == wanted for layers in supply.values()),
               ", ".join(f"{net} on {' '.join(sorted(layers))}" for net, layers in sorted(supply.items()))
               + f"; planned {level['supply_pin_layer']}")
    signal_high = []
    for net in design.block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getRoutingLevel() > top:
                    signal_high.append(net.getName())
    check.item("power-only layers", not signal_high,
               f"nothing but supply above {level['max_routing_layer']}" if not signal_high
               else f"signal shapes above {level['max_routing_layer']}: {', '.join(signal_high[:4])}")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed level")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--odb", help="placed database, in place of the level's own")
    args = parser.parse_args()

    if odb is None:
        command = ["openroad", "-no_init", "-no_splash", "-python", os.path.abspath(__file__)] + sys.argv[1:]
        try:
            os.execvp(command[0], command)
        except OSError as error:
            print(f"FAIL openroad: {error}")
            return 1

    level = LEVELS[args.level]
    path = args.odb or level["odb"]
    check = Check()
    print(f"{args.level}: {path}")
    try:
        design = Design(path)
    except Exception as error:
        check.item("database", False, f"could not be read ({type(error).__name__}: {error})")
        design = None
    if design is not None:
        if args.level == "pmon_accum":
            check.run("utilization", check_utilization, design, level)
            check.run("pin sides", check_partition_pins, design, level)
            check.run("macro orientation", check_partition_orientation, design, level)
        else:
            check.run("floorplan", check_top_floorplan, design, level)
            check.run("pin sides", check_top_pins, design, level)
            check.run("macro orientation", check_top_orientation, design, level)
        check.run("keep-outs", check_keepouts, design, level)
        check.run("scan", check_scan, design, level)
        check.run("layers", check_layers, design, level)
    print(f"{args.level}: {check.passed} passed, {check.failed} failed")
    return 1 if check.failed or not check.passed else 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
