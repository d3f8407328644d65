import collections
import dataclasses

SYNC_MARKER = 0x1ACFFC1D
MARKER_LEN = 32
CODEWORD_LEN = 2048
FRAME_LEN = MARKER_LEN + CODEWORD_LEN
WINDOW_LEN = 256
APERTURES = 4
ALL_OFF = (1 << APERTURES) - 1
EQ_TAPS = 2
EQ_UPDATE_DELAY = 10
# a side tap's leak per update is rnd(acc, EQ_LEAK) in units of the update product
EQ_LEAK = 11

SEARCH = 0
VERIFY = 1
LOCK = 2


# operators

def asr(value, shift):
    return value >> shift


def rnd(value, shift):
    if shift == 0:
        return value
    return asr(value + (1 << (shift - 1)), shift)


# a nonzero value that rounds to 0 gives its sign instead
def rnz(value, shift):
    result = rnd(value, shift)
    if result == 0 and value != 0:
        return 1 if value > 0 else -1
    return result


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def casr(a, shift):
    return (asr(a[0], shift), asr(a[1], shift))


def crnd(a, shift):
    return (rnd(a[0], shift), rnd(a[1], shift))


def crnz(a, shift):
    return (rnz(a[0], shift), rnz(a[1], shift))


def csat(a, width):
    return (sat(a[0], width), sat(a[1], width))


