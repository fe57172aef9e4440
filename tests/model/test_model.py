import cmath
import math
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_tables
import ptr_model as model
from ptr_model import CONFIG, HISTORY, MARKER, REQUEST, SAMPLE, STATUS, Tile, Top, rnd_sat

CODE = 2 * math.pi / 4096


def code(radians):
    return round(radians / CODE)


def signed12(value):
    return value - 4096 if value & 0x800 else value


def pack(symbols):
    values = []
    for x, y in symbols:
        for part in (x.real, x.imag, y.real, y.imag):
            values.append(max(-128, min(127, round(part))))
    return int.from_bytes(model.pack_slot(*values), "little")


def unpack(word):
    b = model.unpack_slot(word.to_bytes(8, "little"))
    return [(complex(b[0], b[1]), complex(b[2], b[3])), (complex(b[4], b[5]), complex(b[6], b[7]))]


def qpsk(rng, amplitude=60):
    return complex(rng.choice((-amplitude, amplitude)), rng.choice((-amplitude, amplitude)))


def rotation(theta, phi):
    c, s = math.cos(theta), math.sin(theta)
    return [[c, -s * cmath.exp(-1j * phi)], [s * cmath.exp(1j * phi), c]]


def random_unitary(rng):
    a = complex(rng.gauss(0, 1), rng.gauss(0, 1))
    b = complex(rng.gauss(0, 1), rng.gauss(0, 1))
    norm = math.hypot(abs(a), abs(b))
    a, b = a / norm, b / norm
    phase = cmath.exp(1j * rng.uniform(-math.pi, math.pi))
    return [[a * phase, -b.conjugate() * phase], [b * phase, a.conjugate() * phase]]


def apply(h, x, y):
    return h[0][0] * x + h[0][1] * y, h[1][0] * x + h[1][1] * y


# tile helpers

def idle(tile, edges=1, rst_n=1):
    for _ in range(edges):
        result = tile.step(rst_n, 0, 0, 0, 0, 0, 0)
    return result


def reset_tile(tile):
    idle(tile, 4, rst_n=0)
    idle(tile, 3)


def write(tile, address, data):
    tile.step(1, 0, 0, 1, address, data, 0)
    idle(tile)


class Crosstalk:
    def __init__(self):
        self.own = 0j
        self.other = 0j

    def add(self, received, x, y):
        self.own += received * x.conjugate()
        self.other += received * y.conjugate()

    def db(self):
        return 10 * math.log10(max(abs(self.other), 1e-9) ** 2 / max(abs(self.own), 1e-9) ** 2)

    def separation(self):
        return -abs(self.db())


def track(tile, channel, samples, seed=1):
    # the tile puts out a slot four edges after its in pin, so outputs are matched to symbols sent four calls earlier
    rng = random.Random(seed)
    sent = []
    crosstalk = Crosstalk()
    result = None
    for i in range(samples):
        h = channel(i)
        symbols = [(qpsk(rng), qpsk(rng)) for _ in range(2)]
        sent.append(symbols[0])
        result = tile.step(1, pack([apply(h, x, y) for x, y in symbols]), 1, 0, 0, 0, 0)
        if i >= max(4, samples - 2000):
            x, y = sent[i - 4]
            crosstalk.add(unpack(result["out_data"])[0][0], x, y)
    return result, crosstalk


def converge(h, samples=8000, seed=1):
    tile = Tile()
    reset_tile(tile)
    write(tile, model.STEP, 7 | (7 << 8))
    write(tile, model.LOCK, 6)
    # a fixed channel may settle with X and Y swapped, which is as good
    result, crosstalk = track(tile, lambda i: h, samples, seed)
    return result["hist_data"] >> 24, result["lock"], crosstalk.separation()


# arithmetic and tables

