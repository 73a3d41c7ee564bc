#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Check, Design, is_flop, odb

PARTITION = "pmon_accum"
PARTITION_COPIES = 4

# databases and the stage logs that built them
STAGES = {
    "place": {
        "pmon_accum": ("build/pmon_accum/3_place.odb",
                       ["floorplan", "macros", "pins", "pdn", "scan_swap", "global_place", "detail_place"]),
        "pmon": ("build/pmon/3_place.odb", ["floorplan", "pdn", "place"]),
    },
    "final": {
        "pmon_accum": ("build/pmon_accum/final/pmon_accum.odb", None),
        "pmon": ("build/pmon/final/pmon.odb", None),
    },
}

REPORTS = {
    "pmon_accum": "build/signoff/pmon_accum/report.json",
    "pmon": "build/signoff/pmon/report.json",
}

SLVT_MAX_PCT = 28.0
HOLD_MAX_PCT = 10.0
SYMBOL_STAGES_MAX = 4
IR_MAX_PCT = {"pmon_accum": 0.5, "pmon": 2.0}
IR_SUM_MAX_PCT = 2.5
SUPPLY_MV = 630.0

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
HOLD_LINE = re.compile(r"^hold: (\w+) inserted (\d+) hold cells, listed in \S+$", re.MULTILINE)
RESIZER_HOLD_LINE = re.compile(r"RSZ-0032\] Inserted (\d+) hold buffers")
# stages that insert hold cells, each of which must have logged and listed them in a final database
HOLD_STAGES = {"pmon_accum": ["cts", "global_route"], "pmon": ["cts", "global_route", "eco_route"]}
SYMBOL_PORT = re.compile(r"^sym_(valid|point\[\d+\]|err_i\[\d+\]|err_q\[\d+\])$")


def standard_cells(design):
    return [inst for inst in design.cells if not PHYSICAL_ONLY.match(inst.getMaster().getName())]


def area_um2(design, insts):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts) / design.dbu ** 2


def is_buffer(inst):
    master = inst.getMaster()
    if master.isBlock() or is_flop(inst) or re.match(r"(ICG|DHL|DLL)", master.getName()):
        return False
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return len(inputs) == 1 and len(outputs) == 1 and "INV" not in master.getName()


class Levels:
    def __init__(self, args):
        self.args = args
        self.designs = {}
        self.errors = {}
        self.extra_hold = {}

    def path(self, level):
        given = self.args.partition_odb if level == PARTITION else self.args.top_odb
        return given or STAGES[self.args.stage][level][0]

    def get(self, level):
        if level not in self.designs and level not in self.errors:
            try:
                self.designs[level] = Design(self.path(level))
                print(f"{level}: {self.path(level)}")
            except Exception as error:
                self.errors[level] = f"{self.path(level)} could not be read ({type(error).__name__}: {error})"
        if level in self.errors:
            raise RuntimeError(self.errors[level])
        return self.designs[level]

    def logs(self, level):
        given = self.args.partition_logs if level == PARTITION else self.args.top_logs
        if given is not None:
            return given
        folder = os.path.join(os.path.dirname(STAGES["place"][level][0]), "logs")
        stages = STAGES[self.args.stage][level][1]
        if stages is None:
            return sorted(glob.glob(os.path.join(folder, "*.log")))
        return [os.path.join(folder, f"{stage}.log") for stage in stages]


def check_slvt(check, levels):
    counts = {}
    for level in (PARTITION, "pmon"):
        design = levels.get(level)
        cells = standard_cells(design)
        slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
        if not cells:
            raise RuntimeError(f"{level} has no standard cells")
        counts[level] = (slvt, len(cells))
        share = 100.0 * slvt / len(cells)
        check.item(f"slvt {level}", share <= SLVT_MAX_PCT,
                   f"{share:.1f}% of {len(cells)} standard cells SLVT ({slvt}), at most {SLVT_MAX_PCT:.0f}%")
    slvt = counts["pmon"][0] + PARTITION_COPIES * counts[PARTITION][0]
    cells = counts["pmon"][1] + PARTITION_COPIES * counts[PARTITION][1]
    share = 100.0 * slvt / cells
    check.item("slvt flat", share <= SLVT_MAX_PCT,
               f"{share:.1f}% of {cells} standard cells, the top's own and four partitions")