def conj(a):
    return (a[0], -a[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


# register values used in the dsp domain, reset values by default

@dataclasses.dataclass
class Config:
    ap_off: int = 0
    est_en: int = 1
    eq_en: int = 1
    est_mu: int = 1
    eq_mu: int = 3
    eq_radius: int = 0x4000
    sync_thr: int = 3
    sync_loss: int = 3


# The defaults are the formats of the specification. Other values exist only
# for the fixed-point study; tap_frac moves the tap accumulator's fraction
# bits and rescales the update shift so that the step size stays the same.
@dataclasses.dataclass(frozen=True)
class Formats:
    weight_width: int = 10
    corr_x_shift: int = 2
    corr_y_shift: int = 4
    corr_width: int = 6
    norm_bits: int = 8
    y_width: int = 10
    tap_frac: int = 6
    tap_acc_width: int = 16
    z_width: int = 10
    err_shift: int = 6
    err_width: int = 12
    g_shift: int = 12
    g_width: int = 10
    eq_y_shift: int = 4
    eq_y_width: int = 6
    det_shift: int = 4
    det_width: int = 6
    soft_shift: int = 4
    soft_width: int = 4


SPEC_FORMATS = Formats()


# sample word

def unpack_sample(word):
    apertures = []
    for k in range(APERTURES):
        field = (word >> (16 * k)) & 0xFFFF
        i = (field >> 8) & 0xFF
        q = field & 0xFF
        apertures.append((i - 256 if i >= 128 else i, q - 256 if q >= 128 else q))
    return apertures


# A removed aperture enters zero, and with every aperture removed the sample
# counts as invalid, so the windows are not clean and the weights hold.
def sample_in(valid, word, ap_off=0):
    apertures = unpack_sample(word)
    x = [(0, 0) if not valid or (ap_off >> k) & 1 else apertures[k] for k in range(APERTURES)]
    return x, bool(valid) and (ap_off & ALL_OFF) != ALL_OFF


def mask_at(segments, n):
    mask = 0
    for first, value in segments:
        if first <= n:
            mask = value
    return mask


def pack_sample(apertures):
    word = 0
    for k, (i, q) in enumerate(apertures):
        word |= (((i & 0xFF) << 8) | (q & 0xFF)) << (16 * k)
    return word


# combiner and estimator

class Estimator:
    def __init__(self, config, formats=SPEC_FORMATS):
        self.config = config
        self.formats = formats
        self.weights = [(64, 0)] * APERTURES
        self.window_x = []
        self.window_y = []
        self.window_clean = True
        self.results = {}
        self.weight_history = [list(self.weights)]

    def combine(self, x):
        f = self.formats
        total = (0, 0)
        for k in range(APERTURES):
            total = cadd(total, cmul(self.weights[k], x[k]))
        return csat(crnd(total, 8), f.y_width)

    def write(self, x, y, valid=True):
        self.window_x.append(x)
        self.window_y.append(y)
        self.window_clean = self.window_clean and bool(valid)

    def correlate(self):
        f = self.formats
        result = []
        for k in range(APERTURES):
            total = (0, 0)
            for x, y in zip(self.window_x, self.window_y):
                xr = csat(crnd(x[k], f.corr_x_shift), f.corr_width)
                yr = csat(crnz(y, f.corr_y_shift), f.corr_width)
                total = cadd(total, cmul(xr, conj(yr)))
            result.append(total)
        return result

    def normalize(self, result):
        f = self.formats
        v = 0
        for c in result:
            for component in c:
                v |= ~component if component < 0 else component
        # all-zero results give no target, smaller ones are scaled up
        if v == 0:
            return None, 0
        e = v.bit_length() - f.norm_bits
        if e >= 0:
            targets = [csat(casr(conj(c), e), f.weight_width) for c in result]
        else:
            targets = [csat((conj(c)[0] << -e, conj(c)[1] << -e), f.weight_width) for c in result]
        return targets, e

    def end_of_window(self, m):
        # c(m) from the bank just completed, used at the end of window m + 2;
        # a window with an invalid sample gives no result
        if self.window_clean:
            self.results[m] = self.correlate()
        self.window_x = []
        self.window_y = []
        self.window_clean = True

        source = self.results.pop(m - 2, None)
        if source is not None and self.config.est_en:
            targets, _ = self.normalize(source)
        if source is not None and self.config.est_en and targets is not None:
            mu = self.config.est_mu
            self.weights = [
                csat(cadd(w, casr(csub(t, w), mu)), self.formats.weight_width)
                for w, t in zip(self.weights, targets)
            ]
        self.weight_history.append(list(self.weights))


# equalizer

class Equalizer:
    def __init__(self, config, formats=SPEC_FORMATS, taps=EQ_TAPS):
        if taps != EQ_TAPS:
            raise ValueError(f"equalizer: {taps} taps, only {EQ_TAPS} are specified")
        self.config = config
        self.formats = formats
        self.taps = taps
        self.centre = taps // 2
        unity = 256 << formats.tap_frac
        self.acc = [(unity, 0) if i == self.centre else (0, 0) for i in range(taps)]
        # the accumulators one to three cycles before acc; the side taps' leak reads the oldest
        self.earlier = collections.deque([list(self.acc)] * 3, maxlen=3)
        self.line = collections.deque([(0, 0)] * taps, maxlen=taps)
        self.line_valid = collections.deque([True] * taps, maxlen=taps)
        self.pending = collections.deque([None] * EQ_UPDATE_DELAY)
        self.update_shift = config.eq_mu + SPEC_FORMATS.tap_frac - formats.tap_frac
        self.leak_shift = EQ_LEAK + formats.tap_frac - SPEC_FORMATS.tap_frac

    def coefficients(self):
        return [casr(a, self.formats.tap_frac) for a in self.acc]

    # the update terms of one sample's entry: a side tap's product less its leak, then the step's rounding
    def terms(self, entry):
        products, far = entry
        step_round = crnz if far else crnd
        result = []
        for i, product in enumerate(products):
            if i != self.centre:
                leak = crnd(self.earlier[-1][i], self.leak_shift)
                product = csub(product, leak)
            if self.update_shift >= 0:
                result.append(step_round(product, self.update_shift))
            else:
                result.append((product[0] << -self.update_shift, product[1] << -self.update_shift))
        return result

    # entry None is a sample that takes no update
    def accumulate(self, entry):
        width = self.formats.tap_acc_width
        before = self.acc
        if entry is not None:
            self.acc = [csat(cadd(a, u), width) for a, u in zip(self.acc, self.terms(entry))]
        self.earlier.appendleft(before)

    def filter(self, c):
        f = self.formats
        total = (0, 0)
        for i in range(self.taps):
            total = cadd(total, cmul(c[i], self.line[i]))
        return csat(crnd(total, 8), f.z_width)

    # the update products g * conj(yr) of every tap and whether the step keeps its sign
    def updates(self, z):
        f = self.formats
        if not self.config.eq_en:
            return None
        modulus = z[0] * z[0] + z[1] * z[1]
        err = sat(rnd(self.config.eq_radius - modulus, f.err_shift), f.err_width)
        # the gradient keeps its sign only while the modulus is below the radius by a quarter of it or more,
        # and the step while it is off the radius by that much
        grad_round = crnz if err >= self.config.eq_radius >> 8 else crnd
        g = csat(grad_round((z[0] * err, z[1] * err), f.g_shift), f.g_width)
        far = abs(err) >= self.config.eq_radius >> 8
        products = []
        for i in range(self.taps):
            yr = csat(crnd(self.line[i], f.eq_y_shift), f.eq_y_width)
            products.append(cmul(g, conj(yr)))
        return products, far

    def step(self, y, valid=True, selected=True):
        # acc takes u[n - 10] before the filter of sample n reads it
        self.accumulate(self.pending.popleft())
        self.line.appendleft(y)
        self.line_valid.appendleft(bool(valid))
        z = self.filter(self.coefficients())
        if selected and all(self.line_valid):
            self.pending.append(self.updates(z))
        else:
            self.pending.append(None)
        return z


# detector

class Detector:
    def __init__(self, formats=SPEC_FORMATS):
        self.formats = formats
        self.history = collections.deque([(0, 0)] * 2, maxlen=2)
        self.phase = 0
        self.even_sum = 0
        self.odd_sum = 0
        self.pair = []
        self.phase_history = [0]

    def product(self, z):
        f = self.formats
        zr = csat(crnd(z, f.det_shift), f.det_width)
        older = self.history[1]
        self.history.appendleft(zr)
        return zr[0] * older[0] + zr[1] * older[1]

    def soft(self, d):
        f = self.formats
        return sat(asr(d, f.soft_shift), f.soft_width)

    def step(self, n, z):
        d = self.product(z)
        if n % 2 == 0:
            self.even_sum += abs(d)
        else:
            self.odd_sum += abs(d)
        self.pair.append(d)

        soft = None
        if n % 2 == 1:
            soft = self.soft(self.pair[self.phase])
            self.pair = []

        # phase chosen in window m applies from window m + 1
        if n % WINDOW_LEN == WINDOW_LEN - 1:
            if self.odd_sum > self.even_sum:
                self.phase = 1
            elif self.odd_sum < self.even_sum:
                self.phase = 0
            self.even_sum = 0
            self.odd_sum = 0
            self.phase_history.append(self.phase)
        return soft


# framer

@dataclasses.dataclass
class Codeword:
    symbols: list
    first_symbol: int
    marker_end: int


class Framer:
    def __init__(self, config):
        self.config = config
        self.state = SEARCH
        self.register = 0
        self.expected = None
        self.misses = 0
        self.loss_count = 0
        self.current = None
        self.codewords = []
        self.transitions = []

    def matches(self):
        distance = bin((self.register ^ SYNC_MARKER) & 0xFFFFFFFF).count("1")
        return distance <= self.config.sync_thr

    def enter(self, state, symbol):
        self.state = state
        self.transitions.append((symbol, state))

    def start_codeword(self, symbol):
        self.current = Codeword([], symbol + 1, symbol)
        self.expected = symbol + FRAME_LEN

    def step(self, symbol, soft):
        hard = 1 if soft < 0 else 0
        self.register = ((self.register << 1) | hard) & 0xFFFFFFFF

        if self.current is not None:
            self.current.symbols.append(soft)
            if len(self.current.symbols) == CODEWORD_LEN:
                self.codewords.append(self.current)
                self.current = None

        if self.state == SEARCH:
            if self.matches():
                self.expected = symbol + FRAME_LEN
                self.enter(VERIFY, symbol)
        elif symbol == self.expected:
            hit = self.matches()
            if self.state == VERIFY:
                if hit:
                    self.misses = 0
                    self.enter(LOCK, symbol)
                    self.start_codeword(symbol)
                else:
                    self.enter(SEARCH, symbol)
            else:
                self.misses = 0 if hit else self.misses + 1
                if self.misses >= max(self.config.sync_loss, 1):
                    self.misses = 0
                    self.loss_count += 1
                    self.enter(SEARCH, symbol)
                else:
                    self.start_codeword(symbol)


# deinterleaver

def pack_codeword(symbols):
    words = []
    for address in range(256):
        word = 0
        for p in range(CODEWORD_LEN // 256):
            word |= (symbols[address + 256 * p] & 0xF) << (4 * p)
        words.append(word)
    return words


# whole receiver

class Demodulator:
    def __init__(self, config=None, formats=SPEC_FORMATS, taps=EQ_TAPS):
        self.config = config or Config()
        self.estimator = Estimator(self.config, formats)
        self.equalizer = Equalizer(self.config, formats, taps)
        self.detector = Detector(formats)
        self.framer = Framer(self.config)
        self.n = 0
        self.trace = {"y": [], "z": [], "soft": []}

    def step(self, valid, word, ap_off=None):
        n = self.n
        x, ok = sample_in(valid, word, self.config.ap_off if ap_off is None else ap_off)

        y = self.estimator.combine(x)
        self.estimator.write(x, y, ok)
        self.equalize(n, y, ok)

        # new weights take effect with sample 256(m + 1)
        if n % WINDOW_LEN == WINDOW_LEN - 1:
            self.estimator.end_of_window(n // WINDOW_LEN)
        self.n += 1

    def equalize(self, n, y, valid=True):
        # the equalizer adapts only on the sample that the detector takes from the slot
        selected = n % 2 == self.detector.phase
        z = self.equalizer.step(y, valid, selected)
        soft = self.detector.step(n, z)
        if soft is not None:
            self.framer.step(n // 2, soft)

        self.trace["y"].append(y)
        self.trace["z"].append(z)
        if soft is not None:
            self.trace["soft"].append(soft)
        return z

    # segments are (first sample, AP_OFF) pairs in order; without them
    # config.ap_off holds throughout
    def run(self, samples, segments=None):
        for valid, word in samples:
            self.step(valid, word, mask_at(segments, self.n) if segments else None)
        return self.framer.codewords
