import json
import math
import pathlib
import random
import re
import sys

import pmon_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
VECTORS = ROOT / "tb" / "vectors"
COMMAND = "python3 model/make_vectors.py"
MAGIC = 0x504D4F4E

PATTERN_WORDS = 2048
PATTERN_LIMIT = 12
PATTERN_MAGIC_ADDRESS = 0x6000
ARMED_OFFSET = 448
SCENARIO_WORDS = 512
SCENARIO_LIMIT = 16
RUN_MAGIC_ADDRESS = 0x2000
TABLE_MAGIC_ADDRESS = 0x3FE
RATE_TABLE_BASE = 0x100


def package_lanes():
    text = (ROOT / "rtl" / "pmon_pkg.sv").read_text()
    found = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", text)
    if not found:
        sys.exit("LANES not found in rtl/pmon_pkg.sv")
    return int(found[1])


LANES = package_lanes()
TOP_LANES = model.PARTITIONS * LANES


def lane_number(name):
    if isinstance(name, int):
        return name
    half = {"x": 0, "y": 2 * LANES}[name[0]]
    index = int(name[1:])
    if index >= 2 * LANES:
        sys.exit(f"lane {name} does not exist with {LANES} lanes a partition")
    return half + index


def pol_lanes(pol):
    first = 0 if pol == "x" else 2 * LANES
    return range(first, first + 2 * LANES)

MODES = {"none": 0, "periodic": 1, "burst": 2}


def constellation():
    rings = []
    for point in range(model.POINTS):
        level_i = 2 * (point >> 3) - 7
        level_q = 2 * (point & 7) - 7
        rings.append(model.RING_ENERGY.index(level_i * level_i + level_q * level_q))
    return rings


RING_OF_POINT = constellation()


def shaping_weights(lam):
    return [math.exp(-lam * model.RING_ENERGY[RING_OF_POINT[p]]) for p in range(model.POINTS)]


def make_prior_table(spec):
    generator = random.Random(spec["seed"])
    weights = shaping_weights(spec["lambda"])
    total = sum(weights)
    table = []
    for point in range(model.POINTS):
        prior = int(spec["total"] * weights[point] / total)
        prior = spec.get("prior", {}).get(str(point), prior)
        ring = spec.get("ring", {}).get(str(point), RING_OF_POINT[point])
        spare = generator.randrange(256) if spec["spare"] else 0
        table.append(prior | ring << 16 | spare << 20)
    return table


def make_rate_table(spec):
    generator = random.Random(spec["seed"])
    table = []
    if spec["kind"] == "capacity":
        for entropy in spec["entropy"]:
            for j in range(32):
                bits = entropy * math.log2(1.0 + 2.0 ** (j / 4.0)) / math.log2(1.0 + 2.0 ** (31 / 4.0))
                table.append(round(4096 * bits) | generator.randrange(1 << 16) << 16)
    else:
        table = [generator.randrange(1 << 32) for _ in range(256)]
    return table


def clip10(value):
    return max(-512, min(511, value))


def draw_error(generator, group, point, axis):
    if "axes" in group:
        group = group["axes"][axis]
    if "uniform" in group:
        low, high = group["uniform"]
        return generator.randint(low, high)
    if "choice" in group:
        return generator.choice(group["choice"])
    ring = RING_OF_POINT[point]
    if "snr" in group:
        sigma = math.sqrt(model.RING_ENERGY[ring] * 4096 / (2.0 * group["snr"][ring]))
    else:
        sigma = group["sigma"][ring]
    return clip10(round(generator.gauss(group.get("bias", [0, 0])[axis], sigma)))


def draw_point(generator, group, lane_exclude):
    if "points" in group:
        choices = [p for p in group["points"] if p not in lane_exclude]
        return generator.choice(choices)
    weights = shaping_weights(group["lambda"])
    excluded = set(group.get("exclude", [])) | lane_exclude
    for point in excluded:
        weights[point] = 0.0
    return generator.choices(range(model.POINTS), weights)[0]


def valid_mask(spec, generator):
    valid = spec["valid"]
    if valid == "all":
        return [1] * 64
    if "density" in valid:
        return [1 if generator.random() < valid["density"] else 0 for _ in range(64)]
    if "invalid" in valid:
        return [0 if c in valid["invalid"] else 1 for c in range(64)]
    return [1 if c in valid["cycles"] else 0 for c in range(64)]


