# ==========================================================================
#  pensford_model.py
#  Bit-exact reference model of Pensford-DPD
# ==========================================================================

# --------------------------------------------------------------------------
#  Formats and constants
# --------------------------------------------------------------------------

SAMPLE_BITS   = 16
GAIN_BITS     = 14
VALUE_BITS    = 24
CORDIC_BITS   = 26
CORDIC_STEPS  = 24
COMP_GAIN     = 636751
DELAY_DEPTH   = 8
BIN_COUNT     = 32
TABLE_WORDS   = 64
STORE_WORDS   = 256
CONFIG_COUNT  = 4
P_BASE        = 192
W_BASE        = 224
UNITY_GAIN    = 1 << 12
UNITY_WEIGHT  = 1 << 18
INIT_DIAG     = 1 << 14
DIAG_FLOOR    = 256
LAMBDA_MIN    = 2
LAMBDA_MAX    = 12

LOG_FOLDED         = 1
LOG_SKIPPED        = 2
LOG_SKIPPED_LATE   = 3
LOG_DROPPED        = 4
LOG_SOLVED         = 5
LOG_SOLVE_REJECTED = 6
LOG_FLIP           = 7

LOG_NAMES = {
    "FOLDED":         LOG_FOLDED,
    "SKIPPED":        LOG_SKIPPED,
    "SKIPPED_LATE":   LOG_SKIPPED_LATE,
    "DROPPED":        LOG_DROPPED,
    "SOLVED":         LOG_SOLVED,
    "SOLVE_REJECTED": LOG_SOLVE_REJECTED,
    "FLIP":           LOG_FLIP,
}


class ModelError(Exception):
    pass


# --------------------------------------------------------------------------
#  Integer helpers
# --------------------------------------------------------------------------

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def to_signed(word, width):
    word &= (1 << width) - 1
    return word - (1 << width) if word >> (width - 1) else word


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def pack_sample(sample):
    i, q = sample
    return (to_unsigned(q, 16) << 16) | to_unsigned(i, 16)


def unpack_sample(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16))


def pack_gain(gain):
    i, q = gain
    return (to_unsigned(q, 14) << 14) | to_unsigned(i, 14)


def unpack_gain(word):
    return (to_signed(word, 14), to_signed(word >> 14, 14))


def pack_value(value):
    re, im = value
    return (to_unsigned(im, 24) << 24) | to_unsigned(re, 24)


def unpack_value(word):
    return (to_signed(word, 24), to_signed(word >> 24, 24))


def clamp_lambda_shift(register):
    return min(max(register & 0xF, LAMBDA_MIN), LAMBDA_MAX)


def clamp_diag_min(register):
    return max(register & 0xFFFFFF, DIAG_FLOOR)


# --------------------------------------------------------------------------
#  Forward path
# --------------------------------------------------------------------------

def envelope(sample):
    return sample[0] * sample[0] + sample[1] * sample[1]


def envelope_bin(energy):
    if energy >= 1 << 30:
        return BIN_COUNT - 1
    return energy >> 25


class ForwardPath:
    def __init__(self, num_branches):
        self.num_branches = num_branches
        self.reset()

    def reset(self):
        self.samples = [(0, 0)] * DELAY_DEPTH
        self.bins = [0] * DELAY_DEPTH

    def step(self, sample, tables, taps, delays, page, bypass):
        self.samples = [sample] + self.samples[:-1]
        self.bins = [envelope_bin(envelope(sample))] + self.bins[:-1]
        if bypass:
            return sample

        sum_re = 0
        sum_im = 0
        for k in range(self.num_branches):
            xi, xq = self.samples[taps[k]]
            address = (page << 5) | self.bins[delays[k]]
            gi, gq = unpack_gain(tables[k][address])
            sum_re += xi * gi - xq * gq
            sum_im += xi * gq + xq * gi

        return (sat(rnd(sum_re, 12), 16), sat(rnd(sum_im, 12), 16))


def run_forward(num_branches, samples, tables, taps, delays, pages, bypasses):
    path = ForwardPath(num_branches)
    outputs = []
    for n, sample in enumerate(samples):
        outputs.append(path.step(sample, tables, taps, delays, pages[n], bypasses[n]))
    return outputs