# Every stage log in scope is read for the flow's own "hold: STAGE inserted N hold cells" lines,
# and the list of each stage named there, reports/STAGE_hold_cells.txt beside the logs folder.
# RSZ-0032 is only a lower bound, because the resizer restarts its count from zero after each
# hold buffer that it takes out again.
def hold_stages(levels, level):
    paths = levels.logs(level)
    if not paths:
        raise RuntimeError(f"no stage logs of {level}, so hold repairs cannot be counted")
    stages = {}
    resizer = 0
    folders = set()
    for path in paths:
        if not os.path.isfile(path):
            raise RuntimeError(f"stage log {path} is missing, so hold repairs cannot be counted")
        text = open(path, errors="replace").read()
        folders.add(os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(path))), "reports"))
        resizer += sum(int(count) for count in RESIZER_HOLD_LINE.findall(text))
        for stage, count in HOLD_LINE.findall(text):
            if stage in stages:
                raise RuntimeError(f"{stage} logs its hold cells twice ({path})")
            stages[stage] = {"logged": int(count)}
    if len(folders) > 1:
        raise RuntimeError(f"the stage logs of {level} come from more than one build: {' '.join(sorted(folders))}")
    folder = folders.pop() if folders else None

    # a list in scope without its log line
    scope = {os.path.splitext(os.path.basename(path))[0] for path in paths}
    for stage in sorted(scope - set(stages)):
        if folder and os.path.isfile(os.path.join(folder, f"{stage}_hold_cells.txt")):
            stages[stage] = {"logged": None}

    for stage, entry in stages.items():
        path = os.path.join(folder, f"{stage}_hold_cells.txt")
        entry["names"] = [line.strip() for line in open(path) if line.strip()] if os.path.isfile(path) else None
    return stages, resizer


def check_hold(check, levels):
    figures = {}
    for level in (PARTITION, "pmon"):
        design = levels.get(level)
        cells = standard_cells(design)
        stages, resizer = hold_stages(levels, level)
        if levels.extra_hold.get(level):
            stages["demo_bad"] = {"logged": None, "names": levels.extra_hold[level]}

        # listed against logged, stage by stage
        faults = []
        given = levels.args.partition_logs if level == PARTITION else levels.args.top_logs
        if levels.args.stage == "final" and given is None:
            faults += [f"{stage} logged no hold cells" for stage in HOLD_STAGES[level] if stage not in stages]
        parts = []
        listed = 0
        logged = 0
        for stage, entry in stages.items():
            count = len(entry["names"]) if entry["names"] is not None else None
            parts.append(f"{stage} {'no list' if count is None else count}/{'not logged' if entry['logged'] is None else entry['logged']}")
            if count is None:
                faults.append(f"{stage} has no list")
            elif entry["logged"] is None:
                faults.append(f"{stage} listed {count} cells that no log line reports")
            elif count != entry["logged"]:
                faults.append(f"{stage} listed {count}, logged {entry['logged']}")
            listed += count or 0
            logged += entry["logged"] or 0
        if resizer > logged:
            faults.append(f"RSZ-0032 reports {resizer}, more than the flow logged")
        check.item(f"hold cells listed as logged {level}", not faults,
                   f"{listed} listed, {logged} logged (listed/logged: {', '.join(parts) or 'no hold repair in scope'}); "
                   f"RSZ-0032 reports {resizer}" + (f"; {'; '.join(faults)}" if faults else ""))

        # A listed cell that a later repair removed is not in the database; every one that is must
        # be a buffer.
        names = set()
        for entry in stages.values():
            names.update(entry["names"] or [])
        held = [inst for inst in cells if inst.getName() in names]
        odd = [inst.getName() for inst in held if not is_buffer(inst)]
        check.item(f"hold cells are buffers {level}", not odd,
                   f"{len(held)} of {len(names)} listed hold cells in the database"
                   + (f"; not buffers: {' '.join(odd[:4])}" if odd else ", all buffers"))
        figures[level] = (area_um2(design, held), area_um2(design, cells), len(held))

    hold = figures["pmon"][0] + PARTITION_COPIES * figures[PARTITION][0]
    total = figures["pmon"][1] + PARTITION_COPIES * figures[PARTITION][1]
    share = 100.0 * hold / total
    check.item("hold buffer area flat", share <= HOLD_MAX_PCT,
               f"{share:.2f}% ({hold:.1f} of {total:.1f} um2; top {figures['pmon'][2]} buffers "
               f"{figures['pmon'][0]:.1f} um2, partition {figures[PARTITION][2]} buffers "
               f"{figures[PARTITION][0]:.1f} um2 each), at most {HOLD_MAX_PCT:.0f}%")