def make_pattern(spec):
    generator = random.Random(spec["seed"])
    valid = valid_mask(spec, generator)
    group_of_lane = {}
    for group in spec["groups"]:
        lanes = [lane_number(name) for name in group["lanes"]] if "lanes" in group else pol_lanes(group["pol"])
        for lane in lanes:
            group_of_lane[lane] = group

    fixed = {}
    grid = spec.get("grid")
    if grid:
        for pol in ("x", "y"):
            points = grid[pol]
            group = group_of_lane[pol_lanes(pol)[0]]
            group["exclude"] = sorted(set(group.get("exclude", [])) | set(points))
            for i, lane in enumerate(pol_lanes(pol)):
                if grid["present"]:
                    fixed[(3 + i, lane)] = [points[i]]
                    fixed[(40 + i, lane)] = [points[i]]
                else:
                    for j, point in enumerate(points):
                        if j != i:
                            fixed[(2 * ((j - i) % len(points)), lane)] = [point]
    for lane, point in spec.get("constant", {}).items():
        for cycle in range(64):
            fixed[(cycle, lane_number(lane))] = [point]
    letters = spec.get("letters", {})
    for lane, motif in spec.get("motifs", {}).items():
        if len(motif) != 64:
            sys.exit(f"pattern {spec['name']}: motif of lane {lane} is not 64 cycles long")
        for cycle, letter in enumerate(motif):
            if letter != ".":
                fixed[(cycle, lane_number(lane))] = [letters[letter]]
    for entry in spec.get("set", []):
        fixed[(entry[0], lane_number(entry[1]))] = entry[2:]
    for slots in spec.get("slots", []):
        places = [
            (cycle, lane_number(lane))
            for cycle in range(slots["cycles"][0], slots["cycles"][1] + 1)
            for lane in slots["lanes"]
        ]
        if len(places) != len(slots["symbols"]):
            sys.exit(f"pattern {spec['name']}: {len(slots['symbols'])} symbols for {len(places)} slots")
        for place, symbol in zip(places, slots["symbols"]):
            fixed[place] = symbol

    lane_exclude = {}
    for entry in spec.get("set", []):
        lane_exclude.setdefault(lane_number(entry[1]), set()).add(entry[2])

    cycles = []
    for cycle in range(64):
        lanes = []
        for lane in range(TOP_LANES):
            group = group_of_lane[lane]
            entry = fixed.get((cycle, lane))
            if entry is None:
                point = draw_point(generator, group, lane_exclude.get(lane, set()))
                entry = [point]
            point = entry[0]
            error_i = entry[1] if len(entry) > 1 else draw_error(generator, group, point, 0)
            error_q = entry[2] if len(entry) > 2 else draw_error(generator, group, point, 1)
            lanes.append((point, clip10(error_i), clip10(error_q)))
        cycles.append((valid[cycle], lanes))
    return cycles


def pattern_word(valid, point, error_i, error_q):
    return valid << 26 | point << 20 | (error_i & 0x3FF) << 10 | (error_q & 0x3FF)


def effective_window(raw):
    return min(max(raw & 0x1FFFFF, 4096), 1 << 20)


def lane_symbols(pattern, mode, repeat):
    symbols = [[] for _ in range(TOP_LANES)]
    if mode == "none":
        return symbols
    for valid, lanes in pattern:
        if valid:
            for lane, (point, error_i, error_q) in enumerate(lanes):
                symbols[lane].append((point, error_i, error_q, repeat))
    return symbols


def build_run(case, patterns, pattern_index, priors, prior_index, rates, rate_index):
    blocks = []
    leftover = {}
    for number, scenario in enumerate(case["scenarios"]):
        setting = dict(case.get("defaults", {}))
        setting.update(scenario)
        mode = setting.get("mode", "periodic")
        window_raw = setting["window"]
        window = effective_window(window_raw)
        entropy_raw = setting["entropy"]
        entropy = entropy_raw & 7
        pattern_name = setting.get("pattern")
        pattern = patterns[pattern_name] if pattern_name else None
        valid_count = sum(valid for valid, _ in pattern) if pattern else 0
        if mode == "periodic":
            if (window - 64) % 64:
                sys.exit(f"{case['run']}: window {window} is not a multiple of 64")
            repeat = (window - 64) // 64
            dropped = [LANES * valid_count] * model.PARTITIONS
        else:
            repeat = setting.get("repeat", 1) if mode == "burst" else 0
            dropped = [0] * model.PARTITIONS
        armed_list = [(lane_number(lane), point) for lane, point in setting.get("armed", [])]
        armed = dict(leftover) if setting.get("carry") else {}
        for lane, point in armed_list:
            armed[lane] = point
        if setting.get("disarmed"):
            armed = {}
        prior_table = priors[prior_index[setting["prior"]]]
        rate_table = rates[rate_index[setting["rate"]]]
        outcome = model.window(
            lane_symbols(pattern, mode, repeat), prior_table, rate_table, entropy, armed, dropped
        )
        leftover = outcome["armed"]
        expected = model.registers(outcome)

        words = {}
        words[0] = pattern_index[pattern_name] if pattern_name else 0
        words[1] = MODES[mode]
        words[2] = repeat
        words[3] = window
        words[4] = entropy
        words[5] = prior_index[setting["prior"]]
        words[6] = rate_index[setting["rate"]]
        words[7] = len(armed_list)
        for k, (lane, point) in enumerate(armed_list):
            words[ARMED_OFFSET + k] = lane << 8 | point
        check = setting.get("check")
        if check == "all":
            listed = list(range(2 * model.POINTS))
        elif check:
            listed = [p for p in check.get("x", [])] + [model.POINTS + p for p in check.get("y", [])]
        else:
            listed = []
        words[16] = int(check is not None)
        words[21] = len(listed)
        for k, index in enumerate(listed):
            words[320 + k] = index
        words[17] = int(bool(setting.get("carry")))
        words[18] = int(bool(setting.get("disarmed")))
        words[19] = window_raw
        words[20] = entropy_raw
        words[32] = expected["RATE"]
        words[33] = expected["STATUS"]
        words[34] = expected["SYMBOLS_X"]
        words[35] = expected["SYMBOLS_Y"]
        words[36] = expected["DROPPED_X"]
        words[37] = expected["DROPPED_Y"]
        words[38] = expected["SNR_EFF_X"]
        words[39] = expected["SNR_EFF_Y"]
        for r in range(model.RINGS):
            words[40 + r] = expected["RING_X"][r]
            words[49 + r] = expected["RING_Y"][r]
        for index in listed:
            word = expected["RESULT"][index]
            words[64 + 2 * index] = word & 0xFFFFFFFF
            words[65 + 2 * index] = word >> 32
        blocks.append((number, setting.get("name", str(number)), words))
    return blocks


