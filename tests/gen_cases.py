import argparse
import cmath
import math
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from ptr_model import Top, butterfly, coefficients, rnd_sat, stokes

CASES = ROOT / "tests" / "cases"
TILE_RTL = ROOT / "rtl" / "tile" / "ptr_tile.sv"

SAMPLE, CONFIG, REQUEST, MARKER = range(4)
HISTORY_WORD, STATUS_WORD = 1, 2
SLOTS = 8
ALL = 0xFF
RESPONSE_LATENCY = 12
FREEZE_SETTLE = 32

# configuration targets and addresses
TOP = 8
STEP, LOCK, THETA, PHI, CONTROL = range(5)
TOP_CONTROL, THRESHOLD, HISTORY = range(3)

# one angle code in radians
CODE = 2 * math.pi / 4096


def grad_lanes():
    text = TILE_RTL.read_text()
    found = re.search(r"parameter\s+int\s+GRAD_LANES\s*=\s*(\d+)", text)
    if not found:
        sys.exit(f"no GRAD_LANES default in {TILE_RTL}")
    return int(found[1])


def byte(value):
    return int(value) & 0xFF


def pack_lane(x, y):
    return byte(x.real) | byte(x.imag) << 8 | byte(y.real) << 16 | byte(y.imag) << 24


def unpack_lane(word):
    values = [(word >> (8 * i)) & 0xFF for i in range(4)]
    values = [v - 256 if v & 0x80 else v for v in values]
    return complex(values[0], values[1]), complex(values[2], values[3])


def slot_of(word, k):
    return (word >> (64 * k)) & ((1 << 64) - 1)


def config_word(target, address, data):
    return (target & 0xF) << 40 | (address & 0xFF) << 32 | (data & 0xFFFFFFFF)


def step_value(theta_shift, phi_shift):
    return theta_shift | phi_shift << 8


def jones(theta, phi, beta=0.0):
    # U(theta, phi) followed by a differential phase, as a 2x2 list
    c, s = math.cos(theta), math.sin(theta)
    rotation = [[c, -s * cmath.exp(-1j * phi)], [s * cmath.exp(1j * phi), c]]
    phase = [cmath.exp(1j * beta), cmath.exp(-1j * beta)]
    return [[rotation[r][0] * phase[0], rotation[r][1] * phase[1]] for r in range(2)]


def quantize(value):
    return complex(max(-128, min(127, round(value.real))), max(-128, min(127, round(value.imag))))


class Source:
    """Dual-polarization symbols of one subcarrier through a channel that may vary with the edge."""

    QPSK = [complex(i, q) for i in (-1, 1) for q in (-1, 1)]
    QAM16 = [complex(i, q) / 3 for i in (-3, -1, 1, 3) for q in (-3, -1, 1, 3)]

    def __init__(self, rng, modulation="qpsk", channel=None, scale=(40, 40)):
        self.rng = rng
        self.points = self.QPSK if modulation == "qpsk" else self.QAM16
        self.channel = channel or (lambda edge: jones(0.0, 0.0))
        self.scale = scale

    def symbol(self, matrix):
        x = self.rng.choice(self.points) * self.scale[0]
        y = self.rng.choice(self.points) * self.scale[1]
        out_x = matrix[0][0] * x + matrix[0][1] * y
        out_y = matrix[1][0] * x + matrix[1][1] * y
        return quantize(out_x), quantize(out_y)

    def slot(self, edge):
        matrix = self.channel(edge)
        return pack_lane(*self.symbol(matrix)) | pack_lane(*self.symbol(matrix)) << 32


class ConstantSource:
    def __init__(self, slot):
        self.value = slot

    def slot(self, edge):
        return self.value


class FullScaleSource:
    """Uniform random bytes, so that rotated values reach the saturation limits."""

    def __init__(self, rng):
        self.rng = rng

    def slot(self, edge):
        return self.rng.getrandbits(64)


class CountingSource:
    """Word number in lane 0 X I and a check flag in lane 0 X Q, the rest random."""

    def __init__(self, rng):
        self.rng = rng
        self.number = 0
        self.flag = 1

    def restart(self, flag=1):
        self.number = 0
        self.flag = flag

    def slot(self, edge):
        word = (self.number & 0xFF) | self.flag << 8 | self.rng.getrandbits(48) << 16
        self.number += 1
        return word


class Stimulus:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.rows = []
        self.freeze = 0

    @property
    def edge(self):
        return len(self.rows)

    def word(self, in_type=SAMPLE, valid=0, data=0, rst_n=1):
        self.rows.append((rst_n, in_type, valid, self.freeze, data))

    def garbage(self, rst_n):
        rng = self.rng
        self.rows.append((rst_n, rng.randrange(4), rng.getrandbits(8), rng.getrandbits(8), rng.getrandbits(512)))

    def reset(self, length):
        # random words during reset and in the three edges after it, which must all be ignored
        for _ in range(length):
            self.garbage(0)
        for _ in range(3):
            self.garbage(1)

    def idle(self, count=1):
        for _ in range(count):
            self.word(SAMPLE, 0, self.rng.getrandbits(512))

    def marker(self, mask=ALL):
        self.word(MARKER, mask, self.rng.getrandbits(512))

    def config(self, target, address, data):
        noise = self.rng.getrandbits(512) & ~((1 << 44) - 1)
        self.word(CONFIG, self.rng.getrandbits(8), noise | config_word(target, address, data))

    def tiles(self, address, data):
        for k in range(SLOTS):
            self.config(k, address, data)

    def request(self, row=0, memory=0, status=0):
        noise = self.rng.getrandbits(512) & ~0x3FF
        self.word(REQUEST, self.rng.getrandbits(8), noise | row & 0xFF | (memory & 1) << 8 | (status & 1) << 9)

    def samples(self, sources, count=1, valid=None):
        """count sample words; valid(edge, k) picks the slots that carry samples."""
        for _ in range(count):
            edge = self.edge
            mask = 0
            data = 0
            for k, source in enumerate(sources):
                if source is not None and (valid is None or valid(edge, k)):
                    mask |= 1 << k
                    data |= source.slot(edge) << (64 * k)
            filler = self.rng.getrandbits(512)
            for k in range(SLOTS):
                if not mask >> k & 1:
                    data |= slot_of(filler, k) << (64 * k)
            self.word(SAMPLE, mask, data)


class Probe:
    """The model stepped along with a stimulus while it is written, for scenarios that must meet a model state."""

    def __init__(self, stimulus, lanes):
        self.stimulus = stimulus
        self.top = Top(lanes)
        self.stepped = 0

    def state(self):
        # the state after the last edge written so far
        for rst_n, in_type, valid, freeze, data in self.stimulus.rows[self.stepped:]:
            self.top.step(rst_n, in_type, valid, data, freeze)
        self.stepped = len(self.stimulus.rows)
        return self.top


class WatchedRows(list):
    """One history memory that notes the edge of the first write to each row."""

    def __init__(self, rows, top):
        super().__init__(rows)
        self.top = top
        self.first_write = {}

    def __setitem__(self, row, words):
        self.first_write.setdefault(row, self.top.edge_count - 1)
        super().__setitem__(row, words)