def test_rnd_sat_ties_and_saturation():
    assert [rnd_sat(x, 1, 8) for x in (1, 3, -1, -3)] == [1, 2, -1, -2]
    assert [rnd_sat(x, 2, 8) for x in (5, 6, -5, -6)] == [1, 2, -1, -2]
    assert [rnd_sat(x, 9, 8) for x in (255, 256, 768, -255, -256, -768)] == [0, 1, 2, 0, -1, -2]
    assert rnd_sat(127 * 512 + 255, 9, 8) == 127
    assert rnd_sat(127 * 512 + 256, 9, 8) == 127
    assert rnd_sat(-128 * 512 - 255, 9, 8) == -128
    assert rnd_sat(-128 * 512 - 256, 9, 8) == -128
    assert rnd_sat(300, 0, 8) == 127
    assert rnd_sat(-300, 0, 8) == -128
    assert rnd_sat(-128, 0, 8) == -128

    for sh in (1, 5, 9, 14):
        for x in range(-70000, 70000, 37):
            hardware = (x + (1 << (sh - 1)) - (1 if x < 0 else 0)) >> sh
            hardware = max(-2048, min(2047, hardware))
            assert rnd_sat(x, sh, 12) == hardware


def test_round_table_matches_rnd_sat():
    for v in range(-(1 << 18), 1 << 18, 7):
        assert model.ROUND_BYTE[v + model.ROUND_OFFSET] == rnd_sat(v, 9, 8)


def test_table_file_is_generated():
    text = (ROOT / "rtl" / "tile" / "ptr_trig_table.sv").read_text()
    assert text == gen_tables.table_verilog()
    values, slopes = gen_tables.sine_table()
    assert values[64] == 4096 and values[0] == 0
    assert max(values[:64]) < 4096 and 0 <= min(slopes) and max(slopes) < 128


def test_sine_within_two_lsb():
    for u in range(1025):
        expected = min(511.0, 512 * math.sin(u * math.pi / 2048))
        assert abs(model.QUARTER[u] - expected) <= 2, u
    for angle in range(4096):
        s, c = model.sin_cos(angle)
        assert abs(s - 512 * math.sin(signed12(angle) * CODE)) <= 2, angle
        assert abs(c - 512 * math.cos(signed12(angle) * CODE)) <= 2, angle


# butterfly