def header(case_file):
    return (
        f"// generated by {COMMAND} from {case_file}; "
        "do not edit, change the case and generate again\n"
    )


def write_hex(path, case_file, sections):
    lines = [header(case_file)]
    for comment, base, words in sections:
        if comment:
            lines.append(f"// {comment}\n")
        if not isinstance(words, dict):
            words = dict(enumerate(words))
        following = None
        for offset in sorted(words):
            if offset != following:
                lines.append(f"@{base + offset:x}\n")
            lines.append(f"{words[offset]:08x}\n")
            following = offset + 1
    path.write_text("".join(lines))


def main():
    tables = json.loads((CASES / "tables.json").read_text())
    priors = [make_prior_table(spec) for spec in tables["priors"]]
    prior_index = {spec["name"]: k for k, spec in enumerate(tables["priors"])}
    rates = [make_rate_table(spec) for spec in tables["rates"]]
    rate_index = {spec["name"]: k for k, spec in enumerate(tables["rates"])}

    sections = []
    for k, table in enumerate(priors):
        sections.append((f"prior table {tables['priors'][k]['name']}", k * 64, table))
    for k, table in enumerate(rates):
        sections.append((f"rate table {tables['rates'][k]['name']}", RATE_TABLE_BASE + k * 256, table))
    sections.append(("lanes a partition and check word", TABLE_MAGIC_ADDRESS, [LANES, MAGIC]))
    VECTORS.mkdir(parents=True, exist_ok=True)
    write_hex(VECTORS / "tables.hex", "tests/cases/tables.json", sections)

    pattern_specs = json.loads((CASES / "patterns.json").read_text())["patterns"]
    if len(pattern_specs) > PATTERN_LIMIT:
        sys.exit("too many patterns")
    patterns = {spec["name"]: make_pattern(spec) for spec in pattern_specs}
    pattern_index = {spec["name"]: k for k, spec in enumerate(pattern_specs)}
    sections = []
    for k, spec in enumerate(pattern_specs):
        words = []
        for valid, lanes in patterns[spec["name"]]:
            words.extend(pattern_word(valid, *symbol) for symbol in lanes)
        sections.append((f"pattern {spec['name']}", k * PATTERN_WORDS, words))
    sections.append(("check word", PATTERN_MAGIC_ADDRESS, [MAGIC]))
    write_hex(VECTORS / "patterns.hex", "tests/cases/patterns.json", sections)

    for case_path in sorted(CASES.glob("*.json")):
        if case_path.name in ("tables.json", "patterns.json"):
            continue
        case = json.loads(case_path.read_text())
        blocks = build_run(case, patterns, pattern_index, priors, prior_index, rates, rate_index)
        if len(blocks) > SCENARIO_LIMIT:
            sys.exit(f"{case_path.name}: too many scenarios")
        sections = []
        for number, name, words in blocks:
            sections.append((f"scenario {number} {name}", number * SCENARIO_WORDS, words))
        sections.append(("check word and scenario count", RUN_MAGIC_ADDRESS, [MAGIC, len(blocks)]))
        write_hex(VECTORS / f"{case['run']}.hex", f"tests/cases/{case_path.name}", sections)


if __name__ == "__main__":
    main()
