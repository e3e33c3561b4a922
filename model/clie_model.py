from dataclasses import dataclass

CARRIERS = 8
PORTS = 8
PAIRS = [(a, b) for a in range(PORTS) for b in range(a, PORTS)]
QUADS = 9
SUBCARRIERS = 12
MAX_PRBS = 6
MAX_GROUPS = 48
BANK_WORDS = MAX_PRBS * len(PAIRS)
TABLE_WORDS = MAX_GROUPS * QUADS

RECIPROCALS = {2: 65536, 3: 16384, 4: 6554, 5: 3277, 6: 1872}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


# configuration and framing

@dataclass(frozen=True)
class SlotConfig:
    enable: bool
    symbols: int
    prbs: tuple
    groups: int
    decays: tuple
    shift: int

    @property
    def length(self):
        return SUBCARRIERS * self.symbols * sum(self.prbs)

    @property
    def active(self):
        return self.enable and self.length > 0


RESET_REGISTERS = (0x0C3066E0, 0x01000100)


def decode_config(cfg0, cfg1):
    groups = (cfg0 >> 16) & 0x3F
    if groups == 0 or groups > MAX_GROUPS:
        groups = MAX_GROUPS
    return SlotConfig(
        enable=bool(cfg0 & 1),
        symbols=(cfg0 >> 4) & 0xF,
        prbs=(min((cfg0 >> 8) & 7, MAX_PRBS), min((cfg0 >> 12) & 7, MAX_PRBS)),
        groups=groups,
        decays=(cfg1 & 0xFFF, (cfg1 >> 16) & 0xFFF),
        shift=(cfg0 >> 24) & 0xF,
    )


def encode_config(symbols, prbs, groups, shift, decays, enable=True):
    fields = [(symbols, 4), (prbs[0], 3), (prbs[1], 3), (groups, 6), (shift, 4), (decays[0], 12), (decays[1], 12)]
    for value, bits in fields:
        if not 0 <= value < 1 << bits:
            raise ValueError(f"{value} does not fit a {bits}-bit field")
    cfg0 = int(enable) | symbols << 4 | prbs[0] << 8 | prbs[1] << 12 | groups << 16 | shift << 24
    cfg1 = decays[0] | decays[1] << 16
    return cfg0, cfg1


def beat_position(config, index):
    per_symbol = SUBCARRIERS * sum(config.prbs)
    symbol, offset = divmod(index, per_symbol)
    edge = 0
    if offset >= SUBCARRIERS * config.prbs[0]:
        edge = 1
        offset -= SUBCARRIERS * config.prbs[0]
    prb, subcarrier = divmod(offset, SUBCARRIERS)
    return symbol, edge, prb, subcarrier


WRITE = "write"
ALIGN = "align"


# A stream item is a beat (tag, data), a register write (WRITE, k, (cfg0, cfg1)) or a CARRIER_ALIGN write
# (ALIGN, mask), in bus order.
def frame(beats, registers):
    registers = list(registers)
    slots = [[] for _ in range(CARRIERS)]
    open_slots = [None] * CARRIERS

    for item in beats:
        if item[0] == WRITE:
            registers[item[1]] = item[2]
            continue
        if item[0] == ALIGN:
            for k in range(CARRIERS):
                if item[1] >> k & 1:
                    open_slots[k] = None
            continue

        tag, data = item
        if open_slots[tag] is None:
            config = decode_config(*registers[tag])

            # a zero-length slot keeps the count at zero, so every beat re-reads the registers
            if config.length == 0:
                continue
            open_slots[tag] = (config, [])

        config, taken = open_slots[tag]
        taken.append(data)
        if len(taken) == config.length:
            slots[tag].append((config, taken))
            open_slots[tag] = None

    return slots


# covariance products and accumulation

def unpack_beat(data):
    ports = []
    for a in range(PORTS):
        word = data >> (32 * a)
        ports.append((signed(word, 16), signed(word >> 16, 16)))
    return ports


def pack_beat(ports):
    data = 0
    for a, (i, q) in enumerate(ports):
        data |= ((i & 0xFFFF) | (q & 0xFFFF) << 16) << (32 * a)
    return data