# --------------------------------------------------------------------------
#  Regressor
# --------------------------------------------------------------------------

def envelope_code(sample):
    energy = envelope(sample)
    if energy >= 1 << 30:
        return 32767
    return energy >> 15


def square_code(code):
    return (code * code + (1 << 14)) >> 15


def regressor(y_line, code_line, z, taps, delays):
    vector = []
    for tap, delay in zip(taps, delays):
        yi, yq = y_line[tap]
        code = code_line[delay]
        code2 = square_code(code)
        vector.append((yi << 3, yq << 3))
        vector.append((rnd(yi * code, 12), rnd(yq * code, 12)))
        vector.append((rnd(yi * code2, 12), rnd(yq * code2, 12)))
    target = (z[0] << 3, z[1] << 3)
    return vector, target


def feedback_lines(y_stream, beat):
    # Beats before feedback beat 0 read as zero, as the delay lines reset to zero.
    line = []
    for t in range(DELAY_DEPTH):
        index = beat - t
        if 0 <= index < len(y_stream):
            line.append(y_stream[index])
        elif index < 0:
            line.append((0, 0))
        else:
            raise ModelError("feedback beat %d is beyond the stream" % index)
    return line, [envelope_code(sample) for sample in line]


# --------------------------------------------------------------------------
#  CORDIC and QR update
# --------------------------------------------------------------------------

def lam(value, shift):
    return value - rnd(value, shift)


def comp(value):
    return sat(rnd(value * COMP_GAIN, 20), VALUE_BITS)


def check_cordic_range(x, y):
    limit = 1 << (CORDIC_BITS - 1)
    if not (-limit <= x < limit and -limit <= y < limit):
        raise ModelError("CORDIC register overflow: x=%d y=%d" % (x, y))


def micro_rotate(x, y, step, bit):
    if bit:
        return x - (y >> step), y + (x >> step)
    return x + (y >> step), y - (x >> step)


def cordic_vector(x, y):
    bits = []
    check_cordic_range(x, y)
    for step in range(CORDIC_STEPS):
        bit = 1 if y < 0 else 0
        bits.append(bit)
        x, y = micro_rotate(x, y, step, bit)
        check_cordic_range(x, y)
    return x, y, bits


def cordic_rotate(x, y, bits):
    check_cordic_range(x, y)
    for step in range(CORDIC_STEPS):
        x, y = micro_rotate(x, y, step, bits[step])
        check_cordic_range(x, y)
    return x, y


def phase_pass(value):
    x, y = value
    half = 1 if x < 0 else 0
    if half:
        x, y = -x, -y
    x, y, bits = cordic_vector(x, y)
    return comp(x), half, bits, y


def row_base(i, size):
    return i * size - i * (i - 1) // 2


def r_address(i, j, size):
    return row_base(i, size) + (j - i)


class Store:
    def __init__(self, num_branches):
        self.size = 3 * num_branches
        self.words = [(0, 0)] * STORE_WORDS
        self.initialize()

    def initialize(self):
        self.words = [(0, 0)] * STORE_WORDS
        for i in range(self.size):
            self.words[r_address(i, i, self.size)] = (INIT_DIAG, 0)
        self.words[P_BASE] = (INIT_DIAG, 0)
        self.words[W_BASE] = (UNITY_WEIGHT, 0)

    def copy(self):
        other = Store.__new__(Store)
        other.size = self.size
        other.words = list(self.words)
        return other

    def r(self, i, j):
        return self.words[r_address(i, j, self.size)]

    def p(self, i):
        return self.words[P_BASE + i]

    def w(self, i):
        return self.words[W_BASE + i]

    def r_p_addresses(self):
        count = row_base(self.size, self.size)
        return list(range(count)) + [P_BASE + i for i in range(self.size)]

    def image(self):
        return [pack_value(word) for word in self.words]

    def load_image(self, image):
        self.words = [unpack_value(word) for word in image]