# nets reached from a net through combinational cells, and what stops the walk there
def fan_out(nets, seen):
    pending = list(nets)
    reached = []
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        reached.append(net)
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock() or is_flop(inst) or re.match(r"(ICG|DHL|DLL)", master.getName()):
                continue
            pending.extend(out.getNet() for out in inst.getITerms() if out.isOutputSignal())
    return reached


def endpoints(nets):
    flops = []
    blocks = []
    for net in nets:
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if inst.getMaster().isBlock():
                blocks.append((inst, pin))
            elif is_flop(inst) and pin == "D":
                flops.append(inst)
    return flops, blocks


def partition_registers(partition, pin, cache):
    if pin not in cache:
        bterm = partition.block.findBTerm(pin)
        if bterm is None:
            raise RuntimeError(f"the partition has no pin {pin}")
        flops, _ = endpoints(fan_out([bterm.getNet()], set()))
        cache[pin] = flops
    return cache[pin]


# register stages from a top port to the first register inside each partition it feeds
def trace_port(top, partition, bterm, cache, limit):
    reached = {}
    frontier = [bterm.getNet()]
    for stage in range(limit + 2):
        if not frontier:
            break
        flops, blocks = endpoints(fan_out(frontier, set()))
        for inst, pin in blocks:
            if inst.getMaster().getName() != PARTITION:
                continue
            if partition_registers(partition, pin, cache):
                reached.setdefault(f"{inst.getName()}/{pin}", set()).add(stage + 1)
        frontier = [iterm.getNet() for flop in flops for iterm in flop.getITerms() if iterm.isOutputSignal()]
    return reached


def check_symbol_bus(check, levels, sabotage=None):
    top = levels.get("pmon")
    partition = levels.get(PARTITION)
    if sabotage:
        sabotage(top)
    ports = sorted((bterm for bterm in top.block.getBTerms() if SYMBOL_PORT.match(bterm.getName())),
                   key=lambda bterm: bterm.getName())
    lanes_per_partition = len([bterm for bterm in partition.block.getBTerms()
                               if re.match(r"^sym_point\[\d+\]$", bterm.getName())]) // 6
    expected = 1 + PARTITION_COPIES * lanes_per_partition * 26
    check.item("symbol-bus ports", len(ports) == expected and lanes_per_partition > 0,
               f"{len(ports)} port bits, {expected} for {lanes_per_partition} lanes per partition")

    cache = {}
    counts = {}
    missing = []
    misrouted = []
    for bterm in ports:
        name = bterm.getName()
        reached = trace_port(top, partition, bterm, cache, SYMBOL_STAGES_MAX)
        if not reached:
            missing.append(name)
            continue
        counts[name] = sorted(set().union(*reached.values()))
        wanted = wanted_pins(name, lanes_per_partition)
        if set(reached) != wanted:
            misrouted.append(f"{name} to {' '.join(sorted(reached))}")

    check.item("symbol-bus bits traced", not missing,
               f"every one of {len(ports)} bits reaches a partition register" if not missing
               else f"{len(missing)} bits reach no partition register: {' '.join(missing[:6])}")
    check.item("symbol-bus lanes", not misrouted,
               "each lane reaches its own partition's pin, sym_valid all four" if not misrouted
               else f"{len(misrouted)} bits elsewhere: {'; '.join(misrouted[:3])}")
    if not counts:
        raise RuntimeError("no symbol-bus bit was traced")
    worst = max(max(stages) for stages in counts.values())
    least = min(min(stages) for stages in counts.values())
    over = [name for name, stages in counts.items() if max(stages) > SYMBOL_STAGES_MAX]
    check.item("symbol-bus stages", not over and not missing,
               f"{least} to {worst} registers from pin to lane register, L0 included, over {len(counts)} bits; "
               f"at most {SYMBOL_STAGES_MAX}" + (f"; over it: {' '.join(over[:6])}" if over else ""))
    registers = len({flop.getName() for flops in cache.values() for flop in flops})
    print(f"  {len(cache)} partition pins lead to {registers} registers")


def wanted_pins(name, lanes):
    if name == "sym_valid":
        return {f"u_accum{index}/sym_valid" for index in range(PARTITION_COPIES)}
    field, bit = re.match(r"sym_(\w+)\[(\d+)\]", name).groups()
    width = 6 if field == "point" else 10
    lane, offset = divmod(int(bit), width)
    return {f"u_accum{lane // lanes}/sym_{field}[{(lane % lanes) * width + offset}]"}


