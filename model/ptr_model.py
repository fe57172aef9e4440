import struct

from gen_tables import sine_table

VALUES, SLOPES = sine_table()

THETA_LIMIT = 262144
PHI_WRAP = 1 << 20
ERROR_RESET = 4080

STEP, LOCK, THETA, PHI, CONTROL = range(5)

SAMPLE, CONFIG, REQUEST, MARKER = range(4)
HISTORY, STATUS = 1, 2

SLOT_MASK = (1 << 64) - 1
unpack_slot = struct.Struct("<8b").unpack
pack_slot = struct.Struct("<8b").pack


def rnd_sat(x, sh, w):
    if sh:
        q = (abs(x) + (1 << (sh - 1))) >> sh
        if x < 0:
            q = -q
    else:
        q = x
    high = (1 << (w - 1)) - 1
    low = -(1 << (w - 1))
    if q > high:
        return high
    if q < low:
        return low
    return q


def quarter_sine(u):
    i = min(u >> 4, 63)
    f = u - 16 * i
    return rnd_sat(VALUES[i] * 16 + SLOPES[i] * f, 7, 10)


QUARTER = [quarter_sine(u) for u in range(1025)]


def sin_cos(code):
    angle = code & 0xFFF
    quadrant = angle >> 10
    r = angle & 0x3FF
    rising = QUARTER[r]
    falling = QUARTER[1024 - r]
    if quadrant == 0:
        return rising, falling
    if quadrant == 1:
        return falling, -rising
    if quadrant == 2:
        return -rising, -falling
    return -falling, rising


def coefficients(theta_code, phi_code):
    st, a = sin_cos(theta_code)
    sp, cp = sin_cos(phi_code)
    br = rnd_sat(st * cp, 9, 10)
    bi = rnd_sat(st * sp, 9, 10)
    cbr = rnd_sat(a * br, 9, 10)
    cbi = rnd_sat(a * bi, 9, 10)
    return a, br, bi, cp, sp, cbr, cbi


def butterfly(lane, a, br, bi):
    xi, xq, yi, yq = lane
    out = []
    for v in (a * xi - br * yi - bi * yq,
              a * xq - br * yq + bi * yi,
              br * xi - bi * xq + a * yi,
              br * xq + bi * xi + a * yq):
        out.append(rnd_sat(v, 9, 8))
    return out


def stokes(xi, xq, yi, yq):
    s1 = xi * xi + xq * xq - yi * yi - yq * yq
    s2 = 2 * (xi * yi + xq * yq)
    s3 = 2 * (xi * yq - xq * yi)
    return s1, s2, s3


# byte-wise rounding of the butterfly sums, rnd_sat(v, 9, 8) for |v| < 2^18
ROUND_OFFSET = 1 << 18
ROUND_BYTE = [rnd_sat(v - ROUND_OFFSET, 9, 8) for v in range(2 * ROUND_OFFSET)]