def run_model(stimulus, lanes):
    top = Top(lanes)
    memories = [WatchedRows(rows, top) for rows in top.history]
    top.history = memories
    outputs = []
    stimulus.strobes = set()
    for rst_n, in_type, valid, freeze, data in stimulus.rows:
        if top.reset_pipe[3] and top.log_enable and top.log_count == max(2, top.decimation) - 1:
            stimulus.strobes.add(top.edge_count)
        result = top.step(rst_n, in_type, valid, data, freeze)
        outputs.append((result["out_type"], result["out_valid"], result["cr_lock"], result["out_data"]))
    return outputs, [memory.first_write for memory in memories]


def unwritten_reads(outputs, first_write):
    found = []
    for edge, (out_type, _, _, out_data) in enumerate(outputs):
        if out_type == HISTORY_WORD:
            row, memory = out_data >> 128 & 0xFF, out_data >> 136 & 1
            if first_write[memory].get(row, edge) >= edge - 2:
                found.append((edge - RESPONSE_LATENCY, memory, edge - 2))
    return found


def simulate(stimulus, lanes):
    # a row that no log write has reached holds whatever the memory powered up with, so such reads are
    # moved to a row written before the read
    outputs, first_write = run_model(stimulus, lanes)
    moved = unwritten_reads(outputs, first_write)
    for word_edge, memory, read_edge in moved:
        rows = sorted(row for row, edge in first_write[memory].items() if edge < read_edge)
        expect(rows, f"request at edge {word_edge} comes before any log write")
        rst_n, in_type, valid, freeze, data = stimulus.rows[word_edge]
        row = rows[word_edge % len(rows)]
        stimulus.rows[word_edge] = (rst_n, in_type, valid, freeze, data & ~0xFF | row)
    if moved:
        outputs, first_write = run_model(stimulus, lanes)
        expect(not unwritten_reads(outputs, first_write), "unwritten history rows still read")
    return outputs


def write_case(folder, name, stimulus, outputs):
    folder.mkdir(parents=True, exist_ok=True)
    stim_lines = []
    for rst_n, in_type, valid, freeze, data in stimulus.rows:
        value = rst_n << 532 | in_type << 528 | valid << 520 | freeze << 512 | data
        stim_lines.append(f"{value:0134x}")
    exp_lines = []
    for out_type, out_valid, cr_lock, out_data in outputs:
        value = out_type << 528 | out_valid << 520 | cr_lock << 512 | out_data
        exp_lines.append(f"{value:0133x}")
    (folder / f"{name}.stim").write_text("\n".join(stim_lines) + "\n")
    (folder / f"{name}.exp").write_text("\n".join(exp_lines) + "\n")
    (folder / f"{name}.len").write_text(f"{len(stimulus.rows):x}\n")


# checks on the model's answer, so that each case exercises what it is meant to

class CaseError(Exception):
    pass


def expect(condition, text):
    if not condition:
        raise CaseError(text)


def responses(outputs):
    return [(edge, out_type, out_data) for edge, (out_type, _, _, out_data) in enumerate(outputs) if out_type]


def status_fields(word):
    return {
        "overflow": word & 0xFF,
        "align_lost": word >> 8 & 1,
        "started": word >> 9 & 1,
        "refused": word >> 10 & 1,
        "refused_config": word >> 11 & 1,
        "aligned": word >> 16 & 0xFF,
        "enable": word >> 24 & 0xFF,
        "lock": word >> 32 & 0xFF,
        "pending": word >> 40 & 0xF,
    }


def status_at(outputs, edge):
    out_type, _, _, out_data = outputs[edge]
    expect(out_type == STATUS_WORD, f"no status word at edge {edge}")
    return status_fields(out_data)


def valid_run(outputs, first, last):
    return sum(1 for out_type, out_valid, _, _ in outputs[first:last] if out_type == 0 and out_valid == ALL)


def lane_power(slot):
    x, y = unpack_lane(slot & 0xFFFFFFFF)
    return abs(x) ** 2, abs(y) ** 2


# scenarios

def start(stimulus, tile_step=None):
    stimulus.reset(8)
    if tile_step is not None:
        stimulus.tiles(STEP, tile_step)


def random_channel(rng):
    return jones(rng.uniform(-math.pi / 2, math.pi / 2), rng.uniform(-math.pi, math.pi), rng.uniform(-math.pi, math.pi))


def case_workload(lanes):
    stimulus = Stimulus(101)
    rng = stimulus.rng
    start(stimulus, step_value(6, 6))
    sources = []
    for _ in range(SLOTS):
        matrix = random_channel(rng)
        sources.append(Source(rng, rng.choice(["qpsk", "qam16"]), lambda edge, m=matrix: m))
    stimulus.marker()
    stimulus.samples(sources, 1800)
    stimulus.idle(100)
    stimulus.request(status=1)
    stimulus.idle(RESPONSE_LATENCY + 2)

    outputs = simulate(stimulus, lanes)
    first = next(edge for edge, out in enumerate(outputs) if out[1])
    expect(valid_run(outputs, first, first + 1800) == 1800, "workload output stalls")
    status = status_at(outputs, len(outputs) - 3)
    expect(status["overflow"] == 0 and status["align_lost"] == 0, "workload lost alignment")
    return stimulus, outputs, f"first output at edge {first}, final lock {status['lock']:02x}"


def loop_latency(outputs):
    latencies = []
    for k in range(SLOTS):
        values = [(edge, slot_of(out[3], k) & 0xFFFFFFFF) for edge, out in enumerate(outputs) if out[0] == 0 and out[1] >> k & 1]
        changes = [values[i][0] for i in range(1, len(values)) if values[i][1] != values[i - 1][1]]
        expect(len(changes) >= 2, f"slot {k} shows no loop response")
        latencies.append(changes[1] - changes[0])
    return latencies


def case_loop(lanes):
    stimulus = Stimulus(102)
    start(stimulus, step_value(2, 10))
    slot = pack_lane(64, 64) | pack_lane(64, 64) << 32
    sources = [ConstantSource(slot) for _ in range(SLOTS)]
    stimulus.marker()
    stimulus.samples(sources, 120)
    codes = [256, -256, 200, -300, 400, -180, 320, -400]
    for k, code in enumerate(codes):
        stimulus.config(k, THETA, code & 0xFFF)
    stimulus.samples(sources, 150)
    stimulus.idle(90)

    outputs = simulate(stimulus, lanes)
    latencies = loop_latency(outputs)
    expect(set(latencies) == {12}, f"loop latencies {latencies}")
    return stimulus, outputs, f"loop latency {latencies[0]} on every slot"


def preset(stimulus, k, theta, phi):
    # put tile k straight onto the inverse of U(theta, phi)
    stimulus.config(k, THETA, round(-theta / CODE) & 0xFFF)
    stimulus.config(k, PHI, round(phi / CODE) & 0xFFF)


def common_gaps(rng, length, rate, shifts):
    """Gaps in one random pattern that every subcarrier follows with its own delay, so that no buffer drifts."""
    pattern = [rng.random() < rate for _ in range(length + max(shifts) + 1)]
    return lambda edge, k: pattern[edge - shifts[k]] if edge >= shifts[k] else True