def rail_drops(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} is missing")
    report = json.load(open(path))
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise RuntimeError(f"{path} has no ir check (verdict {report.get('verdict')})")
    drops = {}
    for entry in ir.get("items", []):
        match = re.match(r"drop/(\S+)$", entry.get("name", ""))
        share = re.match(r"\s*([0-9.eE+-]+)\s*%", entry.get("text", ""))
        volts = re.search(r"([0-9.eE+-]+)\s*mV", entry.get("text", ""))
        if match and share and volts:
            drops[match.group(1)] = (float(share.group(1)), float(volts.group(1)))
        elif match:
            raise RuntimeError(f"{path}: {entry['name']} has no figure ({entry.get('status')}: {entry.get('text')})")
    figure = ir.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not drops or figure is None:
        raise RuntimeError(f"{path}: the ir check gave no drop per rail (status {ir.get('status')})")
    worst = max(share for share, _ in drops.values())
    if abs(worst - figure) > 1e-3:
        raise RuntimeError(f"{path}: the worst rail {worst} differs from ir_drop_pct {figure}")
    return drops


# The command gives each drop as a share of its own corner's supply. The limits
# are shares of 0.63 V, so the worse of that share and the drop over 0.63 V counts.
def judged_share(share, millivolts):
    return max(share, 100.0 * millivolts / SUPPLY_MV)


def check_ir(check, levels):
    drops = {}
    for level in (PARTITION, "pmon"):
        path = (levels.args.partition_report if level == PARTITION else levels.args.top_report) or REPORTS[level]
        try:
            found = rail_drops(path)
        except (RuntimeError, ValueError) as error:
            check.item(f"ir {level}", False, f"no figure: {error}")
            continue
        drops[level] = {rail: judged_share(*figures) for rail, figures in found.items()}
        for rail, (share, millivolts) in sorted(found.items()):
            check.item(f"ir {level} {rail}", drops[level][rail] <= IR_MAX_PCT[level],
                       f"{drops[level][rail]:.3f}% ({millivolts:.3g} mV of {SUPPLY_MV:.0f} mV; the report gives "
                       f"{share:.3f}%), at most {IR_MAX_PCT[level]}% ({path})")
    if len(drops) < 2:
        check.item("ir sum", False, "needs the figures of both levels")
        return
    rails = sorted(set(drops[PARTITION]) | set(drops["pmon"]))
    for rail in rails:
        if rail not in drops[PARTITION] or rail not in drops["pmon"]:
            check.item(f"ir sum {rail}", False, f"{rail} is measured at one level only")
            continue
        total = drops[PARTITION][rail] + drops["pmon"][rail]
        check.item(f"ir sum {rail}", total <= IR_SUM_MAX_PCT,
                   f"{drops[PARTITION][rail]:.3f}% + {drops['pmon'][rail]:.3f}% = {total:.3f}%, "
                   f"at most {IR_SUM_MAX_PCT}%")


# bad inputs, made in memory only, so that each check is seen to fail

def swap_to_slvt(levels):
    design = levels.get(PARTITION)
    cells = standard_cells(design)
    wanted = int(0.35 * len(cells))
    swapped = 0
    for inst in cells:
        if swapped >= wanted:
            break
        name = inst.getMaster().getName()
        if name.endswith("_SL"):
            continue
        master = design.db.findMaster(re.sub(r"_(R|L)$", "_SL", name))
        if master is not None and inst.swapMaster(master):
            swapped += 1
    print(f"demo-bad: {swapped} partition cells swapped to their SLVT masters in memory")


def add_hold_buffers(levels):
    design = levels.get(PARTITION)
    block = design.block
    master = design.db.findMaster("BUFx12f_ASAP7_75t_R")
    buffer_area = master.getWidth() * master.getHeight() / design.dbu ** 2
    limit = 0.2 * area_um2(design, standard_cells(design))
    added = 0
    for inst in list(design.cells):
        if added * buffer_area > limit:
            break
        if not is_flop(inst):
            continue
        pin = inst.findITerm("D")
        net = pin.getNet() if pin else None
        if net is None:
            continue
        buffer = odb.dbInst.create(block, master, f"hold{900000 + added}")
        buffer.setLocation(*inst.getLocation())
        buffer.setPlacementStatus("PLACED")
        fresh = odb.dbNet.create(block, f"net_demo_hold{added}")
        pin.disconnect()
        pin.connect(fresh)
        buffer.findITerm("A").connect(net)
        buffer.findITerm("Y").connect(fresh)
        added += 1
    design.cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    levels.extra_hold[PARTITION] = [f"hold{900000 + index}" for index in range(added)]
    print(f"demo-bad: {added} buffers put before partition flops in memory and listed as hold cells")