class Tile:
    # -1 turns the loop into one that subtracts the gradient, which must fail to converge
    update_sign = 1

    def __init__(self, grad_lanes=1):
        assert grad_lanes in (1, 2)
        self.grad_lanes = grad_lanes

        # pin and reset registers
        self.rst_pin = 0
        self.rst_local = 0
        self.in_pin = 0
        self.in_valid_pin = 0
        self.cfg_we_pin = 0
        self.cfg_addr_pin = 0
        self.cfg_data_pin = 0
        self.freeze_pin = 0

        # sample pipeline, records of stages 5 to 10
        self.staging_valid = 0
        self.staging = 0
        self.pipe = [None] * 6
        self.out_data = 0
        self.out_valid = 0

        # trig stages 1 to 4, each (angle codes, neg)
        self.trig = [(0, 0)] * 4
        self.coefficient_cache = {}

        # gradient output register
        self.valid11 = 0
        self.step_theta = 0
        self.step_phi = 0
        self.tag11 = 0

        self.theta_acc = 0
        self.phi_acc = 0
        self.neg = 0

        self.theta_shift = 10
        self.phi_shift = 10
        self.lock_threshold = 32
        self.adapt_enable = 1

        self.err_acc = ERROR_RESET
        self.lock_q = 0
        self.lock_out = 0
        self.hist_out = 0

    def step(self, rst_n, in_data, in_valid, cfg_we, cfg_addr, cfg_data, freeze):
        out_data, out_valid, lock, hist_data = self.edge(
            rst_n, in_data, in_valid, cfg_we, cfg_addr, cfg_data, freeze)
        return {"out_data": out_data, "out_valid": out_valid, "lock": lock, "hist_data": hist_data}

    def coefficients(self, key):
        values = self.coefficient_cache.get(key)
        if values is None:
            if len(self.coefficient_cache) > 65536:
                self.coefficient_cache.clear()
            values = coefficients(key >> 12, key & 0xFFF)
            self.coefficient_cache[key] = values
        return values

    def sample(self, data, trig):
        key, tag = trig
        a, br, bi, cp, sp, cbr, cbi = self.coefficients(key)
        if tag:
            a, br, bi = -a, -br, -bi
        x0i, x0q, y0i, y0q, x1i, x1q, y1i, y1q = unpack_slot(data.to_bytes(8, "little"))
        rb = ROUND_BYTE
        o = ROUND_OFFSET

        # butterflies
        u0i = rb[a * x0i - br * y0i - bi * y0q + o]
        u0q = rb[a * x0q - br * y0q + bi * y0i + o]
        v0i = rb[br * x0i - bi * x0q + a * y0i + o]
        v0q = rb[br * x0q + bi * x0i + a * y0q + o]
        u1i = rb[a * x1i - br * y1i - bi * y1q + o]
        u1q = rb[a * x1q - br * y1q + bi * y1i + o]
        v1i = rb[br * x1i - bi * x1q + a * y1i + o]
        v1q = rb[br * x1q + bi * x1i + a * y1q + o]
        out_word = int.from_bytes(pack_slot(u0i, u0q, v0i, v0q, u1i, u1q, v1i, v1q), "little")

        # stokes and gradient, lane 0
        s1 = u0i * u0i + u0q * u0q - v0i * v0i - v0q * v0q
        s2 = 2 * (u0i * v0i + u0q * v0q)
        s3 = 2 * (u0i * v0q - u0q * v0i)
        error = abs(s1) >> 7
        if error > 255:
            error = 255
        s1r = rnd_sat(s1, 5, 12)
        grad_theta = s1r * rnd_sat(s2 * cp + s3 * sp, 14, 12)
        grad_phi = s1r * rnd_sat(s3 * cbr - s2 * cbi, 14, 12)

        if self.grad_lanes == 2:
            s1 = u1i * u1i + u1q * u1q - v1i * v1i - v1q * v1q
            s2 = 2 * (u1i * v1i + u1q * v1q)
            s3 = 2 * (u1i * v1q - u1q * v1i)
            s1r = rnd_sat(s1, 5, 12)
            grad_theta += s1r * rnd_sat(s2 * cp + s3 * sp, 14, 12)
            grad_phi += s1r * rnd_sat(s3 * cbr - s2 * cbi, 14, 12)

        return out_word, error, grad_theta, grad_phi, tag

    def edge(self, rst_n, in_data, in_valid, cfg_we, cfg_addr, cfg_data, freeze):
        pipe = self.pipe
        theta_acc = self.theta_acc
        phi_acc = self.phi_acc
        neg = self.neg

        # trig stage 1 reads the angles as they stood before this edge
        trig = self.trig
        trig.insert(0, ((((theta_acc >> 8) & 0xFFF) << 12) | (phi_acc >> 8), neg))
        stage4 = trig.pop()

        if not self.rst_local:
            self.reset()
        else:
            self.hist_out = ((self.err_acc >> 4) << 24) | ((phi_acc >> 8) << 12) | ((theta_acc >> 8) & 0xFFF)
            self.lock_out = self.lock_q
            self.lock_q = 1 if (self.err_acc >> 4) <= self.lock_threshold else 0

            # out pin from stage 6
            record = pipe[1]
            if record is None:
                self.out_valid = 0
            else:
                self.out_valid = 1
                self.out_data = record[0]

            # error filter at stage 9
            record = pipe[3]
            if record is not None:
                self.err_acc = self.err_acc - (self.err_acc >> 4) + record[1]

            # angle update at stage 12
            if self.valid11:
                s_theta = self.step_theta if self.tag11 == neg else -self.step_theta
                s_phi = self.step_phi
                if self.update_sign != 1:
                    s_theta = -s_theta
                    s_phi = -s_phi
                u = theta_acc + s_theta
                if u > THETA_LIMIT or u < -THETA_LIMIT:
                    self.phi_acc = (phi_acc + s_phi + (PHI_WRAP >> 1)) % PHI_WRAP
                    self.neg = neg ^ 1
                else:
                    self.theta_acc = u
                    self.phi_acc = (phi_acc + s_phi) % PHI_WRAP

            # gradient output register at stage 11
            record = pipe[5]
            if record is not None and not self.freeze_pin and self.adapt_enable:
                self.valid11 = 1
                self.step_theta = rnd_sat(record[2], self.theta_shift, 20)
                self.step_phi = rnd_sat(record[3], self.phi_shift, 20)
                self.tag11 = record[4]
            else:
                self.valid11 = 0

            # configuration registers
            if self.cfg_we_pin:
                self.write(self.cfg_addr_pin, self.cfg_data_pin, phi_acc, neg, theta_acc)

        # sample pipeline, stages 5 to 10
        pipe.pop()
        if self.staging_valid and self.rst_local:
            pipe.insert(0, self.sample(self.staging, stage4))
        else:
            pipe.insert(0, None)
        if self.in_valid_pin:
            self.staging = self.in_pin
        self.staging_valid = self.in_valid_pin if self.rst_local else 0

        # pin registers
        self.in_pin = in_data
        self.in_valid_pin = in_valid
        self.cfg_we_pin = cfg_we
        self.cfg_addr_pin = cfg_addr
        self.cfg_data_pin = cfg_data
        self.freeze_pin = freeze
        self.rst_local = self.rst_pin
        self.rst_pin = rst_n

        return self.out_data, self.out_valid, self.lock_out, self.hist_out

    def write(self, address, data, phi_acc, neg, theta_acc):
        # a forced angle replaces the whole update of this edge
        if address == STEP:
            self.theta_shift = data & 0x1F
            self.phi_shift = (data >> 8) & 0x1F
        elif address == LOCK:
            self.lock_threshold = data & 0xFF
        elif address == THETA:
            code = data & 0xFFF
            if code & 0x800:
                code -= 0x1000
            code = max(-1024, min(1024, code))
            self.theta_acc = code * 256
            self.phi_acc = phi_acc
            self.neg = 0
        elif address == PHI:
            self.phi_acc = (data & 0xFFF) * 256
            self.theta_acc = theta_acc
            self.neg = neg
        elif address == CONTROL:
            self.adapt_enable = data & 1

    def reset(self):
        self.pipe[:] = [None] * 6
        self.out_valid = 0
        self.valid11 = 0
        self.theta_acc = 0
        self.phi_acc = 0
        self.neg = 0
        self.theta_shift = 10
        self.phi_shift = 10
        self.lock_threshold = 32
        self.adapt_enable = 1
        self.err_acc = ERROR_RESET
        self.lock_q = 0
        self.lock_out = 0
        self.hist_out = 0