def case_exact(lanes):
    stimulus = Stimulus(109)
    rng = stimulus.rng
    start(stimulus)
    stimulus.config(TOP, THRESHOLD, 40)
    stimulus.config(TOP, HISTORY, 0x103)
    for k in range(SLOTS):
        stimulus.config(k, STEP, step_value(rng.randrange(4, 8), rng.randrange(0, 4)))
        stimulus.config(k, LOCK, rng.randrange(4, 40))
    sources = [Source(rng, rng.choice(["qpsk", "qam16"]), lambda edge, m=random_channel(rng): m) for _ in range(SLOTS)]
    sources[2] = FullScaleSource(rng)
    stimulus.marker()

    def traffic(count):
        valid = common_gaps(rng, stimulus.edge + count, 0.85, [rng.randrange(0, 12) for _ in range(SLOTS)])
        stimulus.samples(sources, count, valid)

    def random_event():
        choice = rng.randrange(12)
        if choice == 0:
            stimulus.freeze ^= 1 << rng.randrange(SLOTS)
        elif choice == 1:
            stimulus.request(rng.randrange(256), rng.randrange(2))
        elif choice == 2:
            stimulus.request(status=1)
        elif choice == 3:
            stimulus.request(rng.randrange(256), rng.randrange(2))
            stimulus.request(rng.randrange(256), rng.randrange(2))
        elif choice == 4:
            stimulus.config(rng.randrange(SLOTS), THETA, rng.randrange(-1100, 1100) & 0xFFF)
        elif choice == 5:
            stimulus.config(rng.randrange(SLOTS), PHI, rng.getrandbits(12))
        elif choice == 6:
            stimulus.config(rng.randrange(SLOTS), STEP, step_value(rng.randrange(3, 12), rng.randrange(0, 12)))
        elif choice == 7:
            stimulus.config(rng.randrange(SLOTS), CONTROL, rng.getrandbits(32))
        elif choice == 8:
            stimulus.config(rng.randrange(9, 16), rng.randrange(5), rng.getrandbits(32))
            stimulus.config(rng.randrange(SLOTS), rng.randrange(5, 256), rng.getrandbits(32))
            stimulus.config(TOP, rng.randrange(3, 256), rng.getrandbits(32))
        elif choice == 9:
            stimulus.config(TOP, HISTORY, rng.choice([0x100, 0x101, 0x102, 0x105, 0x003]))
        elif choice == 10:
            stimulus.config(rng.randrange(SLOTS), LOCK, rng.randrange(2, 60))
        else:
            stimulus.config(TOP, THRESHOLD, rng.randrange(8, 80))

    def busy(events):
        for _ in range(events):
            traffic(rng.randrange(8, 30))
            random_event()

    busy(30)
    stimulus.config(TOP, HISTORY, 0x104)
    stimulus.marker()
    stimulus.config(TOP, TOP_CONTROL, 0x0F)
    traffic(20)

    # subcarrier 5 off, with writes pending at the resynchronization
    stimulus.config(2, LOCK, 9)
    stimulus.config(6, THETA, 150)
    stimulus.config(5, LOCK, 7)
    stimulus.config(TOP, TOP_CONTROL, 0x1DF)
    stimulus.idle(3)
    stimulus.marker(0xF0)
    traffic(5)
    stimulus.marker(0x0F)
    stimulus.config(5, THETA, 200)
    stimulus.config(5, LOCK, 250)
    traffic(30)
    stimulus.request(status=1)
    busy(15)

    # full-scale samples and the largest steps, so that every rounding saturates and the angles move
    # at every sample
    saved = list(sources)
    sources[:] = [FullScaleSource(rng) for _ in range(SLOTS)]
    stimulus.tiles(STEP, step_value(0, 0))
    busy(10)
    sources[:] = saved
    for k in range(SLOTS):
        stimulus.config(k, STEP, step_value(rng.randrange(4, 8), rng.randrange(0, 4)))

    # nothing enabled, then all on again with markers in two groups
    stimulus.config(TOP, TOP_CONTROL, 0x100)
    traffic(10)
    stimulus.config(3, LOCK, 12)
    stimulus.request(status=1)
    traffic(15)
    stimulus.config(TOP, TOP_CONTROL, 0x1FF)
    traffic(4)
    stimulus.marker(0x33)
    traffic(9)
    stimulus.marker(0xCC)
    busy(20)
    stimulus.freeze = 0
    traffic(20)
    stimulus.request(status=1)
    stimulus.idle(40)
    stimulus.request(rng.randrange(256), 0)
    stimulus.request(rng.randrange(256), 1)
    stimulus.idle(1)
    stimulus.request(status=1)
    stimulus.idle(RESPONSE_LATENCY + 2)

    outputs = simulate(stimulus, lanes)
    kinds = [out_type for _, out_type, _ in responses(outputs)]
    expect(kinds.count(HISTORY_WORD) >= 5 and kinds.count(STATUS_WORD) >= 5, f"too few responses {kinds}")
    return stimulus, outputs, f"{kinds.count(HISTORY_WORD)} history and {kinds.count(STATUS_WORD)} status words"


def quiet_reset(stimulus):
    # the shortest reset, with freeze held and no samples, so that no clock gate opens on its own
    stimulus.freeze = ALL
    for _ in range(2):
        stimulus.word(SAMPLE, 0, stimulus.rng.getrandbits(512), rst_n=0)
    stimulus.idle(12)
    stimulus.freeze = 0


