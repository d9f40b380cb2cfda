import math
import random
from collections import deque

LANES = 4
MAX_OUTSTANDING = 32
HISTORY_ROWS = 256
QP_MAX = 51

SCALE = [26214, 23302, 20560, 18396, 16384, 14564]
LAST_GROUP = [0, 1, 2, 3, 4, 4, 5, 5, 6, 6, 6, 6, 7, 7, 7, 7,
              8, 8, 8, 8, 8, 8, 8, 8, 9, 9, 9, 9, 9, 9, 9, 9]

RATIO_ONE = 0x4000
RATIO_MIN = 0x1000
RATIO_MAX = 0xFFFF
ESTIMATE_MAX = 0xFFFFF
COUNT_MASK = (1 << 22) - 1

COUNT_NAMES = ["nz", "gt1", "gt2", "rem", "sig", "csbf", "last", "blk"]

# REGISTERS
REGISTERS = {
    "ID": 0x00,
    "WEIGHT0": 0x01,
    "WEIGHT1": 0x02,
    "QUANT": 0x03,
    "BUFFER_SIZE": 0x04,
    "TARGET_LEVEL": 0x05,
    "GAIN": 0x06,
    "FULLNESS": 0x10,
    "COUNTERS": 0x11,
}
REGISTER_ID = 0x52430002
WRITABLE = {
    0x01: 0xFFFFFFFF,
    0x02: 0xFFFFFFFF,
    0x03: 0x1FF,
    0x04: 0xFFFFFFF,
    0x05: 0xFFFFFFF,
    0x06: 0xF,
}
REGISTER_RESET = {
    0x01: 0x10101018,
    0x02: 0x1010100C,
    0x03: 171,
    0x04: 2000000,
    0x05: 1000000,
    0x06: 3,
}

# TUSER FIELDS
TUSER_BLOCK_FIRST = 0x01
TUSER_FRAME_FIRST = 0x20
COMP_Y = 0
COMP_CB = 1
COMP_CR = 2


# SCAN ORDER

def diag_scan(n):
    order = []
    for d in range(2 * n - 1):
        for y in range(d, -1, -1):
            x = d - y
            if x < n and y < n:
                order.append((x, y))
    return order


_GROUP_CACHE = {}


