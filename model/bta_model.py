# Burst timing aligner reference model

import math

BINS = 256
LANES = 8
BEATS = 32
PREAMBLE_BEATS = 2 * BEATS
COEF_WIDTH = 8

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)

MAX_GAP = 31


# Register map

REG_CTRL = 0x000
REG_STATUS = 0x001
REG_ERROR = 0x002
REG_DELAY_LIMIT = 0x003
REG_DROP_COUNT = 0x004
REG_COMMIT_INFO = 0x005
REG_ID = 0x006
REG_TRAINING = 0x400
REG_TABLE_ALL = 0x700
REG_TABLE = 0x800

ID_VALUE = 0x42544101

ERROR_ACCESS = 1 << 0
ERROR_NO_DESCRIPTOR = 1 << 1
ERROR_DROPPED = 1 << 2
ERROR_NO_COMMIT = 1 << 3
ERROR_CLAMPED = 1 << 4
ERROR_ENABLE = 1 << 5

STATUS_NO_DESCRIPTOR = 1 << 0
STATUS_ABORTED = 1 << 1
STATUS_NO_COMMIT = 1 << 2
STATUS_DROPPED = 1 << 3
STATUS_RESET = STATUS_NO_DESCRIPTOR | STATUS_ABORTED


def wrap(value, bits):
    span = 1 << bits
    value &= span - 1
    if value >= span >> 1:
        value -= span
    return value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_div(numerator, denominator):
    """Return floor(numerator / denominator + 1/2) for a positive denominator."""
    return (2 * numerator + denominator) // (2 * denominator)


def wrap12(value):
    return ((value + 2048) % 4096) - 2048


def frequency(beat, lane):
    return 8 * beat + lane - 128


# Correlator product

def correlate(xi, xq, ti, tq):
    return xi * ti - xq * tq, xi * tq + xq * ti


# Vectoring CORDIC

def cordic(pi, pq, angles=CORDIC_ANGLES):
    if pi < 0:
        x, y, z = -pi, -pq, 32768
    else:
        x, y, z = pi, pq, 0
    x = wrap(x, 19)
    y = wrap(y, 19)

    for i, angle in enumerate(angles):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        x = wrap(x, 19)
        y = wrap(y, 19)
        z &= 0xFFFF

    theta = ((z + 8) >> 4) % 4096
    mag = x >> 4
    return theta, mag


# Unwrap with gap prediction

def unwrap_block(thetas, mask):
    """Return the unwrapped phase u of every bin of one block, None where masked."""
    u_values = [None] * BINS
    have_last = False
    theta_last = 0
    u_last = 0
    f_last = 0
    step = 0

    for beat in range(BEATS):
        beat_sum = 0
        for lane in range(LANES):
            index = 8 * beat + lane
            if mask[index]:
                continue
            theta = thetas[index]
            if not have_last:
                d = theta - 4096 if theta >= 2048 else theta
                u = d
            else:
                gap = index - f_last - 1
                q = (gap * step + 4) >> 3
                d = wrap12(theta - theta_last - q) + q
                u = wrap(u_last + d, 20)
            beat_sum += d
            u_values[index] = u
            u_last = u
            theta_last = theta
            f_last = index
            have_last = True

        # Update the beat step only after a fully unmasked run of nine bins
        if beat > 0 and not any(mask[8 * beat - 1:8 * beat + 8]):
            step = sat(beat_sum, 15)

    return u_values


# Commit constants

def widest_gap(mask):
    widest = 0
    last = None
    for index in range(BINS):
        if not mask[index]:
            if last is not None:
                widest = max(widest, index - last - 1)
            last = index
    return widest


