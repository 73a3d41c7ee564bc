RING_ENERGY = (2, 10, 18, 26, 34, 50, 58, 74, 98)
RINGS = len(RING_ENERGY)
POINTS = 64
SNR_MAX = (1 << 24) - 1

PARTITIONS = 4

LANE_COUNT_BITS = 21
LANE_SUM_BITS = 30
LANE_SQ_BITS = 40


def mask(bits):
    return (1 << bits) - 1


def to_signed(value, bits):
    value &= mask(bits)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def bitlen(value):
    return value.bit_length()


def top16(value, length):
    if length >= 16:
        return value >> (length - 16)
    return value << (16 - length)


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        return -quotient
    return quotient


def sat12(value):
    return max(-2047, min(2047, value))


def parity(word):
    return bin(word & mask(63)).count("1") & 1


class LaneTable:
    def __init__(self):
        self.clear()

    def clear(self):
        self.count = [0] * POINTS
        self.sum_i = [0] * POINTS
        self.sum_q = [0] * POINTS
        self.sum_sq = [0] * POINTS
        self.poison = [False] * POINTS

    def add(self, point, error_i, error_q, weight=1, poison=False):
        self.count[point] = (self.count[point] + weight) & mask(LANE_COUNT_BITS)
        self.sum_i[point] = to_signed(self.sum_i[point] + weight * error_i, LANE_SUM_BITS)
        self.sum_q[point] = to_signed(self.sum_q[point] + weight * error_q, LANE_SUM_BITS)
        square = error_i * error_i + error_q * error_q
        self.sum_sq[point] = (self.sum_sq[point] + weight * square) & mask(LANE_SQ_BITS)
        self.poison[point] = self.poison[point] or poison

    def words(self, point):
        word_a = self.count[point] | (self.sum_sq[point] << 21)
        word_b = (self.sum_i[point] & mask(30)) | ((self.sum_q[point] & mask(30)) << 30)
        flip = 1 if self.poison[point] else 0
        word_a |= (parity(word_a) ^ flip) << 63
        word_b |= (parity(word_b) ^ flip) << 63
        return word_a, word_b


def partition_drain(tables, dropped=0):
    drain = []
    for point in range(POINTS):
        drain.append({
            "point": point,
            "count": sum(table.count[point] for table in tables) & mask(24),
            "sum_i": to_signed(sum(table.sum_i[point] for table in tables), 33),
            "sum_q": to_signed(sum(table.sum_q[point] for table in tables), 33),
            "sum_sq": sum(table.sum_sq[point] for table in tables) & mask(43),
            "error": any(table.poison[point] for table in tables),
            "done": point == POINTS - 1,
            "dropped": dropped if point == POINTS - 1 else 0,
        })
    for table in tables:
        table.clear()
    return drain


def merge(drain0, drain1):
    merged = []
    for word0, word1 in zip(drain0, drain1):
        merged.append({
            "n": word0["count"] + word1["count"],
            "si": word0["sum_i"] + word1["sum_i"],
            "sq": word0["sum_q"] + word1["sum_q"],
            "s2": word0["sum_sq"] + word1["sum_sq"],
            "perr": word0["error"] or word1["error"],
        })
    return merged


def variance(num, den):
    numerator_length = bitlen(num)
    denominator_length = bitlen(den)
    a = top16(num, numerator_length)
    b = top16(den, denominator_length)
    quotient = (a << 16) // b
    if quotient >= 1 << 16:
        return quotient >> 1, numerator_length - denominator_length + 1
    return quotient, numerator_length - denominator_length


def point_statistics(n, si, sq, s2, perr):
    valid = (not perr) and n >= 2
    num = max(0, n * s2 - si * si - sq * sq)
    den = n * (n - 1)
    if perr or n == 0:
        mean_i = 0
        mean_q = 0
    else:
        mean_i = sat12(trunc_div(4 * si, n))
        mean_q = sat12(trunc_div(4 * sq, n))
    if not valid or num == 0:
        m, x = 0, 0
    else:
        m, x = variance(num, den)
    if m == 0 or x + 31 < 1:
        exponent, fraction = 0, 0
    elif x + 31 > 63:
        exponent, fraction = 63, 255
    else:
        exponent, fraction = x + 31, (m >> 7) & 255
    word = (int(valid) << 63) | (int(perr) << 62)
    word |= min(n, mask(24)) << 38
    word |= (mean_i & mask(12)) << 26
    word |= (mean_q & mask(12)) << 14
    word |= exponent << 8
    word |= fraction
    return {
        "valid": valid, "perr": perr, "n": n, "mean_i": mean_i, "mean_q": mean_q,
        "m": m, "x": x, "exponent": exponent, "fraction": fraction, "word": word,
    }


def noise_term(prior, m, x):
    if m == 0:
        return 0
    shift = x - 8
    if shift >= 0:
        return (prior * m) << shift
    return (prior * m) >> (-shift)