def cut_symbol_paths(top):
    block = top.block
    partition = block.findInst("u_accum2")
    pin = partition.findITerm("sym_point[7]")
    print(f"demo-bad: u_accum2/sym_point[7] disconnected from {pin.getNet().getName()} in memory")
    pin.disconnect()

    target = block.findInst("u_accum0").findITerm("sym_valid")
    net = target.getNet()
    clock = block.findBTerm("clk").getNet()
    master = top.db.findMaster("DFFHQNx1_ASAP7_75t_R")
    for index in range(2):
        flop = odb.dbInst.create(block, master, f"demo_extra_stage{index}")
        flop.setLocation(*block.findInst("u_accum0").getLocation())
        flop.setPlacementStatus("PLACED")
        fresh = odb.dbNet.create(block, f"demo_extra_stage{index}_q")
        flop.findITerm("D").connect(net)
        flop.findITerm("CLK").connect(clock)
        flop.findITerm("QN").connect(fresh)
        target.disconnect()
        target.connect(fresh)
        net = fresh
    print("demo-bad: two extra registers put before u_accum0/sym_valid in memory")


def write_bad_reports(levels):
    folder = "build/targets/ir-demo"
    os.makedirs(folder, exist_ok=True)
    drops = {PARTITION: {"VDD": 0.46, "VSS": 0.41}, "pmon": {"VDD": 2.12, "VSS": 1.87}}
    for level, rails in drops.items():
        items = [{"name": f"drop/{rail}", "status": "pass",
                  "text": f"{share:.5g} % (at most {IR_MAX_PCT[level]:.5g}), {share * 7:.3g} mV at a cell (0, 0)"}
                 for rail, share in rails.items()]
        report = {"verdict": "FAIL", "checks": {"ir": {"status": "fail", "items": items,
                  "figures": {"ir_drop_pct": {"value": max(rails.values()), "recorded": False, "scale": None}}}}}
        path = os.path.join(folder, f"{level}.json")
        json.dump(report, open(path, "w"), indent=1)
    levels.args.partition_report = os.path.join(folder, f"{PARTITION}.json")
    levels.args.top_report = os.path.join(folder, "pmon.json")
    print(f"demo-bad: hand-made reports in {folder}, shares of a 700 mV supply, top VDD 2.12%")


def main():
    parser = argparse.ArgumentParser(description="targets of both levels that sign-off does not measure")
    parser.add_argument("check", choices=["slvt", "hold", "symbol-bus", "ir", "all"])
    parser.add_argument("--stage", choices=sorted(STAGES), default="place", help="databases to read by default")
    parser.add_argument("--top-odb")
    parser.add_argument("--partition-odb")
    parser.add_argument("--top-logs", nargs="*", help="stage logs of the top database, for its hold repairs")
    parser.add_argument("--partition-logs", nargs="*", help="stage logs of the partition database")
    parser.add_argument("--top-report", help="sign-off report.json of the top")
    parser.add_argument("--partition-report", help="sign-off report.json of the partition")
    parser.add_argument("--demo-bad", action="store_true", help="spoil the input in memory, so that the check fails")
    args = parser.parse_args()

    if odb is None:
        command = ["openroad", "-no_init", "-no_splash", "-python", os.path.abspath(__file__)] + sys.argv[1:]
        try:
            os.execvp(command[0], command)
        except OSError as error:
            print(f"FAIL openroad: {error}")
            return 1

    levels = Levels(args)
    check = Check()
    chosen = ["slvt", "hold", "symbol-bus", "ir"] if args.check == "all" else [args.check]
    for name in chosen:
        if name == "slvt":
            if args.demo_bad:
                check.run("demo-bad slvt", lambda check: swap_to_slvt(levels))
            check.run("slvt", check_slvt, levels)
        elif name == "hold":
            if args.demo_bad:
                check.run("demo-bad hold", lambda check: add_hold_buffers(levels))
            check.run("hold", check_hold, levels)
        elif name == "symbol-bus":
            check.run("symbol-bus", check_symbol_bus, levels, cut_symbol_paths if args.demo_bad else None)
        else:
            if args.demo_bad:
                write_bad_reports(levels)
            check.run("ir", check_ir, levels)
    print(f"targets: {check.passed} passed, {check.failed} failed")
    return 1 if check.failed or not check.passed else 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