def scan_groups(n):
    """Positions (x, y) of an n x n block, by group index and then scan index in the group."""
    if n not in _GROUP_CACHE:
        inner = diag_scan(4)
        _GROUP_CACHE[n] = [[(gx * 4 + px, gy * 4 + py) for px, py in inner]
                           for gx, gy in diag_scan(n // 4)]
    return _GROUP_CACHE[n]


# QUANTIZER

def quantize(coef, qp, log2_size, deadzone):
    """Level magnitude of one coefficient. The sign is dropped because no count uses it."""
    qbits = 21 + qp // 6 - log2_size
    return (abs(coef) * SCALE[qp % 6] + (deadzone << (qbits - 9))) >> qbits


def lane_qps(base_qp, lanes=LANES):
    base = min(base_qp, QP_MAX)
    centre = (lanes - 1) // 2
    return [min(max(base + i - centre, 0), QP_MAX) for i in range(lanes)]


def quantize_block(block, qp, log2_size, deadzone):
    qbits = 21 + qp // 6 - log2_size
    scale = SCALE[qp % 6]
    rounding = deadzone << (qbits - 9)
    return [[(abs(c) * scale + rounding) >> qbits for c in line] for line in block]


# LEVEL STATISTICS

def _last_length(v):
    g = LAST_GROUP[v]
    return g + 1 + ((g >> 1) - 1 if g > 3 else 0)


def remainder_length(level, rice):
    q = (level - 3) >> rice
    if q < 4:
        return q + 1 + rice
    return 3 + 2 * (q - 3).bit_length() + rice


def block_counts(levels, log2_size):
    n = 1 << log2_size
    groups = scan_groups(n)
    nz = gt1 = gt2 = rem = sig = csbf = last = 0
    last_group = -1

    for g in range(len(groups) - 1, -1, -1):
        positions = groups[g]
        rice = 0
        coded = False
        for p in range(15, -1, -1):
            x, y = positions[p]
            level = abs(levels[y][x])
            if level == 0:
                continue
            coded = True
            nz += 1
            if level > 1:
                gt1 += 1
            if level > 2:
                gt2 += 1
            if level >= 3:
                rem += remainder_length(level, rice)
            if level > (3 << rice):
                rice = min(rice + 1, 4)
            if last_group < 0:
                last_group = g
                sig += p
                last = _last_length(x) + _last_length(y)
        if coded and g != last_group:
            sig += 16

    if last_group > 0:
        csbf = last_group - 1
    return [nz, gt1, gt2, rem, sig, csbf, last, 1]


# PAIR STREAM

def pack_position(x, y):
    return (y << 5) | x


def block_pairs(block, log2_size):
    """Pairs (coef0, coef1, pos0, pos1, idx0, group_first, group_last, block_first, block_last)."""
    n = 1 << log2_size
    groups = scan_groups(n)
    pairs = []
    for g in range(len(groups) - 1, -1, -1):
        positions = groups[g]
        for p in range(8):
            idx0 = 15 - 2 * p
            x0, y0 = positions[idx0]
            x1, y1 = positions[idx0 - 1]
            pairs.append((block[y0][x0], block[y1][x1],
                          pack_position(x0, y0), pack_position(x1, y1), idx0,
                          int(p == 0), int(p == 7),
                          int(g == len(groups) - 1 and p == 0), int(g == 0 and p == 7)))
    return pairs


def pack_pair(pair, log2_size, row_last=0):
    """Pair bundle as on the pair stream. The flags end at bit 62, so bits 70:63 are 0."""
    coef0, coef1, pos0, pos1, idx0, group_first, group_last, block_first, block_last = pair
    return ((coef0 & 0xFFFF)
            | (coef1 & 0xFFFF) << 16
            | pos0 << 32
            | pos1 << 42
            | idx0 << 52
            | (log2_size - 2) << 56
            | group_first << 58
            | group_last << 59
            | block_first << 60
            | block_last << 61
            | row_last << 62)


def row_pair_words(blocks):
    """Packed pair stream of a row given as (log2_size, block) pairs, in processing order."""
    words = []
    for index, (log2_size, block) in enumerate(blocks):
        pairs = block_pairs(block, log2_size)
        last_block = index == len(blocks) - 1
        for p, pair in enumerate(pairs):
            words.append(pack_pair(pair, log2_size, int(last_block and p == len(pairs) - 1)))
    return words


# ROW ESTIMATE

def unpack_weights(weights):
    """Eight Q4.4 weights from a list or from the packed 64-bit word (w_k at bits 8k+7:8k)."""
    if isinstance(weights, int):
        return [(weights >> (8 * k)) & 0xFF for k in range(8)]
    return list(weights)


def row_estimate(counts_per_block, weights):
    w = unpack_weights(weights)
    totals = [0] * 8
    for counts in counts_per_block:
        for k in range(8):
            totals[k] += counts[k]
    return sum(w[k] * totals[k] for k in range(8))


def lane_row_estimates(blocks, base_qp, deadzone, weights, lanes=LANES):
    """Row estimate E of every lane for a row given as (log2_size, block) pairs."""
    estimates = []
    for qp in lane_qps(base_qp, lanes):
        counts = []
        for log2_size, block in blocks:
            if not any(any(line) for line in block):
                counts.append([0, 0, 0, 0, 0, 0, 0, 1])
                continue
            counts.append(block_counts(quantize_block(block, qp, log2_size, deadzone), log2_size))
        estimates.append(row_estimate(counts, weights))
    return estimates


# FIELD PACKING

def encode_command(row_target, height8_m1, width_m1, base_qp, hist_reset=0, epoch=0):
    return ((row_target & 0x7FFFFF)
            | (height8_m1 & 0x3FF) << 23
            | (width_m1 & 0x7F) << 33
            | (base_qp & 0x3F) << 40
            | (hist_reset & 1) << 46
            | (epoch & 1) << 47)


def decode_command(word):
    height8_m1 = (word >> 23) & 0x3FF
    height8 = height8_m1 + 1
    quarters = height8 % 4
    return {
        "row_target": word & 0x7FFFFF,
        "height8_m1": height8_m1,
        "width_m1": (word >> 33) & 0x7F,
        "base_qp": (word >> 40) & 0x3F,
        "hist_reset": (word >> 46) & 1,
        "epoch": (word >> 47) & 1,
        "rows": (height8 + 3) // 4,
        "last_quarters": quarters if quarters else 4,
        "width": ((word >> 33) & 0x7F) + 1,
    }


def row_target_bits(command, row):
    if row < command["rows"] - 1:
        return command["row_target"]
    return (command["row_target"] * command["last_quarters"]) >> 2


def make_tag(epoch, parity, row):
    return (epoch << 9) | (parity << 8) | row


def encode_decision(estimate, qp, offset, row, parity, epoch):
    return ((estimate & 0xFFFFF)
            | (qp & 0x3F) << 20
            | (offset & 0xF) << 26
            | (row & 0xFF) << 30
            | (parity & 1) << 38
            | (epoch & 1) << 39)


def decode_decision(word):
    offset = (word >> 26) & 0xF
    return {
        "estimate": word & 0xFFFFF,
        "qp": (word >> 20) & 0x3F,
        "offset": offset - 16 if offset & 8 else offset,
        "row": (word >> 30) & 0xFF,
        "parity": (word >> 38) & 1,
        "epoch": (word >> 39) & 1,
        "tag": (word >> 30) & 0x3FF,
    }


def encode_count(count, tag):
    return (count & COUNT_MASK) | (tag & 0x3FF) << 22


# CONTROLLER

class OutstandingEntry:

    def __init__(self, tag, estimate, corrected):
        self.tag = tag
        self.estimate = estimate      # E_sel, raw
        self.corrected = corrected    # C_sel
        self.excluded = False

    @property
    def row(self):
        return self.tag & 0xFF

    @property
    def parity(self):
        return (self.tag >> 8) & 1


class RateController:

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.shadow = dict(REGISTER_RESET)
        self.history = [[None] * HISTORY_ROWS for _ in range(2)]
        self.reset()

    # RESETS

    def reset(self):
        """Core reset. The ring side keeps its shadow registers and the SRAMs keep their words."""
        self.fullness = 0
        self.written_rows = [0, 0]
        self.outstanding = deque()
        self.parity = 1
        self.first_frame = True
        self.command = None
        self.config = None
        self.size = None
        self.row = 0
        self.frames = 0
        self.dropped_counts = 0
        self.discarded_beats = 0
        self.last_decision = None

    def ring_reset(self):
        self.shadow = dict(REGISTER_RESET)

    # REGISTER RING

    def write_register(self, addr, data):
        if addr in WRITABLE:
            self.shadow[addr] = data & WRITABLE[addr]

    def read_register(self, addr):
        if addr == 0x00:
            return REGISTER_ID
        if addr in WRITABLE:
            return self.shadow[addr]
        if addr == 0x10:
            return (self.fullness >> 4) & 0xFFFFFFFF
        if addr == 0x11:
            return (self.frames & 0xFFFF) | self.dropped_counts << 16 | self.discarded_beats << 24
        return 0

    @staticmethod
    def config_from(registers):
        return {
            "weights": registers[0x01] | registers[0x02] << 32,
            "deadzone": registers[0x03],
            "buffer_size": registers[0x04],
            "target_level": registers[0x05],
            "gain_shift": registers[0x06],
        }

    # FRAME START

    def frame_start(self, command):
        if isinstance(command, int):
            command = decode_command(command)
        size = (command["width_m1"], command["height8_m1"])
        hist_clear = bool(command["hist_reset"]) or self.first_frame or size != self.size

        self.parity = 0 if self.first_frame else self.parity ^ 1
        self.first_frame = False
        self.command = command
        self.size = size
        self.config = self.config_from(self.shadow)
        self.row = 0
        self.frames = (self.frames + 1) & 0xFFFF

        if hist_clear:
            self.written_rows = [0, 0]
            for entry in self.outstanding:
                entry.excluded = True
        else:
            self.written_rows[self.parity] = 0
            for entry in self.outstanding:
                if entry.parity == self.parity:
                    entry.excluded = True
        return hist_clear

    # DECISION

    def ratio(self, row):
        bank = self.parity ^ 1
        if row < self.written_rows[bank]:
            return self.history[bank][row]
        return RATIO_ONE

    def decide(self, lane_estimates):
        if self.command is None or self.row >= self.command["rows"]:
            raise RuntimeError("decision outside a frame")
        if len(self.outstanding) >= MAX_OUTSTANDING:
            raise RuntimeError("outstanding table full")

        command = self.command
        config = self.config
        row = self.row
        base = min(command["base_qp"], QP_MAX)
        qps = lane_qps(base, self.lanes)
        full = config["buffer_size"] << 4
        level = config["target_level"] << 4
        target = row_target_bits(command, row) << 4
        fullness = self.fullness

        ratio = self.ratio(row)
        corrected = [(e * ratio + 0x2000) >> 14 for e in lane_estimates]
        demand = max(target + ((level - fullness) >> config["gain_shift"]), 0)

        best = None
        for i in range(self.lanes):
            over = int(fullness + corrected[i] - target > full)
            error = abs(corrected[i] - demand)
            if best is None or (over, error) <= best[0]:
                best = ((over, error), i)
        lane = best[1]

        chosen = corrected[lane]
        self.fullness = min(max(fullness + chosen - target, 0), full)
        tag = make_tag(command["epoch"], self.parity, row)
        word = encode_decision(min(chosen >> 4, ESTIMATE_MAX), qps[lane], qps[lane] - base,
                               row, self.parity, command["epoch"])
        self.outstanding.append(OutstandingEntry(tag, lane_estimates[lane], chosen))
        self.row += 1
        self.last_decision = {
            "word": word, "lane": lane, "ratio": ratio, "corrected": corrected,
            "demand": demand, "target": target, "estimate": lane_estimates[lane],
        }
        return word

    # COUNT BOOKING

    def book_count(self, word):
        """Book one s_bits_data word. Returns False when the count is dropped."""
        count = word & COUNT_MASK
        tag = (word >> 22) & 0x3FF
        if not self.outstanding or self.outstanding[0].tag != tag:
            self.dropped_counts = min(self.dropped_counts + 1, 255)
            return False

        entry = self.outstanding.popleft()
        full = self.config["buffer_size"] << 4
        self.fullness = min(max(self.fullness + (count << 4) - entry.corrected, 0), full)

        if not entry.excluded:
            if entry.estimate == 0:
                ratio = RATIO_ONE
            else:
                ratio = max(min((count << 18) // entry.estimate, RATIO_MAX), RATIO_MIN)
            bank = entry.parity
            self.history[bank][entry.row] = ratio
            if entry.row == self.written_rows[bank]:
                self.written_rows[bank] = entry.row + 1
        return True

    @property
    def fullness_bits(self):
        return self.fullness >> 4


# STREAM

def block_beats(block, log2_size, comp):
    n = 1 << log2_size
    tuser_base = ((log2_size - 2) << 1) | (comp << 3)
    beats = []
    for j in range(n * n // 2):
        y = (2 * j) // n
        x = (2 * j) % n
        data = (block[y][x] & 0xFFFF) | (block[y][x + 1] & 0xFFFF) << 16
        tuser = tuser_base | (TUSER_BLOCK_FIRST if j == 0 else 0)
        beats.append([0, tuser, data])
    return beats


def ctu_beats(ctu, frame_first):
    beats = []
    for comp, log2_size, block in ctu:
        beats.extend(block_beats(block, log2_size, comp))
    if frame_first:
        beats[0][1] |= TUSER_FRAME_FIRST
    beats[-1][0] = 1
    return [(tlast << 40) | (tuser << 32) | data for tlast, tuser, data in beats]


def _signed16(v):
    return v - 0x10000 if v & 0x8000 else v


def ctus_from_beats(beats):
    """Split a beat stream into CTUs of (comp, log2_size, block, frame_first) tuples."""
    ctus = []
    ctu = []
    block = None
    for word in beats:
        data = word & 0xFFFFFFFF
        tuser = (word >> 32) & 0xFF
        tlast = (word >> 40) & 1
        log2_size = ((tuser >> 1) & 3) + 2
        n = 1 << log2_size
        if tuser & TUSER_BLOCK_FIRST:
            comp = (tuser >> 3) & 3
            block = {"comp": comp if comp != 3 else COMP_Y, "log2": log2_size,
                     "frame_first": bool(tuser & TUSER_FRAME_FIRST and not ctu),
                     "coef": [], "beats": n * n // 2}
            ctu.append(block)
        if block is None or block["log2"] != log2_size:
            raise ValueError("beat outside a block or size changed inside a block")
        block["coef"].extend([_signed16(data & 0xFFFF), _signed16(data >> 16)])
        if len(block["coef"]) == n * n:
            rows = [block["coef"][y * n:(y + 1) * n] for y in range(n)]
            ctu[-1] = (block["comp"], log2_size, rows, block["frame_first"])
            block = None
        if tlast:
            if block is not None:
                raise ValueError("tlast inside a block")
            ctus.append(ctu)
            ctu = []
    if ctu:
        raise ValueError("stream ends inside a CTU")
    return ctus


# CTU GENERATOR

MIXES = ["realistic", "all32", "all16", "all8", "all4", "alternate32_4", "drain"]


def _leaf_size(mix, ctu_index, last_in_row, row):
    if mix == "alternate32_4":
        return 32 if ctu_index % 2 == 0 else 4
    if mix == "drain":
        return [4, 8, 16][row % 3] if last_in_row else 32
    return {"all32": 32, "all16": 16, "all8": 8, "all4": 4}[mix]


def _coefficient_block(rng, n, amplitude, extremes):
    block = [[0] * n for _ in range(n)]
    if amplitude <= 0:
        return block
    for y in range(n):
        for x in range(n):
            spread = amplitude * math.exp(-4.0 * (x + y) / n)
            if spread < 0.05:
                continue
            magnitude = int(-spread * math.log(1.0 - rng.random()))
            if magnitude == 0:
                continue
            magnitude = min(magnitude, 32767)
            block[y][x] = magnitude if rng.random() < 0.5 else -magnitude
    if extremes and rng.random() < extremes:
        block[0][0] = -32768 if rng.random() < 0.5 else 32767
    return block


def generate_ctu(rng, mix, amplitude, visible_lines=32, ctu_index=0, last_in_row=False, row=0,
                 extremes=0.0):
    """One CTU as a list of (comp, log2_size, block) in coding order."""
    if mix == "realistic":
        activity = rng.random()
        split_chance = {32: 0.25 + 0.6 * activity, 16: 0.2 + 0.6 * activity, 8: 0.1 + 0.5 * activity}
        gain = 0.3 + 1.4 * activity
        leaf = None
    else:
        split_chance = None
        gain = 1.0
        leaf = _leaf_size(mix, ctu_index, last_in_row, row)

    blocks = []

    def luma_amplitude(n):
        return amplitude * gain * math.sqrt(8.0 / n)

    def emit(comp, n, level):
        blocks.append((comp, n.bit_length() - 1, _coefficient_block(rng, n, level, extremes)))

    def node(y0, size):
        if y0 >= visible_lines:
            return
        must_split = y0 + size > visible_lines
        if leaf is not None:
            split = size > leaf
        else:
            split = size > 4 and rng.random() < split_chance[size]
        if size > 4 and (split or must_split):
            half = size // 2
            if half == 4:
                for _ in range(4):
                    emit(COMP_Y, 4, luma_amplitude(4))
                emit(COMP_CB, 4, luma_amplitude(4) * 0.5)
                emit(COMP_CR, 4, luma_amplitude(4) * 0.5)
            else:
                for dy in (0, 0, half, half):
                    node(y0 + dy, half)
            return
        emit(COMP_Y, size, luma_amplitude(size))
        emit(COMP_CB, size // 2, luma_amplitude(size) * 0.5)
        emit(COMP_CR, size // 2, luma_amplitude(size) * 0.5)

    node(0, 32)
    return blocks


# SCENARIO

FRAME_DEFAULTS = {
    "width": 1,
    "height8_m1": 3,
    "base_qp": 30,
    "row_target": 20000,
    "hist_reset": 0,
    "epoch": 0,
    "mix": "realistic",
    "amplitude": 300,
    "zero_rows": [],
    "extremes": 0.0,
}

COUNT_DEFAULTS = {
    "factor": 1.0,
    "spread": 0.1,
    "noise": 0.03,
    "zero_count": 0,
}


def _number(value):
    return int(value, 0) if isinstance(value, str) else int(value)


def scenario_frames(scenario):
    frames = []
    for entry in scenario.get("frames", []):
        frame = dict(FRAME_DEFAULTS)
        frame.update(entry)
        for _ in range(int(entry.get("repeat", 1))):
            frames.append(dict(frame))
    return frames


def scenario_ring(scenario):
    """Ring writes as (frame, addr, data): each must be active at the start of that frame."""
    writes = []
    for entry in scenario.get("ring", []):
        addr = entry["addr"]
        addr = REGISTERS[addr] if addr in REGISTERS else _number(addr)
        writes.append((int(entry.get("frame", 0)), addr, _number(entry["data"]) & 0xFFFFFFFF))
    return writes


def generate_stream(scenario):
    """Commands, beats and the zero-row flag of every row, from the scenario's frames."""
    seed = scenario.get("seed", 1)
    commands = []
    beats = []
    zero_flags = []
    frames = scenario_frames(scenario)
    for index, frame in enumerate(frames):
        if frame.get("no_beats") and index != len(frames) - 1:
            raise ValueError("only the last frame can go without beats")
        command = encode_command(frame["row_target"], frame["height8_m1"], frame["width"] - 1,
                                 frame["base_qp"], frame["hist_reset"], frame["epoch"])
        commands.append(command)
        if frame.get("no_beats"):
            continue
        fields = decode_command(command)
        rng = random.Random("%s-frame-%d" % (seed, index))
        for row in range(fields["rows"]):
            zero = row in frame["zero_rows"]
            zero_flags.append(zero)
            last_row = row == fields["rows"] - 1
            visible = 8 * fields["last_quarters"] if last_row else 32
            for column in range(fields["width"]):
                ctu = generate_ctu(rng, frame["mix"], 0 if zero else frame["amplitude"], visible,
                                   ctu_index=column, last_in_row=column == fields["width"] - 1,
                                   row=row, extremes=frame["extremes"])
                beats.extend(ctu_beats(ctu, row == 0 and column == 0))
    return commands, beats, zero_flags


class CountPolicy:
    """Actual bits of a row: chosen lane's estimate in bits times a per-row factor, with noise."""

    def __init__(self, scenario):
        settings = dict(COUNT_DEFAULTS)
        settings.update(scenario.get("counts", {}))
        self.settings = settings
        self.rng = random.Random("%s-counts" % scenario.get("seed", 1))
        row_rng = random.Random("%s-rows" % scenario.get("seed", 1))
        self.row_factor = [settings["factor"] * (1.0 + settings["spread"] * (2 * row_rng.random() - 1))
                           for _ in range(HISTORY_ROWS)]

    def count(self, row, estimate, zero_row):
        noise = self.rng.gauss(0.0, 1.0)
        if zero_row:
            return int(self.settings["zero_count"]) & COUNT_MASK
        bits = estimate / 16.0 * self.row_factor[row] * (1.0 + self.settings["noise"] * noise)
        return min(max(int(round(bits)), 0), COUNT_MASK)


def run_model(commands, beats, ring_writes, lag, count_fn, lanes=LANES):
    """Run frames through the controller with the count-return protocol of the given lag.

    count_fn(index, decision, estimate) gives the actual bits of decision index.
    """
    if lag >= MAX_OUTSTANDING:
        raise ValueError("lag must leave room in the outstanding table")

    controller = RateController(lanes)
    ctus = ctus_from_beats(beats)
    decisions = []
    lane_rows = []
    counts = []
    words = []
    next_ctu = 0

    def book_owed(limit):
        while len(words) < limit:
            index = len(words)
            words.append(encode_count(counts[index], decode_decision(decisions[index])["tag"]))
            controller.book_count(words[-1])

    for index, command in enumerate(commands):
        for frame, addr, data in ring_writes:
            if frame == index:
                controller.write_register(addr, data)
        fields = decode_command(command)
        frame_ctus = fields["rows"] * fields["width"]
        if next_ctu + frame_ctus > len(ctus):
            break
        if not ctus[next_ctu][0][3]:
            raise ValueError("frame %d does not begin with frame_first" % index)
        controller.frame_start(command)
        config = controller.config

        for row in range(fields["rows"]):
            blocks = []
            for ctu in ctus[next_ctu:next_ctu + fields["width"]]:
                blocks.extend((log2_size, block) for _, log2_size, block, _ in ctu)
            next_ctu += fields["width"]
            estimates = lane_row_estimates(blocks, fields["base_qp"], config["deadzone"],
                                           config["weights"], lanes)
            lane_rows.append(estimates)
            decisions.append(controller.decide(estimates))
            detail = controller.last_decision
            counts.append(count_fn(len(decisions) - 1, detail["word"], detail["estimate"]))
            book_owed(len(decisions) - lag)

    book_owed(len(decisions))
    if next_ctu != len(ctus):
        raise ValueError("%d CTUs left after the last frame" % (len(ctus) - next_ctu))
    return {
        "decisions": decisions,
        "lanes": lane_rows,
        "counts": counts,
        "count_words": words,
        "fullness": controller.fullness_bits,
        "controller": controller,
    }


def run_scenario(scenario):
    commands, beats, zero_flags = generate_stream(scenario)
    ring_writes = scenario_ring(scenario)
    policy = CountPolicy(scenario)

    def count_fn(index, word, estimate):
        return policy.count(decode_decision(word)["row"], estimate, zero_flags[index])

    result = run_model(commands, beats, ring_writes, int(scenario.get("lag", 0)), count_fn,
                       int(scenario.get("lanes", LANES)))
    result["commands"] = commands
    result["beats"] = beats
    result["ring"] = ring_writes
    result["lag"] = int(scenario.get("lag", 0))
    return result
