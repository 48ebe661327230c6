#!/usr/bin/env python3
# ==============================================================================
# datapath.py : bit-accurate model of the real-time datapath
# ==============================================================================
"""Bit-accurate model of the Chilaw-TXNC datapath arithmetic and capture words.

The model works on entries, not on core cycles, so bubbles do not appear in
it. Running the file runs its self-test.
"""

import math
import sys

import numpy as np

MEM_DEPTH = 4
FILTER_TAPS = 8
ORDERS = 3
BLOCK = 256
HOLD_ENTRIES = 256
DELAY_WORDS = 256

CONFIG_DEFAULT = {
    "delay": 0,
    "nco_freq": 0,
    "cancel_en": 1,
    "refit_en": 0,
}



# ------------------------------------------------------------------------------
# Integer arithmetic
# ------------------------------------------------------------------------------
def sat(value, width):
    """Clamp to the signed range of width bits (scalar or array)."""
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def word_to_pair(word):
    """32-bit coefficient word {Q, I} to (I, Q)."""
    return to_signed(word, 16), to_signed(word >> 16, 16)


def pair_to_word(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def cmul3(a, b, c, d):
    """(a + jb)(c + jd) with three real products, as the hardware forms it."""
    k1 = c * (a + b)
    k2 = a * (d - c)
    k3 = b * (c + d)
    return k1 - k3, k1 + k2


# ------------------------------------------------------------------------------
# Sine table
# ------------------------------------------------------------------------------
def sine_table():
    """C and S of section 3.2 for p = 0 to 1023, as int64 arrays."""
    cos_table = np.zeros(1024, dtype=np.int64)
    sin_table = np.zeros(1024, dtype=np.int64)
    for p in range(1024):
        angle = 2.0 * math.pi * p / 1024.0
        cos_table[p] = math.floor(32767.0 * math.cos(angle) + 0.5)
        sin_table[p] = math.floor(32767.0 * math.sin(angle) + 0.5)
    return cos_table, sin_table


def quarter_table():
    """round(32767 sin(2 pi i / 1024)) for i = 0 to 256, the stored quarter wave."""
    return [math.floor(32767.0 * math.sin(2.0 * math.pi * i / 1024.0) + 0.5)
            for i in range(257)]


def quarter_lookup(p, table):
    """C and S at phase p from the quarter wave, as the NCO reads it."""
    quadrant = (p >> 8) & 3
    index = p & 0xFF
    sin_part = table[index]
    cos_part = table[256 - index]
    if quadrant == 0:
        return cos_part, sin_part
    if quadrant == 1:
        return -sin_part, cos_part
    if quadrant == 2:
        return -cos_part, -sin_part
    return sin_part, -cos_part


# ------------------------------------------------------------------------------
# Argument handling
# ------------------------------------------------------------------------------
def coef_array(coefs, count):
    """Coefficients as a (count, 2) int64 array of (I, Q)."""
    if coefs is None:
        return np.zeros((count, 2), dtype=np.int64)
    array = np.asarray(coefs, dtype=np.int64)
    if array.ndim == 1:
        array = np.array([word_to_pair(int(word)) for word in array],
                         dtype=np.int64).reshape(-1, 2)
    if array.shape != (count, 2):
        raise ValueError("expected %d coefficients, got shape %s"
                         % (count, array.shape))
    if array.min(initial=0) < -32768 or array.max(initial=0) > 32767:
        raise ValueError("coefficient outside 16 bits")
    return array


def entry_array(entries):
    array = np.asarray(entries, dtype=np.int64)
    if array.ndim != 2 or array.shape[1] != 6:
        raise ValueError("entries must be N rows of "
                         "(txref_i, txref_q, txref_valid, rx_i, rx_q, rx_valid)")
    samples = array[:, [0, 1, 3, 4]]
    if samples.min(initial=0) < -32768 or samples.max(initial=0) > 32767:
        raise ValueError("sample outside 16 bits")
    return array


# ------------------------------------------------------------------------------
# Datapath
# ------------------------------------------------------------------------------
def run_datapath(entries, config=None, model_coef=None, filter_coef=None,
                 events=(), mem_depth=MEM_DEPTH):
    """Run the datapath over entries 0 to N-1 after a core reset.

    entries holds N rows (txref_i, txref_q, txref_valid, rx_i, rx_q,
    rx_valid). Coefficients are (I, Q) pairs in Q2.14, model word
    k * mem_depth + m holding a[k][m], or lists of 32-bit words {Q, I}.
    config sets delay, nco_freq, cancel_en and refit_en at entry 0.

    events is a list of (n, kind, value) that act from entry n onward:
    "config" (dict of settings), "model" and "filter" (engine swap of a
    whole set, a model swap also ends an estimate hold), "model_word" and
    "filter_word" ((index, word), one register write), "restart" (stream
    restart ahead of entry n, value None).

    Returns a dict of int64 arrays. Complex values have shape (N, 2) with I in
    column 0 and Q in column 1: r, d, x, xr, b1, b3, b5, y, z, c and rxc
    (c at the port, zero where rx_valid is low). e, phi, rx_valid, held and
    clip (the entry raises RXC_CLIP) have shape (N,).
    """
    table = entry_array(entries)
    count = table.shape[0]
    num_model = ORDERS * mem_depth

    ref = table[:, 0:2] * table[:, 2:3].astype(bool)
    rx_valid = table[:, 5].astype(bool)
    rx = table[:, 3:5] * rx_valid[:, None]

    # Per-entry settings from the events
    settings = dict(CONFIG_DEFAULT)
    settings.update(config or {})
    model_now = coef_array(model_coef, num_model).copy()
    filter_now = coef_array(filter_coef, FILTER_TAPS).copy()

    delay = np.zeros(count, dtype=np.int64)
    freq = np.zeros(count, dtype=np.int64)
    cancel_en = np.zeros(count, dtype=bool)
    refit_en = np.zeros(count, dtype=bool)
    model_at = np.zeros((count, num_model, 2), dtype=np.int64)
    filter_at = np.zeros((count, FILTER_TAPS, 2), dtype=np.int64)
    restart = np.zeros(count, dtype=bool)
    model_swap = np.zeros(count, dtype=bool)

    pending = sorted(enumerate(events), key=lambda item: (item[1][0], item[0]))
    cursor = 0
    for n in range(count):
        while cursor < len(pending) and pending[cursor][1][0] <= n:
            _, (_, kind, value) = pending[cursor]
            cursor += 1
            if kind == "config":
                unknown = set(value) - set(CONFIG_DEFAULT)
                if unknown:
                    raise ValueError("unknown setting %s" % sorted(unknown))
                settings.update(value)
            elif kind == "model":
                model_now = coef_array(value, num_model).copy()
                model_swap[n] = True
            elif kind == "filter":
                filter_now = coef_array(value, FILTER_TAPS).copy()
            elif kind == "model_word":
                index, word = value
                model_now[index] = word_to_pair(word)
            elif kind == "filter_word":
                index, word = value
                filter_now[index] = word_to_pair(word)
            elif kind == "restart":
                restart[n] = True
            else:
                raise ValueError("unknown event %r" % kind)
        if not 0 <= settings["delay"] < DELAY_WORDS:
            raise ValueError("delay outside 0 to 255")
        delay[n] = settings["delay"]
        freq[n] = settings["nco_freq"] & 0xFFFFFFFF
        cancel_en[n] = bool(settings["cancel_en"])
        refit_en[n] = bool(settings["refit_en"])
        model_at[n] = model_now
        filter_at[n] = filter_now

    # Delay line
    index = np.arange(count, dtype=np.int64)
    source = index - delay
    filled = source >= 0
    x = np.zeros((count, 2), dtype=np.int64)
    x[filled] = ref[source[filled]]

    # NCO
    phi = np.zeros(count, dtype=np.int64)
    if count > 1:
        phi[1:] = np.cumsum(freq[:-1]) & 0xFFFFFFFF
    point = (phi >> 22) & 0x3FF
    cos_table, sin_table = sine_table()
    cos_now = cos_table[point]
    sin_now = sin_table[point]
    xr = np.empty((count, 2), dtype=np.int64)
    xr[:, 0] = sat((x[:, 0] * cos_now - x[:, 1] * sin_now) >> 15, 16)
    xr[:, 1] = sat((x[:, 0] * sin_now + x[:, 1] * cos_now) >> 15, 16)

    # Basis terms
    e = (xr[:, 0] * xr[:, 0] + xr[:, 1] * xr[:, 1]) >> 13
    b1 = xr << 2
    b3 = sat((xr * e[:, None]) >> 15, 21)
    b5 = sat((b3 * e[:, None]) >> 17, 21)

    # Model
    basis = (b1, b3, b5)
    total = np.zeros((count, 2), dtype=np.int64)
    for k in range(ORDERS):
        for m in range(mem_depth):
            term = np.zeros((count, 2), dtype=np.int64)
            if m < count:
                term[m:] = basis[k][:count - m]
            coef = model_at[:, k * mem_depth + m]
            total[:, 0] += term[:, 0] * coef[:, 0] - term[:, 1] * coef[:, 1]
            total[:, 1] += term[:, 0] * coef[:, 1] + term[:, 1] * coef[:, 0]
    y = sat(total >> 16, 16)

    # Filter
    total = np.zeros((count, 2), dtype=np.int64)
    for t in range(FILTER_TAPS):
        term = np.zeros((count, 2), dtype=np.int64)
        if t < count:
            term[t:] = y[:count - t]
        coef = filter_at[:, t]
        total[:, 0] += term[:, 0] * coef[:, 0] - term[:, 1] * coef[:, 1]
        total[:, 1] += term[:, 0] * coef[:, 1] + term[:, 1] * coef[:, 0]
    z = sat(total >> 14, 16)

    # Estimate hold
    held = np.zeros(count, dtype=bool)
    holding = False
    hold_count = 0
    for n in range(count):
        if restart[n]:
            holding = True
            hold_count = 0
        if model_swap[n]:
            holding = False
        if holding and hold_count >= HOLD_ENTRIES and not refit_en[n]:
            holding = False
        held[n] = holding
        if holding:
            hold_count = min(hold_count + 1, HOLD_ENTRIES)

    # Canceller
    active = cancel_en & ~held
    difference = rx - z
    c = np.where(active[:, None], sat(difference, 16), rx)
    rxc = c * rx_valid[:, None]
    clip = active & rx_valid & (sat(difference, 16) != difference).any(axis=1)

    return {
        "r": ref, "d": rx, "x": x, "phi": phi, "xr": xr, "e": e,
        "b1": b1, "b3": b3, "b5": b5, "y": y, "z": z, "c": c, "rxc": rxc,
        "rx_valid": rx_valid.astype(np.int64), "held": held.astype(np.int64),
        "clip": clip.astype(np.int64),
    }


# ------------------------------------------------------------------------------
# Capture words
# ------------------------------------------------------------------------------
def pack_basis(b1, b3, b5):
    """Basis word {b5_q, b5_i, b3_q, b3_i, b1_q, b1_i}, 21 bits each."""
    word = 0
    for shift, value in enumerate((b1[0], b1[1], b3[0], b3[1], b5[0], b5[1])):
        word |= (int(value) & 0x1FFFFF) << (21 * shift)
    return word


def pack_outrx(y, d):
    """Output and receive word {y_q, y_i, d_q, d_i}, 16 bits each."""
    word = 0
    for shift, value in enumerate((d[0], d[1], y[0], y[1])):
        word |= (int(value) & 0xFFFF) << (16 * shift)
    return word


def unpack_basis(word):
    fields = [to_signed(word >> (21 * shift), 21) for shift in range(6)]
    return tuple(fields[0:2]), tuple(fields[2:4]), tuple(fields[4:6])


def unpack_outrx(word):
    fields = [to_signed(word >> (16 * shift), 16) for shift in range(4)]
    return tuple(fields[2:4]), tuple(fields[0:2])


def capture_words(result, n):
    """Basis word and output/receive word that entry n writes."""
    basis = pack_basis(result["b1"][n], result["b3"][n], result["b5"][n])
    outrx = pack_outrx(result["y"][n], result["d"][n])
    return basis, outrx


def capture_block(result, start):
    """Bank contents of the block that starts at entry start (a multiple of 256).

    Returns two lists of 256 integers, indexed by bank address n mod 256.
    """
    if start % BLOCK:
        raise ValueError("a block starts at a multiple of 256")
    if start + BLOCK > len(result["y"]):
        raise ValueError("block runs past the last entry")
    basis = []
    outrx = []
    for n in range(start, start + BLOCK):
        words = capture_words(result, n)
        basis.append(words[0])
        outrx.append(words[1])
    return basis, outrx


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------
def _reference_loop(entries, config, model_coef, filter_coef, mem_depth):
    """Entry-by-entry evaluation of section 3 with Python integers."""
    cos_table, sin_table = sine_table()
    history_basis = []
    history_y = []
    refs = []
    phase = 0
    output = []
    for n, (ri, rq, rv, di, dq, dv) in enumerate(entries):
        refs.append((ri * rv, rq * rv))
        d = (di * dv, dq * dv)
        delay = config["delay"]
        x = refs[n - delay] if n >= delay else (0, 0)
        point = (phase >> 22) & 0x3FF
        phase = (phase + config["nco_freq"]) & 0xFFFFFFFF
        cosine = int(cos_table[point])
        sine = int(sin_table[point])
        real, imag = cmul3(x[0], x[1], cosine, sine)
        xr = (sat(real >> 15, 16), sat(imag >> 15, 16))
        e = (xr[0] ** 2 + xr[1] ** 2) >> 13
        b1 = (xr[0] << 2, xr[1] << 2)
        b3 = tuple(sat((v * e) >> 15, 21) for v in xr)
        b5 = tuple(sat((v * e) >> 17, 21) for v in b3)
        history_basis.insert(0, (b1, b3, b5))
        acc = [0, 0]
        for k in range(ORDERS):
            for m in range(mem_depth):
                if m < len(history_basis):
                    term = history_basis[m][k]
                    coef = model_coef[k * mem_depth + m]
                    real, imag = cmul3(term[0], term[1], coef[0], coef[1])
                    acc[0] += real
                    acc[1] += imag
        y = (sat(acc[0] >> 16, 16), sat(acc[1] >> 16, 16))
        history_y.insert(0, y)
        acc = [0, 0]
        for t in range(min(FILTER_TAPS, len(history_y))):
            real, imag = cmul3(history_y[t][0], history_y[t][1],
                               filter_coef[t][0], filter_coef[t][1])
            acc[0] += real
            acc[1] += imag
        z = (sat(acc[0] >> 14, 16), sat(acc[1] >> 14, 16))
        if config["cancel_en"]:
            c = (sat(d[0] - z[0], 16), sat(d[1] - z[1], 16))
        else:
            c = d
        output.append((x, xr, e, b1, b3, b5, y, z, c))
    return output


def _self_test():
    rng = np.random.default_rng(2)
    failures = []

    def check(name, ok):
        if not ok:
            failures.append(name)

    # Three-multiplier product
    values = rng.integers(-(1 << 20), 1 << 20, size=(2000, 4))
    ok = all(cmul3(a, b, c, d) == (a * c - b * d, a * d + b * c)
             for a, b, c, d in values.tolist())
    check("three-multiplier product", ok)

    # Quarter-wave table against the full table
    cos_table, sin_table = sine_table()
    table = quarter_table()
    ok = all(quarter_lookup(p, table) == (cos_table[p], sin_table[p])
             for p in range(1024))
    check("quarter-wave table", ok and table[256] == 32767 and table[0] == 0)

    # Random run against the entry-by-entry loop
    count = 700
    mem_depth = MEM_DEPTH
    entries = np.column_stack([
        rng.integers(-32768, 32768, count), rng.integers(-32768, 32768, count),
        rng.random(count) < 0.9,
        rng.integers(-32768, 32768, count), rng.integers(-32768, 32768, count),
        rng.random(count) < 0.9,
    ]).astype(np.int64)
    entries[:40, 0:2] = rng.choice([-32768, 32767], size=(40, 2))
    config = {"delay": 37, "nco_freq": 0x1234_5679, "cancel_en": 1,
              "refit_en": 0}
    model_coef = rng.integers(-32768, 32768, (ORDERS * mem_depth, 2))
    filter_coef = rng.integers(-32768, 32768, (FILTER_TAPS, 2))
    result = run_datapath(entries, config, model_coef, filter_coef)
    loop = _reference_loop(entries.tolist(), config, model_coef.tolist(),
                           filter_coef.tolist(), mem_depth)
    names = ("x", "xr", "e", "b1", "b3", "b5", "y", "z", "c")
    for position, name in enumerate(names):
        expected = np.array([row[position] for row in loop], dtype=np.int64)
        check("loop agreement of " + name,
              np.array_equal(result[name], expected))
    check("saturation exercised", (np.abs(result["y"]) == 32767).any()
          or (result["y"] == -32768).any())
    check("x zero before the delay fills",
          not result["x"][:37].any() and result["x"][37:].any())

    # Identity model and filter at zero phase
    identity_model = np.zeros((ORDERS * mem_depth, 2), dtype=np.int64)
    identity_model[0] = (16384, 0)
    identity_filter = np.zeros((FILTER_TAPS, 2), dtype=np.int64)
    identity_filter[0] = (16384, 0)
    quiet = entries.copy()
    quiet[:, 0:2] >>= 2
    plain = run_datapath(quiet, {"delay": 0, "nco_freq": 0},
                         identity_model, identity_filter)
    expected = (plain["x"] * 32767) >> 15
    check("identity chain y", np.array_equal(plain["y"], expected))
    check("identity chain z", np.array_equal(plain["z"], expected))

    # Hold after a restart, released by time or by a model swap
    events = [(100, "restart", None)]
    held = run_datapath(entries, config, model_coef, filter_coef, events)
    window = held["held"].astype(bool)
    check("hold covers 256 entries",
          window[100:356].all() and not window[:100].any()
          and not window[356:].any())
    check("held entries pass d",
          np.array_equal(held["c"][100:356], held["d"][100:356]))
    refit = dict(config, refit_en=1)
    events = [(100, "restart", None), (500, "model", model_coef)]
    held = run_datapath(entries, refit, model_coef, filter_coef, events)
    window = held["held"].astype(bool)
    check("hold ends at the model swap",
          window[100:500].all() and not window[500:].any())

    # Clip flag. An identity model and h[0] = 32767 give z = 2 x for a
    # reference from -16383 to 0, which saturates at -32768 below that.
    gain_filter = np.zeros((FILTER_TAPS, 2), dtype=np.int64)
    gain_filter[0] = (32767, 0)
    cases = [
        # (x_i, x_q, d_i, d_q, rx_valid, clips)
        (-8000, 0, 16768, 0, 1, True),       # I above 32767 alone
        (-8000, 0, 16767, 0, 1, False),      # I exactly 32767
        (0, 8000, 0, -16772, 1, True),       # Q below -32768 alone
        (0, 8000, 0, -16771, 1, False),      # Q exactly -32768
        (-20000, -20000, 32767, 32767, 0, False),  # rx_valid clear, z -32768
        (-20000, -20000, 0, 0, 1, True),     # d = 0 against z = -32768
    ]
    rows = []
    for x_i, x_q, d_i, d_q, valid, _ in cases:
        rows.append((x_i, x_q, 1, d_i, d_q, valid))
        rows.append((0, 0, 1, 0, 0, 1))
    gain = run_datapath(np.array(rows, dtype=np.int64),
                        {"delay": 0, "nco_freq": 0},
                        identity_model, gain_filter)
    expected = np.zeros(len(rows), dtype=np.int64)
    expected[0::2] = [clips for *_, clips in cases]
    check("clip flag at the bounds", np.array_equal(gain["clip"], expected))
    off = run_datapath(np.array(rows, dtype=np.int64),
                       {"delay": 0, "nco_freq": 0, "cancel_en": 0},
                       identity_model, gain_filter)
    check("no clip with CANCEL_EN 0", not off["clip"].any())
    check("no clip while held", not held["clip"][100:500].any())

    # Capture words
    basis, outrx = capture_words(result, 300)
    b1, b3, b5 = unpack_basis(basis)
    y, d = unpack_outrx(outrx)
    check("basis word round trip",
          b1 == tuple(result["b1"][300]) and b3 == tuple(result["b3"][300])
          and b5 == tuple(result["b5"][300]) and basis >> 126 == 0)
    check("output word round trip",
          y == tuple(result["y"][300]) and d == tuple(result["d"][300])
          and outrx >> 64 == 0)
    block = capture_block(result, 256)
    check("block layout", block[0][0] == capture_words(result, 256)[0]
          and block[1][255] == capture_words(result, 511)[1])

    # Coefficient words
    words = [pair_to_word(i, q) for i, q in filter_coef.tolist()]
    check("coefficient words",
          np.array_equal(coef_array(words, FILTER_TAPS), filter_coef))

    for name in failures:
        print("FAIL", name)
    print("datapath model self-test:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(_self_test())