def commit_constants(mask0, mask1):
    masks = (mask0, mask1)
    n = [0, 0]
    f_sum = [0, 0]
    f_square = [0, 0]
    for k in range(2):
        for index in range(BINS):
            if not masks[k][index]:
                f = index - 128
                n[k] += 1
                f_sum[k] += f
                f_square[k] += f * f

    gap = max(widest_gap(mask0), widest_gap(mask1))
    info = n[0] | (n[1] << 9) | (min(gap, 63) << 18)
    constants = {"N": n, "F": f_sum, "Q": f_square, "gap": gap, "info": info}

    if n[0] < 2 or n[1] < 2 or gap > MAX_GAP:
        constants["refused"] = True
        return constants

    w = [n[k] * f_square[k] - f_sum[k] ** 2 for k in range(2)]
    dn = w[0] * n[1] + w[1] * n[0]
    p = n[0] * n[1]
    exponent = 0
    while exponent < 63 and 16 * p * 2 ** (exponent + 1) < 2 ** 17 * dn:
        exponent += 1

    constants.update({
        "refused": False,
        "W": w,
        "Dn": dn,
        "P": p,
        "E": exponent,
        "CR": round_div(16 * p * 2 ** exponent, dn),
        "CG": [round_div(16 * f_sum[k] * n[1 - k] * 2 ** exponent, dn) for k in range(2)],
        "RN": [round_div(2 ** 24, n[k]) for k in range(2)],
        "RN2": round_div(2 ** 24, n[0] + n[1]),
        "DQ": round_div(dn, p),
    })
    return constants


# Fit sums

def fit_sums(u_blocks, mag_blocks, masks):
    sums = {"Su": [0, 0], "Sfu": [0, 0], "Sv": [0, 0], "Svv": 0, "Sm": 0}
    for k in range(2):
        for index in range(BINS):
            if masks[k][index]:
                continue
            u = u_blocks[k][index]
            v = u >> 6
            sums["Su"][k] += u
            sums["Sfu"][k] += (index - 128) * u
            sums["Sv"][k] += v
            sums["Svv"] += v * v
            sums["Sm"] += mag_blocks[k][index]

    for k in range(2):
        sums["Su"][k] = wrap(sums["Su"][k], 28)
        sums["Sfu"][k] = wrap(sums["Sfu"][k], 36)
        sums["Sv"][k] = wrap(sums["Sv"][k], 22)
    sums["Svv"] &= (1 << 36) - 1
    sums["Sm"] &= (1 << 22) - 1
    return sums


# Slope and delay

def fit(sums, constants):
    exponent = constants["E"]
    y = (-(sums["Sfu"][0] + sums["Sfu"][1]) * constants["CR"]
         + sums["Su"][0] * constants["CG"][0]
         + sums["Su"][1] * constants["CG"][1])
    return sat((y + (1 << (exponent - 1))) >> exponent, 16)


def delay_code(dc):
    return dc >> 8, dc & 0xFF


def applied_delay(dc, delay_limit):
    limit = min(delay_limit, 32767)
    da = max(-limit, min(limit, dc))
    return da, da != dc


# Quality