def qr_update(store, vector, target, shift):
    size = store.size
    if len(vector) != size:
        raise ModelError("vector length %d, store size %d" % (len(vector), size))
    work = list(vector) + [target]

    for i in range(size):
        # boundary cell
        magnitude, half, phase_bits, _ = phase_pass(work[i])
        diag_address = r_address(i, i, size)
        x, _, mag_bits = cordic_vector(lam(store.words[diag_address][0], shift), magnitude)
        store.words[diag_address] = (comp(x), 0)

        # internal cells
        for j in range(i + 1, size + 1):
            x, y = work[j]
            if half:
                x, y = -x, -y
            x, y = cordic_rotate(x, y, phase_bits)
            turned = (comp(x), comp(y))

            address = r_address(i, j, size) if j < size else P_BASE + i
            old = store.words[address]
            stored = []
            passed = []
            for part in range(2):
                rx, ry = cordic_rotate(lam(old[part], shift), turned[part], mag_bits)
                stored.append(comp(rx))
                passed.append(comp(ry))
            store.words[address] = tuple(stored)
            work[j] = tuple(passed)

    return work[size]


# --------------------------------------------------------------------------
#  Back-substitution
# --------------------------------------------------------------------------

def back_substitute(store, diag_min):
    size = store.size
    threshold = max(diag_min, DIAG_FLOOR)
    diagonals = [store.r(i, i)[0] for i in range(size)]
    if any(d < threshold for d in diagonals):
        return False

    reciprocals = [(1 << 40) // d for d in diagonals]
    weights = [None] * size
    for i in range(size - 1, -1, -1):
        acc_re = store.p(i)[0] << 18
        acc_im = store.p(i)[1] << 18
        for j in range(i + 1, size):
            r_re, r_im = store.r(i, j)
            w_re, w_im = weights[j]
            acc_re -= r_re * w_re - r_im * w_im
            acc_im -= r_re * w_im + r_im * w_re
        s_re = sat(rnd(acc_re, 18), VALUE_BITS)
        s_im = sat(rnd(acc_im, 18), VALUE_BITS)
        weights[i] = (sat(rnd(s_re * reciprocals[i], 22), VALUE_BITS),
                      sat(rnd(s_im * reciprocals[i], 22), VALUE_BITS))

    for i in range(size):
        store.words[W_BASE + i] = weights[i]
    return True


# --------------------------------------------------------------------------
#  Table rebuild
# --------------------------------------------------------------------------

def horner(w0, w1, w2, bin_index):
    centre = 2 * bin_index + 1
    h = w2
    h = w1 + rnd(centre * h, 6)
    h = w0 + rnd(centre * h, 6)
    return sat(rnd(h, 6), GAIN_BITS)


def rebuild_gains(weights, num_branches):
    gains = []
    for k in range(num_branches):
        w0, w1, w2 = weights[3 * k], weights[3 * k + 1], weights[3 * k + 2]
        row = []
        for b in range(BIN_COUNT):
            row.append(pack_gain((horner(w0[0], w1[0], w2[0], b),
                                  horner(w0[1], w1[1], w2[1], b))))
        gains.append(row)
    return gains


def unity_tables(num_branches):
    word = pack_gain((UNITY_GAIN, 0))
    tables = [[0] * TABLE_WORDS for _ in range(num_branches)]
    tables[0] = [word] * TABLE_WORDS
    return tables


# --------------------------------------------------------------------------
#  Estimator and cache state
# --------------------------------------------------------------------------

class Estimator:
    def __init__(self, num_branches):
        self.num_branches = num_branches
        self.size = 3 * num_branches
        self.reset()

    def reset(self):
        self.stores = [Store(self.num_branches) for _ in range(CONFIG_COUNT)]
        self.tables = unity_tables(self.num_branches)
        self.page = 0
        self.active_cfg = 0
        self.update_count = 0

    def init_store(self, cfg):
        self.stores[cfg].initialize()

    def fold(self, cfg, vector, target, lambda_register):
        qr_update(self.stores[cfg], vector, target, clamp_lambda_shift(lambda_register))
        self.update_count += 1

    def solve(self, cfg, diag_min_register):
        return back_substitute(self.stores[cfg], clamp_diag_min(diag_min_register))

    def rebuild_and_flip(self, cfg):
        weights = [self.stores[cfg].w(i) for i in range(self.size)]
        gains = rebuild_gains(weights, self.num_branches)
        standby = self.page ^ 1
        for k in range(self.num_branches):
            for b in range(BIN_COUNT):
                self.tables[k][(standby << 5) | b] = gains[k][b]
        self.page = standby
        self.active_cfg = cfg


# --------------------------------------------------------------------------
#  Capture-log replay
# --------------------------------------------------------------------------

def decode_log(data0, data1):
    return (data1 >> 28 & 0xF, data0 & 0xFFFFFFFF, data1 >> 24 & 0x3, data1 & 0xFFFFFF)


def replay(num_branches, z_stream, y_stream, fb_delay, taps, delays,
           lambda_register, diag_min_register, entries, refresh_on_solve=False,
           estimator=None):
    # Entries are (type, j, cfg, count) as read from the log, with count None
    # to skip its check. ("INIT", cfg) marks a store initialization command and
    # ("BRANCH", taps, delays) a change of the branch registers.
    if estimator is None:
        estimator = Estimator(num_branches)

    for entry in entries:
        kind = entry[0]
        if kind == "INIT":
            estimator.init_store(entry[1])
            continue
        if kind == "BRANCH":
            taps, delays = entry[1], entry[2]
            continue

        kind, beat, cfg, count = entry
        kind = LOG_NAMES.get(kind, kind)

        if kind == LOG_FOLDED:
            y_line, code_line = feedback_lines(y_stream, beat + fb_delay)
            vector, target = regressor(y_line, code_line, z_stream[beat], taps, delays)
            estimator.fold(cfg, vector, target, lambda_register)
            if count is not None and count != estimator.update_count & 0xFFFFFF:
                raise ModelError("FOLDED count %d, model %d" % (count, estimator.update_count))

        elif kind in (LOG_SOLVED, LOG_SOLVE_REJECTED):
            if count is not None and count != estimator.update_count & 0xFFFFFF:
                raise ModelError("solve count %d, model %d" % (count, estimator.update_count))
            written = estimator.solve(cfg, diag_min_register)
            if written != (kind == LOG_SOLVED):
                raise ModelError("solve on store %d: log says %s, model says %s"
                                 % (cfg, "SOLVED" if kind == LOG_SOLVED else "SOLVE_REJECTED",
                                    "written" if written else "rejected"))
            if written and refresh_on_solve and cfg == estimator.active_cfg:
                estimator.rebuild_and_flip(cfg)

        elif kind == LOG_FLIP:
            estimator.rebuild_and_flip(cfg)

        elif kind in (LOG_SKIPPED, LOG_SKIPPED_LATE, LOG_DROPPED):
            pass

        else:
            raise ModelError("unknown log type %r" % (kind,))

    return estimator


# --------------------------------------------------------------------------
#  Amplifier model for loop tests
# --------------------------------------------------------------------------

AMP_COMPRESSION = 85899346
AMP_ROTATION    = 53687091
ONE_Q30         = 1 << 30


def amplifier(sample):
    i, q = sample
    energy = i * i + q * q

    # gain polynomial in Q2.30
    magnitude = ONE_Q30 - rnd(energy * AMP_COMPRESSION, 30)
    phase = rnd(energy * AMP_ROTATION, 30)

    # cosine and sine by series
    phase2 = rnd(phase * phase, 30)
    phase3 = rnd(phase2 * phase, 30)
    cosine = ONE_Q30 - rnd(phase2, 1) + rnd(phase2 * phase2, 30) // 24
    sine = phase - phase3 // 6

    gain_re = rnd(magnitude * cosine, 30)
    gain_im = rnd(magnitude * sine, 30)

    out_i = sat(rnd(i * gain_re - q * gain_im, 30), SAMPLE_BITS)
    out_q = sat(rnd(i * gain_im + q * gain_re, 30), SAMPLE_BITS)
    return (out_i, out_q)