def ring_snrs(points, prior_table):
    weight = [0] * RINGS
    noise = [0] * RINGS
    seen = [False] * RINGS
    for point, stats in enumerate(points):
        entry = prior_table[point]
        prior = entry & 0xFFFF
        ring = (entry >> 16) & 0xF
        if ring >= RINGS or not stats["valid"]:
            continue
        weight[ring] += prior
        noise[ring] += noise_term(prior, stats["m"], stats["x"])
        seen[ring] = True
    ring_valid = [seen[r] and weight[r] > 0 for r in range(RINGS)]
    snr = []
    for r in range(RINGS):
        if not ring_valid[r]:
            snr.append(0)
        elif noise[r] == 0:
            snr.append(SNR_MAX)
        else:
            snr.append(min(SNR_MAX, (RING_ENERGY[r] * weight[r] << 28) // noise[r]))
    total_weight = sum(weight[r] for r in range(RINGS) if ring_valid[r])
    no_valid_ring = not any(ring_valid)
    if no_valid_ring:
        effective = 0
    else:
        effective = sum(weight[r] * snr[r] for r in range(RINGS) if ring_valid[r]) // total_weight
    return {
        "weight": weight, "noise": noise, "ring_valid": ring_valid, "snr": snr,
        "effective": effective, "no_valid_ring": no_valid_ring,
    }


def log_snr(effective):
    if effective == 0:
        return 0
    exponent = bitlen(effective) - 1
    fraction = ((effective << 8) >> exponent) & 255
    return 256 * exponent + fraction


def rate(effective, no_valid_ring, rate_table, entropy):
    if no_valid_ring:
        return 0
    x = min(max(log_snr(effective) - 2048, 0), 1984)
    j = min(x >> 6, 30)
    fraction = x - 64 * j
    r0 = rate_table[32 * entropy + j] & 0xFFFF
    r1 = rate_table[32 * entropy + j + 1] & 0xFFFF
    return r0 + ((r1 - r0) * fraction) // 64


def polarization(drain0, drain1, prior_table, rate_table, entropy):
    merged = merge(drain0, drain1)
    points = [point_statistics(p["n"], p["si"], p["sq"], p["s2"], p["perr"]) for p in merged]
    rings = ring_snrs(points, prior_table)
    return {
        "points": points,
        "rings": rings,
        "rate": rate(rings["effective"], rings["no_valid_ring"], rate_table, entropy),
        "symbols": sum(p["n"] for p in merged) & mask(25),
        "dropped": (drain0[-1]["dropped"] + drain1[-1]["dropped"]) & mask(11),
        "perr": any(p["perr"] for p in merged),
    }


def window(lane_symbols, prior_table, rate_table, entropy, armed=None, dropped=None):
    """lane_symbols[lane] lists (point, error_i, error_q, weight) in time order,
    lanes of partition k at k*LANES upward. armed maps a lane to the point of
    its armed injection, and the lane's first symbol on that point is poisoned.
    dropped gives the lane symbols dropped by each partition's drain."""
    armed = dict(armed or {})
    dropped = dropped or [0] * PARTITIONS
    lanes = len(lane_symbols) // PARTITIONS
    tables = [LaneTable() for _ in lane_symbols]
    for lane, symbols in enumerate(lane_symbols):
        for point, error_i, error_q, weight in symbols:
            poison = armed.get(lane) == point
            if poison:
                del armed[lane]
            tables[lane].add(point, error_i, error_q, weight, poison)
    drains = [
        partition_drain(tables[k * lanes:(k + 1) * lanes], dropped[k])
        for k in range(PARTITIONS)
    ]
    x = polarization(drains[0], drains[1], prior_table, rate_table, entropy)
    y = polarization(drains[2], drains[3], prior_table, rate_table, entropy)
    return {"x": x, "y": y, "drains": drains, "armed": armed}


def registers(result):
    x, y = result["x"], result["y"]
    status = int(x["rings"]["no_valid_ring"]) | int(y["rings"]["no_valid_ring"]) << 1
    status |= int(x["perr"]) << 2 | int(y["perr"]) << 3
    rings_x = [(int(v) << 31) | s for v, s in zip(x["rings"]["ring_valid"], x["rings"]["snr"])]
    rings_y = [(int(v) << 31) | s for v, s in zip(y["rings"]["ring_valid"], y["rings"]["snr"])]
    return {
        "RATE": x["rate"] | y["rate"] << 16,
        "STATUS": status,
        "SYMBOLS_X": x["symbols"],
        "SYMBOLS_Y": y["symbols"],
        "DROPPED_X": x["dropped"],
        "DROPPED_Y": y["dropped"],
        "SNR_EFF_X": x["rings"]["effective"],
        "SNR_EFF_Y": y["rings"]["effective"],
        "RING_X": rings_x,
        "RING_Y": rings_y,
        "RESULT": [p["word"] for p in x["points"]] + [p["word"] for p in y["points"]],
    }