def quality(sums, constants, dc):
    a = [(sums["Sv"][k] ** 2 * constants["RN"][k]) >> 24 for k in range(2)]
    x = (dc * dc * constants["DQ"]) >> 20
    rss = max(0, sums["Svv"] - a[0] - a[1] - x)
    v = (rss * constants["RN2"]) >> 24
    m = (sums["Sm"] * constants["RN2"]) >> 24
    return min(65535, (m << 14) // (1024 + v))


# Rotator

def expected_table():
    words = []
    for k in range(256):
        cosine = round(65535 * math.cos(2 * math.pi * k / 1024))
        sine = round(65535 * math.sin(2 * math.pi * k / 1024))
        words.append(cosine | (sine << 16))
    return words


def rotator_phase(f, da):
    phi = (f * da * 16) % (1 << 20)
    return ((phi + 512) >> 10) % 1024


def coefficient(address, table_word, coef_width=COEF_WIDTH):
    shift = 17 - coef_width
    cm = (table_word & 0xFFFF) >> shift
    sm = (table_word >> 16) >> shift
    quadrant = address >> 8
    return ((cm, sm), (-sm, cm), (-cm, -sm), (sm, -cm))[quadrant]


def rotate_bin(xi, xq, c, s, coef_width=COEF_WIDTH):
    yi = xi * c - xq * s
    yq = xi * s + xq * c
    half = 1 << (coef_width - 2)
    shift = coef_width - 1
    return sat((yi + half) >> shift, 8), sat((yq + half) >> shift, 8)


def rotate_beat(data, beat, da, tables, coef_width=COEF_WIDTH):
    """Rotate one 128-bit beat of a block; tables[lane] is that lane's 256-word table."""
    out = 0
    for lane, (xi, xq) in enumerate(unpack_beat(data)):
        address = rotator_phase(frequency(beat, lane), da)
        c, s = coefficient(address, tables[lane][address & 0xFF], coef_width)
        out |= pack_bin(*rotate_bin(xi, xq, c, s, coef_width)) << (16 * lane)
    return out


# Beat packing

def pack_bin(i, q):
    return (i & 0xFF) | ((q & 0xFF) << 8)


def unpack_bin(word):
    return wrap(word & 0xFF, 8), wrap((word >> 8) & 0xFF, 8)


def pack_beat(bins):
    data = 0
    for lane, (i, q) in enumerate(bins):
        data |= pack_bin(i, q) << (16 * lane)
    return data


def unpack_beat(data):
    return [unpack_bin((data >> (16 * lane)) & 0xFFFF) for lane in range(LANES)]


# Preamble measurement

def measure(blocks, training, constants, angles=CORDIC_ANGLES):
    """Measure one preamble.

    blocks[k][index] is the received bin (xi, xq) and training[k][index] the
    stored word (ti, tq, mask) of block k, index = f + 128.
    """
    masks = [[training[k][index][2] for index in range(BINS)] for k in range(2)]
    thetas = [[0] * BINS for _ in range(2)]
    mags = [[0] * BINS for _ in range(2)]
    for k in range(2):
        for index in range(BINS):
            xi, xq = blocks[k][index]
            ti, tq, _ = training[k][index]
            thetas[k][index], mags[k][index] = cordic(*correlate(xi, xq, ti, tq), angles)

    u_blocks = [unwrap_block(thetas[k], masks[k]) for k in range(2)]
    sums = fit_sums(u_blocks, mags, masks)
    dc = fit(sums, constants)
    return {
        "theta": thetas,
        "mag": mags,
        "u": u_blocks,
        "sums": sums,
        "Dc": dc,
        "quality": quality(sums, constants, dc),
    }


# Training store words

def training_beat(bins, mask):
    """Pack eight (ti, tq) bins and their mask bits into a 140-bit training beat."""
    word = 0
    for lane in range(LANES):
        ti, tq = bins[lane]
        lane_word = (ti & 0xFF) | ((tq & 0xFF) << 8) | ((1 if mask[lane] else 0) << 16)
        word |= lane_word << (17 * lane)
    return word


def training_words(block_bins, block_masks):
    """Return {register address: 28-bit data} for both training blocks."""
    words = {}
    for k in range(2):
        for beat in range(BEATS):
            lanes = range(8 * beat, 8 * beat + 8)
            beat_word = training_beat([block_bins[k][i] for i in lanes],
                                      [block_masks[k][i] for i in lanes])
            address = 32 * k + beat
            for macro in range(5):
                words[REG_TRAINING + 64 * macro + address] = (beat_word >> (28 * macro)) & 0xFFFFFFF
    return words


RESULT_DEPTH = 8
DESCRIPTOR_DEPTH = 8

# A descriptor offered at release beat r is visible in clk_dsp by beat r + 16.
# Offers of one batch follow each other at most one clk_mac cycle (4 beats) apart.
DESCRIPTOR_VISIBLE = 16
DESCRIPTOR_SPACING = 4


class Descriptor:
    def __init__(self, release, apply, tag, offer, visible):
        self.release = release
        self.apply = apply
        self.tag = tag
        self.offer = offer
        self.visible = visible
        self.popped_at = None
        self.flushed = False
        self.burst = None


class Burst:
    def __init__(self, sequence, start, taken, commit_valid):
        self.sequence = sequence
        self.start = start
        self.deadline = start + PREAMBLE_BEATS - 1
        self.taken = taken
        self.commit_valid = commit_valid
        self.number = None
        self.descriptor = None
        self.waiting = True
        self.blocks = []
        self.phase = "preamble0"
        self.result = None
        self.payload_blocks = 0
        self.dc = None
        self.da = None
        self.rotate = False
        self.clamped = False
        self.aborted = False
        self.measured = None
        self.quality = 0


class Bta:
    """Transaction-level model of the whole block.

    Register writes, descriptors and north beats go in in order. The south
    beats and results come out in the order in which the ports show them.
    """

    def __init__(self, coef_width=COEF_WIDTH, hold_results=False,
                 descriptor_visible=DESCRIPTOR_VISIBLE, descriptor_spacing=DESCRIPTOR_SPACING):
        self.coef_width = coef_width
        self.hold_results = hold_results
        self.descriptor_visible = descriptor_visible
        self.descriptor_spacing = descriptor_spacing
        self.training = [[0] * 64 for _ in range(5)]
        self.tables = [[0] * 256 for _ in range(LANES)]

        self.enable = False
        self.delay_limit = 0x7FFF
        self.error = 0
        self.drop_count = 0
        self.commit = None
        self.commit_refused = False
        self.commit_info = 0

        self.beat_index = 0
        self.block = None
        self.block_beats = 0
        self.running = None
        self.waiting = None
        self.bursts = []
        self.burst_number = 0
        self.slope_table = [None] * 8

        self.descriptors = []
        self.fifo = []
        self.south = []
        self.results = []
        self.pending_dropped = False
        self.push_result(0, 0, 0, 0, STATUS_RESET)

    # Registers

    @property
    def stopped(self):
        return not self.enable and self.block is None

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == REG_CTRL:
            self.write_ctrl(data)
        elif address == REG_ERROR:
            self.error &= ~data
        elif address == REG_DELAY_LIMIT:
            self.delay_limit = data & 0xFFFF
        elif address == REG_DROP_COUNT:
            self.drop_count = 0
        elif REG_TRAINING <= address < REG_TRAINING + 5 * 64:
            if self.stopped:
                offset = address - REG_TRAINING
                self.training[offset >> 6][offset & 63] = data & 0xFFFFFFF
                self.commit = None
            else:
                self.error |= ERROR_ACCESS
        elif REG_TABLE_ALL <= address < REG_TABLE_ALL + 256:
            if self.stopped:
                for lane in range(LANES):
                    self.tables[lane][address & 0xFF] = data
            else:
                self.error |= ERROR_ACCESS
        elif REG_TABLE <= address < REG_TABLE + 8 * 256:
            if self.stopped:
                self.tables[(address >> 8) & 7][address & 0xFF] = data
            else:
                self.error |= ERROR_ACCESS

    def write_ctrl(self, data):
        enable = bool(data & 1)
        committed = False
        if data & 2:
            if self.stopped:
                self.run_commit()
                committed = True
            else:
                self.error |= ERROR_ACCESS
        if data & 4:
            self.flush()

        if enable and committed and not self.enable:
            self.error |= ERROR_ENABLE
        elif enable != self.enable:
            if self.block is not None:
                raise ValueError("enable changed inside a block")
            self.enable = enable
            if not enable:
                self.stop_burst()

    def read(self, address):
        if address == REG_CTRL:
            return int(self.enable)
        if address == REG_STATUS:
            return (int(self.stopped) | (int(self.commit is not None) << 2)
                    | (int(self.commit_refused) << 3))
        if address == REG_ERROR:
            return self.error
        if address == REG_DELAY_LIMIT:
            return self.delay_limit
        if address == REG_DROP_COUNT:
            return self.drop_count
        if address == REG_COMMIT_INFO:
            return self.commit_info
        if address == REG_ID:
            return ID_VALUE
        if REG_TRAINING <= address < REG_TRAINING + 5 * 64:
            offset = address - REG_TRAINING
            return self.training[offset >> 6][offset & 63] if self.stopped else 0
        if REG_TABLE <= address < REG_TABLE + 8 * 256:
            return self.tables[(address >> 8) & 7][address & 0xFF] if self.stopped else 0
        return 0

    # Training store view

    def training_bins(self):
        """Return training[k][index] = (ti, tq, mask) from the store."""
        bins = [[None] * BINS for _ in range(2)]
        for address in range(64):
            beat_word = 0
            for macro in range(5):
                beat_word |= self.training[macro][address] << (28 * macro)
            k, beat = divmod(address, 32)
            for lane in range(LANES):
                lane_word = (beat_word >> (17 * lane)) & 0x1FFFF
                bins[k][8 * beat + lane] = (wrap(lane_word & 0xFF, 8),
                                            wrap((lane_word >> 8) & 0xFF, 8),
                                            lane_word >> 16)
        return bins

    def run_commit(self):
        bins = self.training_bins()
        constants = commit_constants([bins[0][i][2] for i in range(BINS)],
                                     [bins[1][i][2] for i in range(BINS)])
        self.commit_info = constants["info"]
        self.commit_refused = constants["refused"]
        self.commit = None if constants["refused"] else constants

    # Descriptors

    def add_descriptor(self, release, apply, tag):
        offer = release
        if self.descriptors:
            offer = max(offer, self.descriptors[-1].offer + self.descriptor_spacing)
        self.descriptors.append(Descriptor(release, apply, tag, offer, offer + self.descriptor_visible))

    def pending_descriptors(self):
        return [d for d in self.descriptors if d.popped_at is None and not d.flushed]

    def visible_descriptor(self):
        pending = self.pending_descriptors()
        if pending and pending[0].visible <= self.beat_index:
            return pending[0]
        return None

    def flush(self):
        for descriptor in self.pending_descriptors():
            if descriptor.visible <= self.beat_index:
                descriptor.flushed = True
            elif descriptor.offer <= self.beat_index:
                raise ValueError("flush with a descriptor in flight")

    def try_pair(self, burst):
        descriptor = self.visible_descriptor()
        if descriptor is None:
            return
        descriptor.popped_at = self.beat_index
        descriptor.burst = burst.sequence
        burst.descriptor = descriptor
        burst.waiting = False
        if self.waiting is burst:
            self.waiting = None
        if not burst.taken:
            self.push_burst_result(burst, aborted=True)

    # Results

    def push_result(self, tag, integer, fraction, quality_value, status):
        if self.hold_results and len(self.results) >= RESULT_DEPTH:
            self.drop_count = min(0xFFFF, self.drop_count + 1)
            self.error |= ERROR_DROPPED
            self.pending_dropped = True
            return
        if self.pending_dropped:
            status |= STATUS_DROPPED
            self.pending_dropped = False
        self.results.append((tag, integer & 0xFF, fraction, quality_value, status))

    def push_burst_result(self, burst, aborted):
        status = 0
        tag = 0
        if burst.descriptor is None:
            status |= STATUS_NO_DESCRIPTOR
        else:
            tag = burst.descriptor.tag
        if aborted:
            status |= STATUS_ABORTED
        if not burst.commit_valid:
            status |= STATUS_NO_COMMIT
            self.error |= ERROR_NO_COMMIT
        integer = fraction = quality_value = 0
        if not aborted and burst.commit_valid:
            integer, fraction = delay_code(burst.dc)
            quality_value = burst.quality
        burst.result = (tag, integer & 0xFF, fraction, quality_value, status)
        self.push_result(tag, integer, fraction, quality_value, status)

    # North stream

    def stop_burst(self):
        burst = self.running
        if burst is None:
            return
        self.running = None
        if burst.phase in ("preamble0", "preamble1"):
            burst.aborted = True
            if self.waiting is burst:
                self.waiting = None
            if burst.descriptor is not None:
                self.push_burst_result(burst, aborted=True)

    def beat(self, sob, burst_flag, first, data):
        if sob:
            if self.block is not None:
                raise ValueError("sob inside a block at beat %d" % self.beat_index)
            self.start_block(bool(burst_flag), bool(first))

        waiting = self.waiting
        if waiting is not None:
            if waiting.waiting and self.beat_index <= waiting.deadline:
                self.try_pair(waiting)
            if waiting.waiting and self.beat_index >= waiting.deadline:
                waiting.waiting = False
                self.waiting = None
                if waiting.taken:
                    self.error |= ERROR_NO_DESCRIPTOR

        if self.block is not None:
            self.block["beats"].append(data)
            if len(self.block["beats"]) == BEATS:
                block = self.block
                self.block = None
                self.end_block(block)
        self.beat_index += 1

    def start_block(self, burst_flag, first):
        # A burst waiting for its descriptor stops at the next first or idle block
        if burst_flag and first or not burst_flag:
            if self.waiting is not None and not self.waiting.taken:
                self.waiting.waiting = False
                self.waiting = None
            self.stop_burst()

        if burst_flag and first:
            burst = Burst(len(self.bursts), self.beat_index, self.enable, self.commit is not None)
            self.bursts.append(burst)
            if self.waiting is not None:
                raise ValueError("two bursts waiting for descriptors")
            self.waiting = burst
            self.try_pair(burst)
            if self.enable:
                burst.number = self.burst_number
                self.burst_number = (self.burst_number + 1) % 8
                self.slope_table[burst.number] = None
                self.running = burst

        if not self.enable:
            self.block = None
            self.stop_burst()
            return

        if burst_flag and first:
            kind = "preamble0"
        elif burst_flag and self.running is not None:
            kind = "preamble1" if self.running.phase == "preamble0" else "payload"
            self.running.phase = kind
        else:
            kind = "idle"
            self.stop_burst()
        self.block = {"kind": kind, "burst": burst_flag, "owner": self.running, "beats": []}

    def end_block(self, block):
        kind = block["kind"]
        burst = block["owner"]
        if kind == "preamble0":
            burst.blocks.append(block["beats"])
        elif kind == "preamble1":
            burst.blocks.append(block["beats"])
            self.end_preamble(burst)
        elif kind == "payload":
            first = burst.payload_blocks == 0
            burst.payload_blocks += 1
            entry = self.slope_table[burst.number]
            if entry is None or entry[0] != burst.sequence:
                raise ValueError("payload of burst %d without its slope" % burst.sequence)
            _, da, rotate = entry
            for beat, data in enumerate(block["beats"]):
                if rotate:
                    data = rotate_beat(data, beat, da, self.tables, self.coef_width)
                self.south.append((beat == 0, 1, int(first), data))
        else:
            for beat, data in enumerate(block["beats"]):
                self.south.append((beat == 0, int(block["burst"]), 0, data))

    def end_preamble(self, burst):
        if burst.commit_valid:
            bins = self.training_bins()
            blocks = [[pair for data in burst.blocks[k] for pair in unpack_beat(data)] for k in range(2)]
            measured = measure(blocks, bins, self.commit)
            burst.measured = measured
            burst.dc = measured["Dc"]
            burst.quality = measured["quality"]
            burst.da, burst.clamped = applied_delay(burst.dc, self.delay_limit)
            if burst.clamped:
                self.error |= ERROR_CLAMPED
        apply = burst.descriptor.apply if burst.descriptor is not None else 1
        burst.rotate = bool(apply) and burst.commit_valid
        burst.phase = "complete"
        self.slope_table[burst.number] = (burst.sequence, burst.da, burst.rotate)
        self.push_burst_result(burst, aborted=False)