def test_butterfly_identity_at_zero():
    for phi in (0, 700, 2048, 3900):
        a, br, bi = model.coefficients(0, phi)[:3]
        assert (a, br, bi) == (511, 0, 0)
        for v in range(-128, 128):
            assert model.butterfly((v, -v - 1, v // 2, 127 - abs(v)), a, br, bi) == [v, -v - 1, v // 2, 127 - abs(v)]

    tile = Tile()
    reset_tile(tile)
    rng = random.Random(5)
    words = [rng.getrandbits(64) for _ in range(40)]
    outputs = [tile.step(1, word, 1, 0, 0, 0, 1) for word in words]
    for i in range(4, 40):
        assert outputs[i]["out_valid"] == 1
        assert outputs[i]["out_data"] == words[i - 4]


def test_unitarity():
    rng = random.Random(2)
    for theta in range(-1024, 1025, 8):
        phi = rng.randrange(4096)
        a, br, bi = model.coefficients(theta & 0xFFF, phi)[:3]
        assert abs(a * a + br * br + bi * bi - 512 * 512) <= 0.01 * 512 * 512
        for _ in range(4):
            lane = [rng.randint(-60, 60) for _ in range(4)]
            out = model.butterfly(lane, a, br, bi)
            power_in = sum(v * v for v in lane)
            power_out = sum(v * v for v in out)
            assert abs(power_out - power_in) <= 2 * math.sqrt(power_in) + 2 + 0.01 * power_in


def test_sample_matches_reference():
    rng = random.Random(4)
    for lanes in (1, 2):
        tile = Tile(lanes)
        for _ in range(300):
            theta, phi, neg = rng.randrange(-1024, 1025) & 0xFFF, rng.randrange(4096), rng.randrange(2)
            word = rng.getrandbits(64)
            out_word, error, grad_theta, grad_phi, tag = tile.sample(word, ((theta << 12) | phi, neg))

            a, br, bi, cp, sp, cbr, cbi = model.coefficients(theta, phi)
            sign = -1 if neg else 1
            expected = []
            theta_sum = phi_sum = 0
            for lane, symbols in enumerate(unpack(word)):
                x, y = symbols
                rotated = model.butterfly((int(x.real), int(x.imag), int(y.real), int(y.imag)), sign * a, sign * br, sign * bi)
                expected += rotated
                s1, s2, s3 = model.stokes(*rotated)
                if lane == 0:
                    assert error == min(255, abs(s1) >> 7)
                if lane < lanes:
                    s1r = rnd_sat(s1, 5, 12)
                    theta_sum += s1r * rnd_sat(s2 * cp + s3 * sp, 14, 12)
                    phi_sum += s1r * rnd_sat(s3 * cbr - s2 * cbi, 14, 12)
            assert out_word == int.from_bytes(model.pack_slot(*expected), "little")
            assert (grad_theta, grad_phi, tag) == (theta_sum, phi_sum, neg)


# angle loop

def test_loop_converges_on_qpsk():
    rng = random.Random(11)
    for _ in range(3):
        error, lock, crosstalk = converge(random_unitary(rng))
        assert error <= 2 and lock == 1 and crosstalk < -25


def test_subtracting_loop_does_not_converge(monkeypatch):
    monkeypatch.setattr(Tile, "update_sign", -1)
    rng = random.Random(11)
    for _ in range(3):
        error, lock, crosstalk = converge(random_unitary(rng))
        assert error > 20 and lock == 0 and crosstalk > -10


@pytest.mark.parametrize("degrees", [10, -10])
@pytest.mark.parametrize("phi", [0.4, 2.6, -1.3])
def test_ten_degrees_from_reset(degrees, phi):
    error, lock, crosstalk = converge(rotation(math.radians(degrees), phi), samples=12000)
    assert error <= 6 and lock == 1 and crosstalk < -20


def test_rotation_through_clamp():
    start, stop, samples, phi = math.radians(80), math.radians(100), 20000, 0.7
    tile = Tile()
    reset_tile(tile)
    write(tile, model.STEP, 7 | (7 << 8))
    write(tile, model.THETA, code(-start) & 0xFFF)
    write(tile, model.PHI, code(phi))
    idle(tile, 12)
    assert tile.neg == 0

    window = 2000
    for first in range(0, samples, window):
        def channel(i):
            return rotation(start + (stop - start) * (first + i) / samples, phi)
        result, crosstalk = track(tile, channel, window, seed=first)
        assert crosstalk.db() < -20, first
        assert result["hist_data"] >> 24 <= 4

    assert tile.neg == 1
    hist = result["hist_data"]
    assert abs(signed12(hist & 0xFFF) - code(stop - math.pi)) < 30
    assert abs(((hist >> 12) & 0xFFF) - (code(phi) + 2048)) < 30


def test_reflection_rule():
    tile = Tile()
    reset_tile(tile)
    write(tile, model.CONTROL, 0)
    tile.theta_acc = model.THETA_LIMIT - 100
    tile.phi_acc = 5

    # a step over the limit reflects, and steps still in flight from before it change sign
    for step_theta, tag, theta, phi, neg in ((150, 0, model.THETA_LIMIT - 100, 5 + 7 + (1 << 19), 1),
                                             (300, 0, model.THETA_LIMIT - 400, 5 + 14 + (1 << 19), 1),
                                             (-50, 1, model.THETA_LIMIT - 450, 5 + 21 + (1 << 19), 1),
                                             (600, 1, model.THETA_LIMIT - 450, 5 + 28, 0)):
        tile.valid11, tile.step_theta, tile.step_phi, tile.tag11 = 1, step_theta, 7, tag
        idle(tile)
        assert (tile.theta_acc, tile.phi_acc, tile.neg) == (theta, phi, neg)


def test_loop_latency():
    tile = Tile()
    reset_tile(tile)
    write(tile, model.STEP, 0)
    word = pack([(64, 64), (64, 64)])
    hist = [tile.step(1, word, 1, 0, 0, 0, 0)["hist_data"] for _ in range(30)]
    assert all(h & 0xFFFFFF == 0 for h in hist)

    # the write reaches the cfg pins at edge 0 and the angle at edge 1, which hist shows after edge 2
    theta = []
    hist = [tile.step(1, word, 1, 1, model.THETA, 100, 0)["hist_data"]]
    theta.append(tile.theta_acc)
    for _ in range(20):
        hist.append(tile.step(1, word, 1, 0, 0, 0, 0)["hist_data"])
        theta.append(tile.theta_acc)
    assert theta[1] == 100 * 256
    changed = [edge for edge in range(2, 21) if theta[edge] != theta[edge - 1]]
    assert changed[0] - 1 == 12
    codes = [signed12(h & 0xFFF) for h in hist]
    assert codes[2] == 100
    assert [edge for edge in range(3, 21) if codes[edge] != codes[edge - 1]][0] - 2 == 12


def test_freeze_timing():
    tile = Tile()
    reset_tile(tile)
    write(tile, model.STEP, 4 | (4 << 8))
    word = pack([(64, 64), (64, 64)])
    tile.step(1, word, 1, 1, model.THETA, 100, 0)
    theta, error = [tile.theta_acc], [255]
    for edge in range(1, 40):
        freeze = 1 if 15 <= edge < 25 else 0
        result = tile.step(1, word, 1, 0, 0, 0, freeze)
        theta.append(tile.theta_acc)
        error.append(result["hist_data"] >> 24)

    # the forced angle lands at edge 1 and is first seen by the update at edge 13
    updates = [edge for edge in range(1, 40) if theta[edge] != theta[edge - 1]]
    assert updates == [1, 13, 14, 15, 16] + list(range(27, 40))
    assert len(set(error[17:27])) == 10


def test_top_freeze_path():
    bench = TopBench(freeze=0)
    e = bench.now
    bench.freeze = 1 << 6
    bench.edge()
    bench.freeze = 0
    pins = [bench.top.tiles[6].freeze_pin]
    for _ in range(3):
        bench.edge()
        pins.append(bench.top.tiles[6].freeze_pin)
    assert pins == [0, 0, 1, 0]
    assert bench.top.tiles[5].freeze_pin == 0


# top

def config_word(target, address, value):
    return value | (address << 32) | (target << 40)


def request_word(row=0, memory=0, status=False):
    return row | (memory << 8) | (int(status) << 9)


class TopBench:
    def __init__(self, freeze=0xFF):
        self.top = Top()
        self.freeze = freeze
        self.outputs = []
        for _ in range(4):
            self.edge(rst_n=0)
        for _ in range(3):
            self.edge()

    @property
    def now(self):
        return len(self.outputs)

    def edge(self, word_type=SAMPLE, valid=0, data=0, rst_n=1):
        self.outputs.append(self.top.step(rst_n, word_type, valid, data, self.freeze))
        return self.outputs[-1]

    def idle(self, edges):
        for _ in range(edges):
            self.edge()

    def status(self):
        e = self.now
        self.edge(REQUEST, data=request_word(status=True))
        self.idle(12)
        response = self.outputs[e + 12]
        assert response["out_type"] == STATUS
        return response["out_data"]


def stream_slot(k, n):
    return pack([(complex(n & 0x7F, k), complex(-(n & 0x3F), 5)), (complex(k, 1), complex(2, 3))])


def test_response_at_twelve():
    bench = TopBench()
    bench.idle(40)
    e = bench.now
    bench.edge(REQUEST, data=request_word(row=1, memory=1))
    bench.idle(14)
    types = [bench.outputs[e + i]["out_type"] for i in range(1, 15)]
    assert types == [0] * 11 + [HISTORY, 0, 0]
    response = bench.outputs[e + 12]
    assert response["out_valid"] == 0
    assert response["out_data"] == (0xFF000000 * sum(1 << (32 * j) for j in range(4))) | (1 << 128) | (1 << 136)

    word = bench.status()
    assert word == (0xFF << 24)


def test_refused_back_to_back_request():
    bench = TopBench()
    e = bench.now
    for _ in range(3):
        bench.edge(REQUEST, data=request_word(status=True))
    bench.idle(16)
    answers = [bench.outputs[e + 12 + i] for i in range(3)]
    assert [answer["out_type"] for answer in answers] == [STATUS] * 3
    refused = [(answer["out_data"] >> 10) & 3 for answer in answers]
    assert refused == [0, 1, 0]
    assert bench.outputs[e + 15]["out_type"] == SAMPLE


def test_queue_full_refusal():
    bench = TopBench()
    bench.edge(MARKER, 0xFF)
    for n in range(5):
        bench.edge(SAMPLE, 0xFF, sum(stream_slot(k, n) << (64 * k) for k in range(8)))
    e = bench.now
    for i in range(9):
        bench.edge(CONFIG, data=config_word(3, model.LOCK, i))
    bench.idle(14)
    refusal = bench.outputs[e + 8 + 12]
    assert refusal["out_type"] == STATUS
    assert (refusal["out_data"] >> 10) & 3 == 3
    assert (refusal["out_data"] >> 40) & 0xF == 8
    assert [o["out_type"] for o in bench.outputs[e:e + 20]] == [SAMPLE] * 20
    assert bench.top.queue[0][3] == 5


def send_streams(bench, markers, total, gaps=()):
    # each subcarrier sends its marker, then one word every edge from the next one on
    sent = [0] * 8
    edge = 0
    while min(sent) < total:
        marking = [k for k in range(8) if markers[k] == edge]
        if marking:
            bench.edge(MARKER, sum(1 << k for k in marking))
        else:
            valid = 0
            data = 0
            for k in range(8):
                if markers[k] < edge and sent[k] < total and not any(k == g[0] and g[1] <= edge < g[2] for g in gaps):
                    valid |= 1 << k
                    data |= stream_slot(k, sent[k]) << (64 * k)
                    sent[k] += 1
            bench.edge(SAMPLE, valid, data)
        edge += 1


def check_aligned(bench, total):
    words = []
    for out in bench.outputs:
        if out["out_type"] == SAMPLE and out["out_valid"]:
            assert out["out_valid"] == 0xFF
            lanes = [unpack((out["out_data"] >> (64 * k)) & model.SLOT_MASK)[0][0] for k in range(8)]
            assert [int(lane.imag) for lane in lanes] == list(range(8))
            assert len({lane.real for lane in lanes}) == 1
            words.append(int(lanes[0].real))
    assert words == [n & 0x7F for n in range(total)]


def test_marker_alignment():
    bench = TopBench()
    for n in range(10):
        bench.edge(SAMPLE, 0xFF, sum(stream_slot(k, 100 + n) << (64 * k) for k in range(8)))
    start = bench.now
    send_streams(bench, [0, 3, 7, 7, 12, 20, 21, 30], 300)
    bench.idle(150)
    check_aligned(bench, 300)

    # the last marker goes in at start + 30 and its word 63 at start + 94, so the first read is at start + 97
    first = next(i for i, out in enumerate(bench.outputs) if out["out_valid"])
    assert first == start + 97 + 9
    status = bench.status()
    assert status & 0x3FF == 0x200 and (status >> 16) & 0xFF == 0xFF


def test_gaps_do_not_lose_alignment():
    bench = TopBench()
    gaps = [(2, 100, 180)] + [(k, 250, 450) for k in range(8)]
    send_streams(bench, [0, 0, 0, 0, 5, 5, 5, 5], 400, gaps)
    bench.idle(150)
    check_aligned(bench, 400)
    status = bench.status()
    assert status & 0x3FF == 0x200


@pytest.mark.parametrize("threshold", [64, 20])
def test_skew_limit(threshold):
    limit = 126 - threshold
    for lead, lost in ((limit, 0), (limit + 1, 1)):
        bench = TopBench()
        if threshold != 64:
            bench.edge(CONFIG, data=config_word(8, 1, threshold))
        markers = [lead] * 8
        markers[0] = 0
        send_streams(bench, markers, 300)
        bench.idle(150)
        status = bench.status()
        assert (status >> 8) & 1 == lost
        assert status & 0xFF == lost
        if not lost:
            check_aligned(bench, 300)

        if lost:
            bench.edge(CONFIG, data=config_word(8, 0, 0xFF | 0x100))
            send_streams(bench, [0] * 8, 200)
            bench.idle(150)
            assert bench.status() & 0x1FF == 0


def test_history_timing():
    bench = TopBench()
    h = bench.now
    bench.edge(CONFIG, data=config_word(8, 2, 0x100 | 2))
    bench.edge(CONFIG, data=config_word(0, model.THETA, 100))
    bench.idle(12)

    # strobes fall on h + 3 + 2 * row, so row 10 is captured at h + 23 and its write at h + 24 meets the first read
    requests = {h + 14: 10, h + 16: 10, h + 18: 3, h + 20: 4}
    while bench.now < h + 21:
        row = requests.get(bench.now)
        if row is None:
            bench.edge()
        else:
            bench.edge(REQUEST, data=request_word(row=row))
    bench.idle(12)

    logged = (0xFF000000 * sum(1 << (32 * j) for j in range(4)))
    expected = {h + 14: 0, h + 16: logged | 100, h + 18: logged, h + 20: logged | 100}
    for e, row in requests.items():
        response = bench.outputs[e + 12]
        assert response["out_type"] == HISTORY
        assert response["out_data"] == expected[e] | (row << 128), e - h


def test_config_follows_stream():
    bench = TopBench()
    top = bench.top
    writes = {40: (5, model.LOCK, 9), 41: (5, model.LOCK, 10), 45: (1, model.LOCK, 11)}
    tags = {}
    markers = [0, 0, 0, 0, 30, 30, 30, 30]
    sent = [0] * 8
    landed = []
    edge = 0
    while edge < 260:
        if edge in markers:
            bench.edge(MARKER, sum(1 << k for k in range(8) if markers[k] == edge))
        elif edge in writes:
            tile, address, value = writes[edge]
            tags[value] = sent[tile]
            bench.edge(CONFIG, data=config_word(tile, address, value))
        else:
            valid = sum(1 << k for k in range(8) if markers[k] < edge)
            bench.edge(SAMPLE, valid, sum(stream_slot(k, sent[k]) << (64 * k) for k in range(8) if (valid >> k) & 1))
            for k in range(8):
                sent[k] += (valid >> k) & 1
        for k in (1, 5):
            pins = top.tiles[k]
            if pins.cfg_we_pin:
                landed.append((k, pins.cfg_data_pin, pins.in_valid_pin, pins.in_pin, bench.now))
        edge += 1

    # the two writes with one tag go out on consecutive edges, and the read waits for the second
    assert tags == {9: 9, 10: 9, 11: 41}
    assert [entry[:4] for entry in landed] == [(5, 9, 0, landed[0][3]), (5, 10, 1, stream_slot(5, 9)),
                                               (1, 11, 1, stream_slot(1, 41))]
    assert landed[1][4] == landed[0][4] + 1


def test_reset_minimum():
    for early in (True, False):
        bench = TopBench(freeze=0)
        send_streams(bench, [0] * 8, 100)
        bench.edge(rst_n=0)
        bench.edge(rst_n=0)
        e_r = bench.now
        bench.idle(2)
        bench.edge(MARKER, 0xFF)
        if early:
            bench.edge(REQUEST, data=request_word(status=True))
        else:
            bench.edge(MARKER, 0xF0)
        status = bench.status()
        # the reset acts at depth four, so the output after e_r + 1 still carries a rotated slot
        assert bench.outputs[e_r + 1]["out_valid"] == 0xFF
        assert all(out["out_type"] == 0 and out["out_valid"] == 0 for out in bench.outputs[e_r + 2:e_r + 14])
        assert [o["out_type"] for o in bench.outputs[e_r:e_r + 16]].count(STATUS) == int(early)
        assert (status >> 16) & 0xFF == (0 if early else 0xF0)


def test_lock_path():
    bench = TopBench()
    e = bench.now
    bench.edge(CONFIG, data=config_word(2, model.LOCK, 255))
    bench.idle(12)
    locks = [out["cr_lock"] for out in bench.outputs[e:]]
    assert locks.index(4) == 10 and set(locks[10:]) == {4}