class Top:
    def __init__(self, grad_lanes=1):
        self.tiles = [Tile(grad_lanes) for _ in range(8)]
        self.edge_count = 0

        # rst_n as sampled at the last four edges, newest first
        self.reset_pipe = [0, 0, 0, 0]
        self.word = (SAMPLE, 0, 0)
        self.freeze_capture = 0
        self.freeze_band = 0

        # reads and configuration writes on their way to the tiles, newest first
        self.read_pipe = [None] * 3
        self.config_pipe = [None] * 3

        idle = (0, 0, 0, 0)
        self.tile_out = [idle] * 8
        self.band = [idle] * 8

        self.buffers = [[0] * 128 for _ in range(8)]
        self.history = [[[0] * 4 for _ in range(256)] for _ in range(2)]
        self.reset()

    def reset(self):
        self.enable = 0xFF
        self.enable_mask = 0xFF
        self.aligned = [0] * 8
        self.wr_ptr = [0] * 8
        self.rd_ptr = 0
        self.started = 0
        self.overflow = 0
        self.align_lost = 0
        self.threshold = 64
        self.decimation = 16
        self.log_enable = 1
        self.log_count = 0
        self.log_ptr = 0
        self.log_writes = []
        self.queue = []
        self.last_request = None
        self.responses = {}
        self.read_pipe = [None] * 3
        self.config_pipe = [None] * 3
        self.out_type = 0
        self.out_valid = 0
        self.out_data = 0
        self.cr_lock = 0

    def step(self, rst_n, in_type, in_valid, in_data, cr_freeze):
        out_type, out_valid, out_data, cr_lock = self.edge(rst_n, in_type, in_valid, in_data, cr_freeze)
        return {"out_type": out_type, "out_valid": out_valid, "out_data": out_data, "cr_lock": cr_lock}

    def levels(self):
        rd_ptr = self.rd_ptr
        return [(wr - rd_ptr) & 0xFF for wr in self.wr_ptr]

    def status_word(self, refused, refused_config):
        word = self.overflow | (self.align_lost << 8) | (self.started << 9)
        word |= (refused << 10) | (refused_config << 11)
        word |= sum(bit << k for k, bit in enumerate(self.aligned)) << 16
        word |= self.enable << 24
        word |= self.cr_lock << 32
        word |= len(self.queue) << 40
        return word

    def edge(self, rst_n, in_type, in_valid, in_data, cr_freeze):
        x = self.edge_count
        self.edge_count = x + 1
        in_reset = not self.reset_pipe[3]
        band = self.band

        # output registers
        if in_reset:
            self.out_type = 0
            self.out_valid = 0
            self.out_data = 0
            self.cr_lock = 0
        else:
            response = self.responses.pop(x - 12, None)
            lock = 0
            for k in range(8):
                lock |= band[k][2] << k
            self.cr_lock = lock
            if response is not None:
                self.out_type = response[0]
                self.out_valid = 0
                self.out_data = response[-1]
            else:
                valid = 0
                data = 0
                for k in range(8):
                    if band[k][1]:
                        valid |= 1 << k
                        data |= band[k][0] << (64 * k)
                self.out_type = SAMPLE
                self.out_valid = valid
                self.out_data = data

        # tiles see the reads and writes issued three edges ago
        self.band = self.tile_out
        read = self.read_pipe[2]
        config = self.config_pipe[2]
        tile_rst = self.reset_pipe[1]
        freeze = self.freeze_band
        outputs = []
        for k, tile in enumerate(self.tiles):
            if read is not None and (read[0] >> k) & 1:
                slot, slot_valid = read[1][k], 1
            else:
                slot, slot_valid = 0, 0
            if config is not None and config[0] == k:
                outputs.append(tile.edge(tile_rst, slot, slot_valid, 1, config[1], config[2], (freeze >> k) & 1))
            else:
                outputs.append(tile.edge(tile_rst, slot, slot_valid, 0, 0, 0, (freeze >> k) & 1))
        self.tile_out = outputs

        if in_reset:
            self.reset()
        else:
            self.control(x, band)

        # input registers
        self.word = (in_type, in_valid, in_data)
        self.freeze_band = self.freeze_capture
        self.freeze_capture = cr_freeze
        self.reset_pipe.insert(0, rst_n)
        self.reset_pipe.pop()

        return self.out_type, self.out_valid, self.out_data, self.cr_lock

    def control(self, x, band):
        enable = self.enable
        levels = self.levels()
        enabled = [k for k in range(8) if (enable >> k) & 1]

        all_ready = bool(enabled)
        any_empty = False
        for k in enabled:
            if not self.aligned[k] or levels[k] < self.threshold:
                all_ready = False
            if levels[k] == 0:
                any_empty = True

        # pending configuration queue
        queue_length = len(self.queue)
        eligible = [entry for entry in self.queue
                    if not (enable >> entry[0]) & 1 or entry[3] == self.rd_ptr]
        issued = None
        tag_pause = len(eligible) > 1
        if eligible:
            issued = eligible[0]
            self.queue.remove(issued)

        # lockstep read
        read = None
        responses = self.responses
        if self.started and not any_empty and (x - 3) not in responses and not tag_pause:
            address = self.rd_ptr & 0x7F
            read = (enable, [buffer[address] for buffer in self.buffers])
            self.rd_ptr = (self.rd_ptr + 1) & 0xFF
        if all_ready:
            self.started = 1

        # history memories, reads first
        reading = [False, False]
        request = responses.get(x - 10)
        if request is not None and request[0] == HISTORY:
            memory = request[2]
            reading[memory] = True
            row = request[1]
            words = self.history[memory][row]
            data = sum(word << (32 * j) for j, word in enumerate(words))
            responses[x - 10] = (HISTORY, row, memory, data | (row << 128) | (memory << 136))
        pending = []
        for write in self.log_writes:
            when, memory, row, words = write
            if when != x:
                pending.append(write)
            elif reading[memory]:
                pending.append((x + 1, memory, row, words))
            else:
                self.history[memory][row] = words
        self.log_writes = pending

        # decimation strobe
        if self.log_enable:
            if self.log_count == max(2, self.decimation) - 1:
                self.log_count = 0
                for memory in range(2):
                    words = [band[4 * memory + j][3] for j in range(4)]
                    self.log_writes.append((x + 1, memory, self.log_ptr, words))
                self.log_ptr = (self.log_ptr + 1) & 0xFF
            else:
                self.log_count += 1

        # input word sampled at the previous edge
        word_type, valid, data = self.word
        e = x - 1
        resync = False
        if word_type == SAMPLE:
            for k in enabled:
                if (valid >> k) & 1 and self.aligned[k]:
                    if levels[k] <= 126:
                        self.buffers[k][self.wr_ptr[k] & 0x7F] = (data >> (64 * k)) & SLOT_MASK
                        self.wr_ptr[k] = (self.wr_ptr[k] + 1) & 0xFF
                    else:
                        self.overflow |= 1 << k
                        self.align_lost = 1
        elif word_type == MARKER:
            for k in enabled:
                if (valid >> k) & 1:
                    self.aligned[k] = 1
        elif word_type == CONFIG:
            value = data & 0xFFFFFFFF
            address = (data >> 32) & 0xFF
            target = (data >> 40) & 0xF
            if target < 8:
                # the tile bus has four address bits, so higher addresses are dropped here
                if address < 16:
                    if queue_length < 8:
                        self.queue.append((target, address, value, self.wr_ptr[target]))
                    else:
                        responses[e] = (STATUS, 1, 1)
            elif target == 8:
                if address == 0:
                    self.enable_mask = value & 0xFF
                    resync = (value >> 8) & 1
                elif address == 1:
                    self.threshold = value & 0x7F
                elif address == 2:
                    self.decimation = value & 0xFF
                    self.log_enable = (value >> 8) & 1
                    self.log_count = 0
                    self.log_ptr = 0
        elif word_type == REQUEST:
            if self.last_request == e - 1:
                responses[e] = (STATUS, 1, 0)
            else:
                self.last_request = e
                if (data >> 9) & 1:
                    responses[e] = (STATUS, 0, 0)
                else:
                    responses[e] = (HISTORY, data & 0xFF, (data >> 8) & 1)

        if resync:
            self.enable = self.enable_mask
            self.aligned = [0] * 8
            self.wr_ptr = [0] * 8
            self.rd_ptr = 0
            self.started = 0
            self.overflow = 0
            self.align_lost = 0
            self.queue = [(tile, address, value, 0) for tile, address, value, tag in self.queue]

        # status answers take the state after this edge
        request = responses.get(x - 10)
        if request is not None and request[0] == STATUS:
            responses[x - 10] = (STATUS, request[1], request[2],
                                 self.status_word(request[1], request[2]))

        self.read_pipe.insert(0, read)
        self.read_pipe.pop()
        self.config_pipe.insert(0, issued)
        self.config_pipe.pop()