def case_reset(lanes):
    stimulus = Stimulus(103)
    rng = stimulus.rng
    quiet_reset(stimulus)
    stimulus.tiles(STEP, step_value(4, 0))
    stimulus.config(TOP, HISTORY, 0x102)
    sources = [Source(rng, "qpsk", lambda edge, m=random_channel(rng): m) for _ in range(SLOTS)]
    stimulus.marker()
    stimulus.samples(sources, 150)

    # rows 0 to 3 are logged from running tiles before each reset and from idle tiles after it, so that
    # a log pointer that the reset missed shows in the rows read back
    def first_rows():
        for row in range(4):
            for memory in range(2):
                stimulus.samples(sources, 1)
                stimulus.request(row, memory)

    def log_running():
        stimulus.config(TOP, HISTORY, 0x102)
        stimulus.samples(sources, 30)

    # response and tile write in flight
    stimulus.request(3, 0)
    stimulus.samples(sources, 2)
    stimulus.config(2, THETA, 300)
    stimulus.samples(sources, 3)
    stimulus.reset(2)
    stimulus.marker()
    stimulus.samples(sources, 110)
    first_rows()
    log_running()

    # first accepted word a request
    stimulus.reset(2)
    stimulus.request(status=1)
    stimulus.marker()
    stimulus.samples(sources, 100)
    first_rows()
    log_running()

    # first accepted word a top write
    stimulus.request(5, 1)
    stimulus.samples(sources, 6)
    stimulus.reset(2)
    stimulus.config(TOP, THRESHOLD, 16)
    stimulus.config(4, STEP, step_value(3, 1))
    stimulus.marker()
    stimulus.samples(sources, 100)
    stimulus.request(status=1)
    first_rows()

    # every register away from its reset value, then reset with freeze high and no samples
    stimulus.tiles(STEP, step_value(2, 2))
    stimulus.samples(sources, 80)
    stimulus.tiles(LOCK, 200)
    stimulus.samples(sources, 80)
    stimulus.config(1, CONTROL, 0)
    stimulus.config(6, CONTROL, 0)
    stimulus.config(TOP, HISTORY, 0x005)
    stimulus.config(TOP, THRESHOLD, 20)
    stimulus.samples(sources, 80)
    stimulus.freeze = ALL
    stimulus.idle(10)
    quiet_reset(stimulus)
    stimulus.marker()
    stimulus.samples(sources, 120)
    for row in (0, 1, 2):
        stimulus.request(row, 0)
        stimulus.samples(sources, 2)
    stimulus.request(status=1)
    stimulus.samples(sources, 100)

    # a reset that reaches a history unit at the edge where its log write waits behind a read drops that
    # write, so row 60 of that memory reads back as it was logged before
    held = []
    for memory in range(2):
        cleared = stimulus.edge
        stimulus.config(TOP, HISTORY, 0x102)
        stimulus.samples(sources, 113)
        held.append((cleared, stimulus.edge))
        stimulus.request(7, memory)
        stimulus.samples(sources, 6)
        stimulus.reset(2)
        stimulus.marker()
        stimulus.samples(sources, 40)
        stimulus.request(60, 0)
        stimulus.samples(sources, 1)
        stimulus.request(60, 1)
        stimulus.samples(sources, 20)

    # resets at random points of the traffic
    for _ in range(3):
        log_running()
        stimulus.request(rng.randrange(4), rng.randrange(2))
        stimulus.samples(sources, rng.randrange(0, 14))
        stimulus.reset(2)
        stimulus.marker()
    stimulus.samples(sources, 100)
    first_rows()
    stimulus.samples(sources, 1)
    stimulus.request(status=1)
    stimulus.idle(RESPONSE_LATENCY + 2)

    outputs = simulate(stimulus, lanes)
    found = responses(outputs)
    expect(not any(data >> 10 & 1 for _, out_type, data in found if out_type == STATUS_WORD), "a word was refused")
    for cleared, held_request in held:
        strobe = held_request + 9
        expect(strobe in stimulus.strobes and (strobe - cleared - 3) // 2 == 60, "no log write of row 60 behind the read")
    return stimulus, outputs, f"{len(found)} responses"


def case_freeze(lanes):
    stimulus = Stimulus(104)
    rng = stimulus.rng
    start(stimulus, step_value(4, 0))
    stimulus.tiles(LOCK, 3)
    stimulus.config(TOP, HISTORY, 0x108)
    channels = [(math.radians(rng.uniform(5, 15)) * rng.choice([-1, 1]), rng.uniform(-math.pi, math.pi)) for _ in range(SLOTS)]
    for k, (theta, phi) in enumerate(channels):
        preset(stimulus, k, theta, phi)

    # the transient turns every channel by 25 degrees over 400 edges
    transient_start = stimulus.edge + 250
    transient_length = 400

    def channel(edge, k):
        theta, phi = channels[k]
        progress = min(1.0, max(0.0, (edge - transient_start) / transient_length))
        return jones(theta + math.radians(25) * progress, phi)

    sources = [Source(rng, "qpsk", lambda edge, k=k: channel(edge, k)) for k in range(SLOTS)]
    stimulus.marker()
    stimulus.samples(sources, transient_start + 100 - stimulus.edge)
    stimulus.freeze = 0x0F
    for _ in range(8):
        stimulus.samples(sources, 24)
        stimulus.request(rng.randrange(256), rng.randrange(2))
        stimulus.samples(sources, 6)
        stimulus.request(status=1)
    stimulus.freeze = 0
    stimulus.samples(sources, 700)
    stimulus.request(status=1)
    stimulus.idle(100)
    stimulus.request(status=1)
    stimulus.idle(RESPONSE_LATENCY + 2)

    outputs = simulate(stimulus, lanes)
    frozen = [edge for edge, row in enumerate(stimulus.rows) if row[3] == 0x0F and row[0]]
    for k in range(4):
        locks = [out[2] >> k & 1 for out in outputs]
        moved = [edge for edge in frozen[FREEZE_SETTLE:] if locks[edge] != locks[edge - 1]]
        expect(locks[frozen[0]] == 1, f"slot {k} not locked before the freeze")
        expect(moved, f"slot {k} kept its lock through the freeze")
        expect(locks[-1] == 1, f"slot {k} not locked again after the freeze")
    return stimulus, outputs, "lock lost during freeze and regained"


def case_history(lanes):
    stimulus = Stimulus(105)
    rng = stimulus.rng
    start(stimulus, step_value(4, 0))
    stimulus.config(TOP, HISTORY, 0x102)

    # channels keep turning, so every logged row differs
    def turning(edge, theta, phi, rate):
        return jones(theta + rate * edge, phi)

    sources = []
    for _ in range(SLOTS):
        theta, phi, rate = rng.uniform(-1, 1), rng.uniform(-math.pi, math.pi), rng.uniform(0.8e-3, 1.5e-3)
        sources.append(Source(rng, rng.choice(["qpsk", "qam16"]), lambda edge, t=theta, p=phi, r=rate: turning(edge, t, p, r)))
    stimulus.marker()
    stimulus.samples(sources, 100)

    # back to back: accepted, refused, accepted
    stimulus.request(10, 0)
    stimulus.request(11, 1)
    stimulus.samples(sources, 5)
    stimulus.request(12, 1)
    stimulus.request(13, 0)
    stimulus.request(14, 1)
    stimulus.samples(sources, 5)
    stimulus.request(status=1)
    stimulus.request(15, 0)
    stimulus.samples(sources, 20)

    # reads at both phases of the log strobe
    for number in range(60):
        stimulus.request(rng.randrange(256), number & 1)
        stimulus.samples(sources, 1 + (number % 3 == 0))
    stimulus.config(TOP, HISTORY, 0x101)
    stimulus.samples(sources, 21)
    stimulus.config(TOP, HISTORY, 0x100)
    stimulus.samples(sources, 20)
    stimulus.config(TOP, HISTORY, 0x102)
    stimulus.samples(sources, 530)

    # full read-out, the first memory while logging goes on, the second with logging stopped
    for row in range(256):
        stimulus.request(row, 0)
        stimulus.samples(sources, 1 + (row % 16 == 15))
    stimulus.config(TOP, HISTORY, 0x002)
    for row in range(256):
        stimulus.request(row, 1)
        stimulus.samples(sources, 1)
    stimulus.idle(RESPONSE_LATENCY + 2)

    outputs = simulate(stimulus, lanes)
    found = responses(outputs)
    rows = [(data >> 128 & 0x1FF) for _, out_type, data in found if out_type == HISTORY_WORD]
    expect(all(m << 8 | r in rows for m in range(2) for r in range(256)), "read-out incomplete")
    last = [data & ((1 << 128) - 1) for _, out_type, data in found[-256:]]
    expect(len(set(last)) > 200, "history rows hardly differ")
    meeting = sum(1 for edge, out_type, _ in found if out_type == HISTORY_WORD and edge - 3 in stimulus.strobes)
    expect(meeting >= 20, f"only {meeting} reads met a log write")
    writes = [edge for edge, row in enumerate(stimulus.rows) if row[1] == CONFIG and row[4] >> 32 & 0xFFF == TOP << 8 | HISTORY]
    expect(any(edge + 1 in stimulus.strobes for edge in writes), "no HISTORY write meets a strobe")
    return stimulus, outputs, f"{len(rows)} history words, {meeting} of them read on a log write"


def case_deskew(lanes):
    stimulus = Stimulus(106)
    rng = stimulus.rng
    stimulus.freeze = ALL
    start(stimulus)
    counters = [CountingSource(rng) for _ in range(SLOTS)]
    threshold = 64
    limit = 125 - threshold
    status_edges = []

    def status():
        stimulus.request(status=1)
        status_edges.append(stimulus.edge - 1 + RESPONSE_LATENCY)

    def resync(flag):
        stimulus.config(TOP, TOP_CONTROL, 0x1FF)
        for counter in counters:
            counter.restart(flag)
        stimulus.idle(2)

    # some subcarriers lead the others by the whole skew, at the limit and one word beyond it
    for skew, leading, flag in ((limit, 0x01, 1), (limit + 1, 0x0F, 0), (limit + 1, 0xF0, 0)):
        if flag == 0:
            resync(flag)
        stimulus.marker()
        stimulus.samples(counters, skew, lambda edge, k, leading=leading: leading >> k & 1)
        stimulus.samples(counters, 220)
        status()
        stimulus.samples(counters, 20)

    # recovery with a spread of skews
    resync(1)
    stimulus.marker()
    begin = stimulus.edge
    stimulus.samples(counters, 250, lambda edge, k: edge >= begin + 5 * k)
    status()
    stimulus.samples(counters, 20)

    # each block start comes in running traffic, at its own edge
    stimulus.config(TOP, TOP_CONTROL, 0x1FF)
    delays = [rng.randrange(0, 40) for _ in range(SLOTS)]
    begin = stimulus.edge + 3
    for edge in range(begin, begin + 240):
        mask = sum(1 << k for k in range(SLOTS) if delays[k] == edge - begin)
        if mask:
            stimulus.marker(mask)
            for k in range(SLOTS):
                if mask >> k & 1:
                    counters[k].restart(1)
        else:
            stimulus.samples(counters, 1)
    status()

    # many gaps, every subcarrier with the same pattern at its own delay
    valid = common_gaps(rng, stimulus.edge + 500, 0.7, [rng.randrange(0, 30) for _ in range(SLOTS)])
    for _ in range(10):
        stimulus.samples(counters, 45, valid)
        stimulus.idle(rng.randrange(1, 8))
    status()
    stimulus.idle(RESPONSE_LATENCY)

    # at a low threshold, each subcarrier once the last to reach it, by three words, and once disabled
    stimulus.config(TOP, THRESHOLD, 8)
    for k in range(SLOTS):
        for mask, lag in ((ALL, 3), (ALL & ~(1 << k), 0)):
            stimulus.config(TOP, TOP_CONTROL, 0x100 | mask)
            for counter in counters:
                counter.restart(1)
            stimulus.idle(2)
            stimulus.marker()
            begin = stimulus.edge
            stimulus.samples(counters, 24, lambda edge, j, k=k, lag=lag: j != k or edge >= begin + lag)
    stimulus.idle(RESPONSE_LATENCY + 2)

    outputs = simulate(stimulus, lanes)
    found = [status_at(outputs, edge) for edge in status_edges]
    expect(found[0]["overflow"] == 0 and not found[0]["align_lost"], f"skew {limit} overflowed")
    expect(found[1]["overflow"] == 0x0F and found[1]["align_lost"], f"skew {limit + 1} did not overflow")
    expect(found[2]["overflow"] == 0xF0 and found[2]["align_lost"], f"skew {limit + 1} did not overflow")
    for fields in found[3:]:
        expect(fields["overflow"] == 0 and not fields["align_lost"] and fields["aligned"] == ALL, f"not recovered {fields}")
    return stimulus, outputs, f"skew limit {limit} words"


def case_converge(lanes):
    stimulus = Stimulus(107)
    rng = stimulus.rng
    start(stimulus, step_value(4, 0))
    for k in range(6):
        stimulus.config(k, LOCK, 3)

    # channels 10 degrees off with their axis beyond the phase meridian, two random channels, two turning
    # through the clamp
    static = [(10, 100), (-10, 100), (10, -110), (-10, 150), (35, 40), (-60, -130)]
    channels = [lambda edge, t=t, p=p: jones(math.radians(t), math.radians(p), 0.4) for t, p in static]
    hold, ramp = 700, 1200
    begin = stimulus.edge + 1

    def turning(edge, direction):
        progress = min(1.0, max(0.0, (edge - begin - hold) / ramp))
        return jones(direction * math.radians(40 + 100 * progress), math.radians(30), 0.3)

    channels += [lambda edge: turning(edge, 1), lambda edge: turning(edge, -1)]
    sources = [Source(rng, "qpsk", channel) for channel in channels[:6]]
    sources += [Source(rng, "qpsk", channel, (48, 30)) for channel in channels[6:]]
    stimulus.marker()
    stimulus.samples(sources, hold + ramp + 450)
    stimulus.request(status=1)
    stimulus.idle(RESPONSE_LATENCY + 2)

    outputs = simulate(stimulus, lanes)
    expect(outputs[-1][2] == ALL, f"final lock {outputs[-1][2]:02x}")
    for k in (6, 7):
        power = [0, 0]
        for out_type, out_valid, _, out_data in outputs[-400:]:
            if out_type == 0 and out_valid >> k & 1:
                x, y = lane_power(slot_of(out_data, k))
                power[0] += x
                power[1] += y
        expect(power[0] > 1.5 * power[1], f"slot {k} swapped, powers {power}")
    return stimulus, outputs, "all locked, no swap"


def accepted_slots(stimulus, k):
    marked = False
    slots = []
    for rst_n, in_type, valid, _, data in stimulus.rows[8 + 3:]:
        if in_type == MARKER and valid >> k & 1:
            marked = True
        elif in_type == SAMPLE and valid >> k & 1 and marked:
            slots.append(slot_of(data, k))
    return slots


def rotation_positions(stimulus):
    positions = {}
    counts = [0] * SLOTS
    marked = [False] * SLOTS
    for rst_n, in_type, valid, _, data in stimulus.rows[8 + 3:]:
        for k in range(SLOTS):
            if in_type == MARKER and valid >> k & 1:
                marked[k] = True
            elif in_type == SAMPLE and valid >> k & 1 and marked[k]:
                counts[k] += 1
        target = data >> 40 & 0xF
        if in_type == CONFIG and target < SLOTS and data >> 32 & 0xFF == THETA:
            positions.setdefault(target, counts[target])
    return positions


def case_config(lanes):
    stimulus = Stimulus(108)
    rng = stimulus.rng
    stimulus.freeze = ALL
    start(stimulus)

    class Steady:
        def slot(self, edge):
            lanes = 0
            for lane in range(2):
                y = complex(rng.randrange(-20, 21), rng.randrange(-20, 21))
                lanes |= pack_lane(complex(100, rng.randrange(-20, 21)), y) << (32 * lane)
            return lanes

    sources = [Steady() for _ in range(SLOTS)]
    stimulus.marker()
    begin = stimulus.edge
    stimulus.samples(sources, 200, lambda edge, k: edge >= begin + 6 * k)

    # one tag, four writes
    stimulus.config(3, STEP, step_value(5, 5))
    stimulus.config(3, LOCK, 10)
    stimulus.config(3, PHI, 100)
    stimulus.config(5, LOCK, 20)
    stimulus.samples(sources, 120)

    # rotation writes under unequal buffer levels
    for k in (2, 6, 0, 7, 4, 1, 5, 3):
        stimulus.config(k, THETA, rng.choice([1, -1]) * rng.randrange(300, 700) & 0xFFF)
        stimulus.samples(sources, rng.randrange(3, 10))
    stimulus.samples(sources, 150)

    # adjacent queue entries differ in address, so that an entry that takes the next one's address shows
    last_address = [None]

    def mixed_write(k, choices=(LOCK, PHI, THETA)):
        address = rng.choice([choice for choice in choices if choice != last_address[0]])
        last_address[0] = address
        data = rng.randrange(5, 60) if address == LOCK else rng.getrandbits(12)
        stimulus.config(k, address, data)

    # queue full, the ninth write refused, a top write still taken; every entry turns an angle, so that an
    # entry overwritten in the queue shows in its tile's samples
    for k in list(range(SLOTS)) + [0]:
        mixed_write(k, (PHI, THETA))
    stimulus.config(TOP, THRESHOLD, 64)
    stimulus.request(status=1)
    stimulus.samples(sources, 150)

    # writes that become eligible oldest first, then in a mixed order
    for order in (range(SLOTS - 1, -1, -1), (3, 6, 1, 7, 0, 4, 2, 5)):
        for k in order:
            mixed_write(k)
        stimulus.samples(sources, 130)

    # bursts on one tag for two tiles
    stimulus.config(1, LOCK, 30)
    stimulus.config(1, PHI, 300)
    stimulus.config(4, LOCK, 31)
    stimulus.config(4, PHI, 900)
    stimulus.samples(sources, 150)
    stimulus.request(status=1)
    stimulus.samples(sources, 20)
    moved = disabled_write_below(stimulus, lanes, sources)

    stimulus.request(status=1)
    stimulus.idle(130)
    stimulus.request(status=1)
    stimulus.idle(RESPONSE_LATENCY + 2)

    outputs = simulate(stimulus, lanes)
    written = rotation_positions(stimulus)
    for k in range(SLOTS):
        inputs = accepted_slots(stimulus, k)
        outputs_k = [slot_of(out[3], k) for out in outputs if out[0] == 0 and out[1] >> k & 1]
        first = next(i for i, value in enumerate(outputs_k) if value != inputs[i])
        expect(written[k] <= first <= written[k] + 4, f"slot {k} rotated from sample {first}, written at {written[k]}")
    found = responses(outputs)
    refusals = [status_fields(data) for _, out_type, data in found if out_type == STATUS_WORD and data >> 10 & 1]
    expect(len(refusals) == 1 and refusals[0]["refused_config"] and refusals[0]["pending"] == 8, f"refusals {refusals}")
    expect(status_fields(found[-1][2])["pending"] == 0, "queue not drained")
    return stimulus, outputs, f"one refusal with eight pending, {moved}"


# A write for a disabled tile enters entry 6 at the edge where a burst of seven with one tag becomes
# eligible, and a rotation write follows it. As the burst drains, the rotation write moves down into the
# entry that the disabled write held and must still wait for its own tag.
def disabled_write_below(stimulus, lanes, sources):
    rng = stimulus.rng
    disabled, burst_tile, waiting_tile = 5, 3, 4
    stimulus.config(TOP, TOP_CONTROL, 0x1FF & ~(1 << disabled))
    stimulus.idle(2)
    stimulus.marker()
    stimulus.samples(sources, 100)
    for number in range(7):
        if number & 1:
            stimulus.config(burst_tile, PHI, rng.getrandbits(12))
        else:
            stimulus.config(burst_tile, LOCK, rng.randrange(5, 60))
    stimulus.samples(sources, 1)

    probe = Probe(stimulus, lanes)
    top = probe.state()
    expect(len(top.queue) == 7, f"burst not pending: {top.queue}")
    tag = top.queue[0][3]
    expect(all(entry[3] == tag for entry in top.queue), "burst entries carry different tags")

    # the read at the next edge brings rd_ptr to the tag, so the burst is eligible from the edge after it
    while True:
        top = probe.state()
        levels = top.levels()
        enabled = [k for k in range(SLOTS) if top.enable >> k & 1]
        if top.rd_ptr == (tag - 1) & 0xFF and top.started and all(levels[k] for k in enabled):
            break
        expect(stimulus.edge < 8000, "burst tag never reached")
        stimulus.samples(sources, 1)
    stimulus.config(disabled, LOCK, 40)
    stimulus.config(waiting_tile, THETA, rng.choice([1, -1]) * rng.randrange(300, 700) & 0xFFF)
    stimulus.samples(sources, 1)

    top = probe.state()
    expect([entry[0] for entry in top.queue] == [burst_tile] * 5 + [disabled, waiting_tile],
           f"queue after the shift setup {top.queue}")
    expect(top.queue[6][3] != top.rd_ptr, "waiting write is due at once")
    stimulus.samples(sources, 150)
    return f"waiting write above a disabled entry at edge {stimulus.edge - 150}"


# cases of the slot testbench

def idle_words(stimulus, outputs):
    # SAMPLE words with no valid slot, at edges where the outputs are out of reset
    rows = stimulus.rows
    return [edge for edge, out in enumerate(outputs) if out[0] == SAMPLE and out[1] == 0 and edge >= 4 and rows[edge - 4][0]]


def case_idle(lanes):
    stimulus = Stimulus(112)
    rng = stimulus.rng
    sources = [Source(rng, "qpsk", lambda edge, m=random_channel(rng): m) for _ in range(SLOTS)]
    probe = Probe(stimulus, lanes)

    # a low threshold keeps the buffers short, so that the output stands idle soon after the input
    def restart():
        stimulus.tiles(STEP, step_value(4, 4))
        stimulus.config(TOP, THRESHOLD, 8)
        stimulus.marker()

    stimulus.reset(8)
    restart()
    stimulus.samples(sources, 100)

    # responses into an idle output
    stimulus.idle(30)
    stimulus.request(status=1)
    stimulus.idle(30)
    stimulus.request(rng.randrange(4), 1)
    stimulus.idle(30)
    stimulus.samples(sources, 40)

    # subcarrier 3 disabled beside running ones, and a response among them
    disabled = 3
    stimulus.config(TOP, TOP_CONTROL, 0x100 | ALL & ~(1 << disabled))
    stimulus.idle(2)
    stimulus.marker()
    stimulus.samples(sources, 60)
    stimulus.request(status=1)
    stimulus.samples(sources, 60)
    stimulus.config(TOP, TOP_CONTROL, 0x1FF)
    stimulus.idle(2)
    stimulus.marker()

    # gaps that every subcarrier sees
    stimulus.samples(sources, 300, common_gaps(rng, stimulus.edge + 300, 0.5, [0] * SLOTS))

    # angles written while the outputs stand idle, then resets of 2 to 6 edges
    for length in (2, 3, 4, 6):
        stimulus.samples(sources, 40)
        stimulus.idle(30)
        codes = [(rng.randrange(-1024, 1025), rng.getrandbits(12)) for _ in range(SLOTS)]
        for k, (theta, phi) in enumerate(codes):
            stimulus.config(k, THETA, theta & 0xFFF)
            stimulus.config(k, PHI, phi)
        stimulus.idle(30)
        tiles = probe.state().tiles
        expect(all((tile.theta_acc, tile.phi_acc) == (theta << 8, phi << 8) for tile, (theta, phi) in zip(tiles, codes)),
               f"angles not written before the reset of {length} edges")
        stimulus.reset(length)
        restart()
        stimulus.samples(sources, 60)

    # resets with no sample between them
    stimulus.samples(sources, 30)
    stimulus.idle(20)
    stimulus.reset(2)
    stimulus.idle(10)
    stimulus.reset(2)
    stimulus.idle(10)
    stimulus.reset(3)
    restart()
    stimulus.samples(sources, 60)

    # freeze while idle
    stimulus.freeze = 0x5A
    stimulus.idle(20)
    stimulus.samples(sources, 40)
    stimulus.freeze = 0
    stimulus.samples(sources, 40)
    stimulus.request(status=1)
    stimulus.idle(RESPONSE_LATENCY + 2)

    outputs = simulate(stimulus, lanes)
    idle = idle_words(stimulus, outputs)
    found = responses(outputs)
    after = [edge for edge, _, _ in found if all(edge + n in idle for n in range(1, 11))]
    beside = sum(1 for out in outputs if out[0] == SAMPLE and out[1] == ALL & ~(1 << disabled))
    expect(len(idle) >= 300, f"only {len(idle)} idle output words")
    expect(len(after) >= 2, "no response followed by an idle output")
    expect(beside >= 100, f"subcarrier {disabled} idle beside the others for only {beside} edges")
    expect(not any(data >> 10 & 1 for _, out_type, data in found if out_type == STATUS_WORD), "a word was refused")
    return stimulus, outputs, f"{len(idle)} idle output words, {len(found)} responses, slot {disabled} idle beside the others for {beside} edges"


def coefficient_use(stimulus, lanes):
    # the angle codes and coefficients with which each tile rotated its samples
    top = Top(lanes)
    used = [{} for _ in range(SLOTS)]
    for tile, seen in zip(top.tiles, used):
        def recorded(key, lookup=tile.coefficients, seen=seen):
            values = lookup(key)
            seen[key] = values
            return values
        tile.coefficients = recorded
    for rst_n, in_type, valid, freeze, data in stimulus.rows:
        top.step(rst_n, in_type, valid, data, freeze)
    return used


def case_cosine(lanes):
    stimulus = Stimulus(113)
    rng = stimulus.rng
    start(stimulus)
    stimulus.config(TOP, THRESHOLD, 8)
    stimulus.tiles(STEP, step_value(31, 6))
    sources = [Source(rng, "qpsk", lambda edge, m=random_channel(rng): m, (60, 60)) for _ in range(SLOTS)]
    stimulus.marker()
    stimulus.samples(sources, 20)

    # cos theta saturates at 511 for codes within 28 of 0. c*b_r and c*b_i reach their largest magnitude
    # near +-45 degrees with phi on an axis. Every tile takes every point, each in its own order.
    points = [(theta, phi) for theta in (0, 28, -28, 512, -512) for phi in (0, 1024, 2048, 3072)]
    for number in range(len(points)):
        order = [points[(number + 3 * k) % len(points)] for k in range(SLOTS)]

        # freeze holds the written angles for the samples that follow, and a rotation shift of 31 then
        # holds theta while phi follows its gradient
        stimulus.freeze = ALL
        for k, (theta, _) in enumerate(order):
            stimulus.config(k, THETA, theta & 0xFFF)
        stimulus.samples(sources, 16)
        for k, (_, phi) in enumerate(order):
            stimulus.config(k, PHI, phi)
        stimulus.samples(sources, 16)
        stimulus.freeze = 0
        stimulus.samples(sources, 24)
    stimulus.request(status=1)
    stimulus.idle(RESPONSE_LATENCY + 2)

    outputs = simulate(stimulus, lanes)
    used = coefficient_use(stimulus, lanes)
    largest = 0
    for k, seen in enumerate(used):
        theta_codes = {key >> 12 for key in seen}
        missing = [point for point in points if (point[0] & 0xFFF) << 12 | point[1] not in seen]
        expect(not missing, f"tile {k} never rotated a sample at {missing}")
        expect({0, 28, -28 & 0xFFF} <= theta_codes, f"tile {k} missed the saturated cosine")
        for index in (5, 6):
            values = {coefficients[index] for coefficients in seen.values()}
            expect({255, -255} <= values, f"tile {k} missed the extremes of coefficient {index}")
            largest = max(largest, max(map(abs, values)))
        moved = {key & 0xFFF for key in seen} - {phi for _, phi in points}
        expect(len(moved) >= len(points), f"phi of tile {k} hardly moved")
    return stimulus, outputs, f"c*b_r and c*b_i at most {largest} in magnitude, every point in every tile"


def lane_word(lane):
    return pack_lane(complex(*lane[0:2]), complex(*lane[2:4]))


def lane_gradients(lane, theta_code, phi_code):
    a, br, bi, cp, sp, cbr, cbi = coefficients(theta_code, phi_code)
    s1, s2, s3 = stokes(*butterfly(lane, a, br, bi))
    s1r = rnd_sat(s1, 5, 12)
    return s1r * rnd_sat(s2 * cp + s3 * sp, 14, 12), s1r * rnd_sat(s3 * cbr - s2 * cbi, 14, 12)


def strongest_lane(rng, theta_code, phi_code, which):
    best, best_lane = 0, None
    for _ in range(20000):
        lane = [rng.randrange(-128, 128) for _ in range(4)]
        gradient = lane_gradients(lane, theta_code, phi_code)[which]
        if abs(gradient) > abs(best):
            best, best_lane = gradient, lane
    return best, lane_word(best_lane)


def gradient_table(rng, theta_code, phi_code, which):
    # random lanes, small ones, and lanes near the strongest ones, since random lanes are sparse at both
    # ends of the range
    table = {}

    def add(lane):
        table.setdefault(lane_gradients(lane, theta_code, phi_code)[which], lane)

    for _ in range(100000):
        add([rng.randrange(-128, 128) for _ in range(4)])
    for _ in range(20000):
        add([rng.randrange(-24, 25) for _ in range(4)])
    for value in sorted(table, key=abs)[-500:]:
        for _ in range(60):
            add([max(-128, min(127, v + rng.randrange(-4, 5))) for v in table[value]])
    return table


def slot_for(rng, table, target, lanes):
    # a slot whose gradient lanes add up to the target exactly
    if lanes == 1:
        return lane_word(table[target]) if target in table else None
    values = list(table)
    rng.shuffle(values)
    for value in values:
        if target - value in table:
            return lane_word(table[value]) | lane_word(table[target - value]) << 32
    return None


def observer_slots(rng, upper, lower):
    # slots that give no gradient at either angle and leave the butterflies differently at the two
    observers = []
    while len(observers) < 4:
        lanes_found = []
        while len(lanes_found) < 2:
            lane = [rng.randrange(-128, 128) for _ in range(4)]
            rotated = [butterfly(lane, *coefficients(*codes)[:3]) for codes in (upper, lower)]
            if rotated[0] != rotated[1] and all(rnd_sat(stokes(*out)[0], 5, 12) == 0 for out in rotated):
                lanes_found.append(lane)
        observers.append(lane_word(lanes_found[0]) | lane_word(lanes_found[1]) << 32)
    return observers


def case_steps(lanes):
    stimulus = Stimulus(110)
    rng = stimulus.rng
    start(stimulus)
    stimulus.config(TOP, THRESHOLD, 8)
    zero = [ConstantSource(0)] * SLOTS
    stimulus.marker()
    stimulus.samples(zero, 20)

    # a low threshold keeps the buffers short, so each group of eight writes is issued within the zero
    # slots that follow it
    def write_all(address, values):
        for k in range(SLOTS):
            stimulus.config(k, address, values[k])
        stimulus.samples(zero, 16)

    # tiles 0 to 3 at +45 degrees, tiles 4 to 7 at -45 degrees a quarter turn on, so that steps of both
    # signs saturate; zero slots give no gradient and hold the written angles
    theta_codes = [512] * 4 + [-512 & 0xFFF] * 4
    phi_codes = [0] * 4 + [1024] * 4
    limit = 1 << 19
    saturated = []
    for which, step in ((1, step_value(31, 0)), (0, step_value(0, 31))):
        strong = [strongest_lane(rng, theta_codes[k], phi_codes[k], which) for k in range(SLOTS)]
        saturated.append(all(abs(lanes * gradient) >= limit for gradient, _ in strong))
        write_all(STEP, [step] * SLOTS)
        write_all(THETA, theta_codes)
        write_all(PHI, phi_codes)
        stimulus.samples([ConstantSource(slot | slot << 32) for _, slot in strong], 30)
        stimulus.samples(zero, 16)

    # gradients at the rounding point of every shift: a negative tie, which rounds away from zero, a
    # negative tie plus the lowest bit that the sticky term must see, which rounds to zero, and a positive
    # tie that turns the angle back; targets beyond the largest gradient that the arithmetic can produce
    # are left out
    probe = Probe(stimulus, lanes)
    ties = 0
    missed = []
    for which, limit, shifts in ((1, 1 << (17 + lanes), range(2, 22)), (0, 1 << (18 + lanes), range(2, 23))):
        write_all(THETA, [512] * SLOTS)
        write_all(PHI, [0] * SLOTS)
        lower = (511, 0) if which == 0 else (512, 4095)
        tables = {codes: gradient_table(rng, *codes, which) for codes in ((512, 0), lower)}
        observers = [ConstantSource(slot) for slot in observer_slots(rng, (512, 0), lower)]

        # a step of one unit of 2^-8 code moves the angle across a code boundary, and the observers show
        # that in their rotated samples; the positive tie and the slot after it are rotated one unit lower
        def emit(slot, observe):
            stimulus.samples([ConstantSource(slot)] * SLOTS, 1)
            if observe:
                stimulus.samples(zero, 11)
                for observer in observers:
                    stimulus.samples([observer] * SLOTS, 1)

        for shift in shifts:
            write_all(STEP, [step_value(31, shift) if which else step_value(shift, 31)] * SLOTS)
            tile = probe.state().tiles[0]
            expect((tile.theta_acc, tile.phi_acc) == (512 << 8, 0), f"angles moved at shift {shift}")
            # one lane alone reaches few exact products of larger powers of two, so a tie and its
            # positive partner are left out together when either is missing
            half = 1 << (shift - 1)
            wanted = [(-half, (512, 0)), (half, lower)] if half <= limit else []
            slots = [slot_for(rng, tables[codes], target, lanes) for target, codes in wanted]
            paired = len(slots) == 2 and None not in slots
            if half // 2 <= limit:
                wanted.append((-half // 2, lower if paired else (512, 0)))
                slots.append(slot_for(rng, tables[wanted[-1][1]], -half // 2, lanes))
            for number, ((target, codes), slot) in enumerate(zip(wanted, slots)):
                if slot is None or (number < 2 and len(wanted) == 3 and not paired):
                    expect(lanes == 1, f"no slot with gradient {target} at shift {shift}")
                    missed.append(target)
                else:
                    emit(slot, target < 0)
                ties += 1
    write_all(STEP, [step_value(6, 6)] * SLOTS)

    sources = [Source(rng, "qpsk", lambda edge, m=random_channel(rng): m) for _ in range(SLOTS)]
    stimulus.samples(sources, 300)
    for row in range(4):
        stimulus.request(row, row & 1)
        stimulus.samples(sources, 2)
    stimulus.request(status=1)
    stimulus.idle(RESPONSE_LATENCY + 2)

    outputs = simulate(stimulus, lanes)
    # with one gradient lane the phase gradient stays below 2^19, so only the rotation step saturates
    expect(saturated[0] or lanes == 1, "phase step does not saturate at shift 0")
    expect(saturated[1], "rotation step does not saturate at shift 0")
    return stimulus, outputs, f"saturating steps, phase {saturated[0]}, rotation {saturated[1]}, {ties - len(missed)} of {ties} rounding ties"


CASE_BUILDERS = {
    "workload": case_workload,
    "exact": case_exact,
    "loop": case_loop,
    "reset": case_reset,
    "freeze": case_freeze,
    "history": case_history,
    "deskew": case_deskew,
    "converge": case_converge,
    "config": case_config,
    "steps": case_steps,
}


SLOT_CASE_BUILDERS = {
    "idle": case_idle,
    "cosine": case_cosine,
}


def main():
    parser = argparse.ArgumentParser(description="Build the testbench cases from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to build, default all")
    parser.add_argument("--grad-lanes", type=int, help="gradient lanes, default the tile's RTL default")
    parser.add_argument("--output", type=Path, default=CASES, help="folder for the case files")
    arguments = parser.parse_args()
    builders = CASE_BUILDERS | SLOT_CASE_BUILDERS
    names = arguments.names or list(builders)
    lanes = arguments.grad_lanes or grad_lanes()
    total = 0
    for name in names:
        stimulus, outputs, note = builders[name](lanes)
        write_case(arguments.output, name, stimulus, outputs)
        total += len(stimulus.rows)
        print(f"{name}: {len(stimulus.rows)} edges, {note}")
    print(f"{total} edges, GRAD_LANES {lanes}")


if __name__ == "__main__":
    main()