def product(xa, xb):
    ia, qa = xa
    ib, qb = xb
    re = ia * ib + qa * qb
    im = qa * ib - ia * qb
    return (re + 256) >> 9, (im + 256) >> 9


def ring(prb_beats):
    sums = [[0, 0] for _ in PAIRS]
    for data in prb_beats:
        ports = unpack_beat(data)
        for pair, (a, b) in enumerate(PAIRS):
            re, im = product(ports[a], ports[b])
            sums[pair][0] += re
            sums[pair][1] += im

    for i, q in sums:
        if max(abs(i), abs(q)) >= 1 << 27:
            raise OverflowError("PRB sum exceeds 28 bits")
    return [tuple(pair_sum) for pair_sum in sums]


def accumulate(bank, prb, sums, symbol):
    for pair, (i, q) in enumerate(sums):
        address = prb * len(PAIRS) + pair
        if symbol == 0:
            bank[address] = (i, q)
        else:
            old_i, old_q = bank[address]
            bank[address] = (saturate(old_i + i, 32), saturate(old_q + q, 32))


def accumulate_slot(config, beats):
    banks = [[(0, 0)] * BANK_WORDS for _ in range(2)]
    for start in range(0, config.length, SUBCARRIERS):
        symbol, edge, prb, _ = beat_position(config, start)
        accumulate(banks[edge], prb, ring(beats[start:start + SUBCARRIERS]), symbol)
    return banks


# decay fit

def magnitude(i, q):
    large = max(abs(i), abs(q))
    small = min(abs(i), abs(q))
    return large + (small >> 1)


def log2_fixed(m):
    if m == 0:
        return 0
    k = m.bit_length() - 1
    return 256 * k + (((m << 8) >> k) & 255)


def slope(levels, decay):
    n = len(levels)
    if n == 1:
        return -decay
    num = sum((2 * r - (n - 1)) * level for r, level in enumerate(levels))
    return min(0, (num * RECIPROCALS[n]) >> 16)


def fit(bank, prbs, decay):
    if prbs == 0:
        return None
    fits = []
    for pair in range(len(PAIRS)):
        words = [bank[r * len(PAIRS) + pair] for r in range(prbs)]
        levels = [log2_fixed(magnitude(i, q)) for i, q in words]
        fits.append((slope(levels, decay), words[-1]))
    return fits


def fit_slot(config, beats):
    banks = accumulate_slot(config, beats)
    return [fit(banks[edge], config.prbs[edge], config.decays[edge]) for edge in (0, 1)]


# interpolation and output

def exp2_approx(u):
    return 512 - (u & 255), 9 + min(u >> 8, 31)


def interpolate(fits, groups):
    sums = []
    for g in range(groups):
        distances = (2 * g + 1, 2 * (groups - 1 - g) + 1)
        row = []
        for pair in range(len(PAIRS)):
            total_i = 0
            total_q = 0
            for edge in (0, 1):
                if fits[edge] is None:
                    continue
                edge_slope, (ref_i, ref_q) = fits[edge][pair]
                mant, exponent = exp2_approx(-edge_slope * distances[edge])
                total_i += (ref_i * mant) >> exponent
                total_q += (ref_q * mant) >> exponent
            row.append((total_i, total_q))
        sums.append(row)
    return sums


def output(value, shift):
    if shift:
        value = (value + (1 << (shift - 1))) >> shift
    return saturate(value, 16)


def table(sums, shift):
    words = [0] * TABLE_WORDS
    for g, row in enumerate(sums):
        for quad in range(QUADS):
            word = 0
            for j in range(4):
                i, q = row[4 * quad + j]
                lane = (output(i, shift) & 0xFFFF) | (output(q, shift) & 0xFFFF) << 16
                word |= lane << (32 * j)
            words[g * QUADS + quad] = word
    return words


def run_slot(config, beats):
    return table(interpolate(fit_slot(config, beats), config.groups), config.shift)


def carrier_tables(beats, registers):
    return [[run_slot(config, data) if config.active else None for config, data in slots]
            for slots in frame(beats, registers)]
