"""Bit-exact integer model of one refresh of one subband in the Jacobi engine."""

import numpy as np

PAIRS = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]
ONE_Q14 = 1 << 14


# integer helpers

def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def shift_signed(value, amount):
    """Left shift for a positive amount, floor right shift for a negative one."""
    if amount >= 0:
        return value << amount
    return value >> (-amount)


def isqrt_ceil(value):
    root = int(np.floor(np.sqrt(float(value))))
    while root * root > value:
        root -= 1
    while (root + 1) * (root + 1) <= value:
        root += 1
    if root * root < value:
        root += 1
    return root


def isqrt_floor(value):
    root = isqrt_ceil(value)
    if root * root > value:
        root -= 1
    return root


def clrsb16(value):
    """Redundant sign bits of a 16-bit value (15 for 0 and -1)."""
    magnitude = value if value >= 0 else ~value
    return 15 - magnitude.bit_length()


def magnitude_bits(value):
    return value if value >= 0 else ~value


# angle unit tables

SQRT_TABLE = {i: isqrt_ceil((i + 1) << 15) for i in range(32, 128)}
RECIP_TABLE = {j: (1 << 18) // (j + 1) for j in range(64, 128)}
COS_TABLE = [isqrt_floor((1 << 40) // (64 + k)) for k in range(65)]


# complex arithmetic on (re, im) integer pairs

def cmul(x, y, conj_x=False, conj_y=False):
    xr, xi = x
    yr, yi = y
    if conj_x:
        xi = -xi
    if conj_y:
        yi = -yi
    return (xr * yr - xi * yi, xr * yi + xi * yr)


def csat_rnd(value, shift, bits):
    return (sat(rnd(value[0], shift), bits), sat(rnd(value[1], shift), bits))


# warm-start transform

def normalize_leak(g):
    shift = 15
    for a in range(4):
        for b in range(4):
            for part in g[a][b]:
                shift = min(shift, clrsb16(part))
    gn = [[(g[a][b][0] << shift, g[a][b][1] << shift) for b in range(4)] for a in range(4)]
    return gn, shift


def normalize_b(b18):
    mask = 0
    for row in b18:
        for entry in row:
            mask |= magnitude_bits(entry[0]) | magnitude_bits(entry[1])
    top = mask.bit_length() - 1
    amount = 0 if top < 0 else max(-4, min(2, top - 14))
    out = []
    for row in b18:
        new_row = []
        for entry in row:
            if amount > 0:
                new_row.append((sat(rnd(entry[0], amount), 16), sat(rnd(entry[1], amount), 16)))
            else:
                new_row.append((entry[0] << (-amount), entry[1] << (-amount)))
        out.append(new_row)
    return out, amount


def side_covariance(v, gn, side):
    """A = (V^H G)(V^H G)^H for rx, (G V)^H (G V) for tx, as B B^H."""
    b18 = []
    for i in range(4):
        row = []
        for col in range(4):
            acc = (0, 0)
            for r in range(4):
                if side == 0:
                    term = cmul(v[r][i], gn[r][col], conj_x=True)
                else:
                    term = cmul(v[r][i], gn[col][r], conj_x=True, conj_y=True)
                acc = (acc[0] + term[0], acc[1] + term[1])
            row.append(csat_rnd(acc, 14, 18))
        b18.append(row)
    b16, _ = normalize_b(b18)
    diag = [0] * 4
    off = {}
    for i in range(4):
        for j in range(i, 4):
            acc = (0, 0)
            for col in range(4):
                term = cmul(b16[i][col], b16[j][col], conj_y=True)
                acc = (acc[0] + term[0], acc[1] + term[1])
            value = csat_rnd(acc, 10, 24)
            if i == j:
                diag[i] = value[0]
            else:
                off[(i, j)] = value
    return diag, off


def correct_pair(v, p, q):
    """One first-order Bjorck step on columns p and q (V <- V (I - E/2))."""
    norm_p = 0
    norm_q = 0
    cross = (0, 0)
    for r in range(4):
        norm_p += cmul(v[r][p], v[r][p], conj_x=True)[0]
        norm_q += cmul(v[r][q], v[r][q], conj_x=True)[0]
        term = cmul(v[r][p], v[r][q], conj_x=True)
        cross = (cross[0] + term[0], cross[1] + term[1])
    k_p = sat(rnd(norm_p - (1 << 28), 13), 16)
    k_q = sat(rnd(norm_q - (1 << 28), 13), 16)
    h = csat_rnd(cross, 13, 16)
    out = [row[:] for row in v]
    for r in range(4):
        sum_p = cmul((k_p, 0), v[r][p])
        term = cmul(h, v[r][q], conj_x=True)
        sum_p = (sum_p[0] + term[0], sum_p[1] + term[1])
        sum_q = cmul((k_q, 0), v[r][q])
        term = cmul(h, v[r][p])
        sum_q = (sum_q[0] + term[0], sum_q[1] + term[1])
        out[r][p] = (sat(v[r][p][0] - rnd(sum_p[0], 16), 16), sat(v[r][p][1] - rnd(sum_p[1], 16), 16))
        out[r][q] = (sat(v[r][q][0] - rnd(sum_q[0], 16), 16), sat(v[r][q][1] - rnd(sum_q[1], 16), 16))
    return out


# angle unit

def angle(a, d, b):
    """Rotation coefficients for one pivot: (c', sigma, new a_pp, new a_qq), Q.16 coefficients."""
    identity = (0, (0, 0), a, d)
    if b[0] == 0 and b[1] == 0:
        return identity
    x = d - a
    negative = x < 0
    ax = -x if negative else x
    mask = ax | abs(b[0]) | abs(b[1])
    shift = mask.bit_length() - 1 - 14
    xn = shift_signed(ax, -shift)
    brn = shift_signed(b[0], -shift)
    bin_ = shift_signed(b[1], -shift)
    if brn == 0 and bin_ == 0:
        return identity

    # r = sqrt(x^2 + 4|b|^2), rounded up from a table
    qb = brn * brn + bin_ * bin_
    q = xn * xn + 4 * qb
    even = (q.bit_length() - 1) & ~1
    r = SQRT_TABLE[q >> (even - 5)] << (even // 2 - 10)

    # h = 2 / (|x| + r), rounded down from a table
    u = xn + r
    f = u.bit_length() - 1
    h = RECIP_TABLE[u >> (f - 6)]

    # t^2 = |b|^2 h^2 and c = 1 / sqrt(1 + t^2)
    qb_shift = max(0, qb.bit_length() - 17)
    qb_top = qb >> qb_shift
    t2 = shift_signed(qb_top * ((h * h) >> 7), qb_shift + 3 - 2 * f)
    t2 = min(t2, 1 << 18)
    index = t2 >> 12
    fraction = t2 & 0xFFF
    low = COS_TABLE[index]
    high = COS_TABLE[min(index + 1, 64)]
    c17 = low + (((high - low) * fraction) >> 12)
    c_minus = (131072 - c17 + 1) >> 1

    # sigma = sign(x) b h c
    hc = (h * c17) >> 12
    sigma_re = (brn * hc + (1 << (f - 1))) >> f
    sigma_im = (bin_ * hc + (1 << (f - 1))) >> f
    if negative:
        sigma_re = -sigma_re
        sigma_im = -sigma_im

    # diagonal moves by t |b|
    delta = shift_signed(qb_top * h, qb_shift - 11 - f + shift)
    if negative:
        delta = -delta
    return c_minus, (sigma_re, sigma_im), sat(a - delta, 24), sat(d + delta, 24)


def rotate_entry(self_value, other_value, c_minus, sigma, first, bits):
    """New entry of column p (first) or q of one row: u - rnd16(c' u + g w)."""
    sr = sigma[0] if first else -sigma[0]
    si = sigma[1]
    re = c_minus * self_value[0] + sr * other_value[0] + si * other_value[1]
    im = c_minus * self_value[1] + sr * other_value[1] - si * other_value[0]
    return (sat(self_value[0] - rnd(re, 16), bits), sat(self_value[1] - rnd(im, 16), bits))


def off_get(off, i, j):
    if i < j:
        return off[(i, j)]
    value = off[(j, i)]
    return (value[0], sat(-value[1], 24))


def off_set(off, i, j, value):
    if i < j:
        off[(i, j)] = value
    else:
        off[(j, i)] = (value[0], sat(-value[1], 24))


def sweep(diag, off, v):
    diag = list(diag)
    off = dict(off)
    v = [row[:] for row in v]
    for number, (p, q) in enumerate(PAIRS):
        c_minus, sigma, new_p, new_q = angle(diag[p], diag[q], off[(p, q)])
        if number < 5:
            for k in range(4):
                if k in (p, q):
                    continue
                a_kp = off_get(off, k, p)
                a_kq = off_get(off, k, q)
                off_set(off, k, p, rotate_entry(a_kp, a_kq, c_minus, sigma, True, 24))
                off_set(off, k, q, rotate_entry(a_kq, a_kp, c_minus, sigma, False, 24))
        for r in range(4):
            v_p = v[r][p]
            v_q = v[r][q]
            v[r][p] = rotate_entry(v_p, v_q, c_minus, sigma, True, 16)
            v[r][q] = rotate_entry(v_q, v_p, c_minus, sigma, False, 16)
        diag[p] = new_p
        diag[q] = new_q
        off[(p, q)] = (0, 0)
    return diag, off, v


def choose_pair(diag):
    order = sorted(range(4), key=lambda index: (diag[index], index))
    return tuple(sorted(order[:2]))


# one refresh

def refresh(g, v_rx, v_tx, previous_pairs, pass_number=0):
    """One refresh of one subband.

    g[a][b], v[r][c] are (re, im) integer pairs. previous_pairs is
    ((c0, c1) rx, (c0, c1) tx). pass_number selects the column pair and side
    that get the orthonormality correction (pass_number mod 12).
    """
    gn, _ = normalize_leak(g)
    slot = pass_number % 12
    correct_side = slot & 1
    correct_p, correct_q = PAIRS[slot >> 1]
    results = []
    for side, v in enumerate((v_rx, v_tx)):
        diag, off = side_covariance(v, gn, side)
        if side == correct_side:
            v = correct_pair(v, correct_p, correct_q)
        diag, off, v = sweep(diag, off, v)
        results.append((v, choose_pair(diag), diag))
    (new_rx, pair_rx, diag_rx), (new_tx, pair_tx, diag_tx) = results
    clear = pair_rx != tuple(previous_pairs[0]) or pair_tx != tuple(previous_pairs[1])
    weights = weight_words(new_rx, pair_rx) + weight_words(new_tx, pair_tx)
    return {
        "v_rx": new_rx,
        "v_tx": new_tx,
        "pair_rx": pair_rx,
        "pair_tx": pair_tx,
        "diag_rx": diag_rx,
        "diag_tx": diag_tx,
        "weights": weights,
        "clear": clear,
    }


# memory words

def pack(values):
    word = 0
    for position, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * position)
    return word


def unpack(word):
    values = []
    for position in range(4):
        value = (word >> (16 * position)) & 0xFFFF
        values.append(value - 0x10000 if value & 0x8000 else value)
    return values


def eig_words(v):
    words = []
    for index in range(8):
        r = index >> 1
        c0 = 2 * (index & 1)
        words.append(pack([v[r][c0][0], v[r][c0][1], v[r][c0 + 1][0], v[r][c0 + 1][1]]))
    return words


def eig_from_words(words):
    v = [[None] * 4 for _ in range(4)]
    for index, word in enumerate(words):
        r = index >> 1
        c0 = 2 * (index & 1)
        values = unpack(word)
        v[r][c0] = (values[0], values[1])
        v[r][c0 + 1] = (values[2], values[3])
    return v


def weight_words(v, pair):
    c0, c1 = pair
    return [pack([v[a][c0][0], v[a][c0][1], v[a][c1][0], v[a][c1][1]]) for a in range(4)]


def leak_words(g):
    """Words of leak0 (a = 0..3) then leak1 (a = 0..3)."""
    low = [pack([g[a][0][0], g[a][0][1], g[a][1][0], g[a][1][1]]) for a in range(4)]
    high = [pack([g[a][2][0], g[a][2][1], g[a][3][0], g[a][3][1]]) for a in range(4)]
    return low + high


def leak_from_words(words):
    g = [[None] * 4 for _ in range(4)]
    for a in range(4):
        low = unpack(words[a])
        high = unpack(words[4 + a])
        g[a][0] = (low[0], low[1])
        g[a][1] = (low[2], low[3])
        g[a][2] = (high[0], high[1])
        g[a][3] = (high[2], high[3])
    return g


def identity():
    return [[(ONE_Q14 if r == c else 0, 0) for c in range(4)] for r in range(4)]


def to_complex(v, scale=ONE_Q14):
    return np.array([[complex(entry[0], entry[1]) / scale for entry in row] for row in v])


def from_complex(matrix, scale=ONE_Q14, bits=16):
    out = []
    for row in matrix:
        out.append([(sat(int(round(z.real * scale)), bits), sat(int(round(z.imag * scale)), bits)) for z in row])
    return out
