import numpy as np

ELEMENTS = 64
RANKS = 4

# upper triangle of P, in u_pmat order after the diagonal
OFF_DIAGONAL = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))

SEED = [((1 << 23) // (129 + 2 * k) + 1) // 2 for k in range(64)]

# P is scaled by inv_beta only while every diagonal part lies in [0, 2^27)
P_CEILING = 1 << 27
UNIT_INV_BETA = 1 << 14
# a snapshot with d of 2.0 or more restarts P where any diagonal part of P is
# negative or 2.0 or more (P high)
RETURN_EXPONENT = 25
HIGH_DIAGONAL = 1 << 25
# so does one with y^H P y of 0.5 or more while every diagonal part of P is 4.0 or more
RAISED_DIAGONAL = 1 << 26
LOUD_ENERGY = 1 << 23


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def usat(value, width):
    return min(max(value, 0), (1 << width) - 1)


def rnd_array(values, shift):
    if shift == 0:
        return values
    return (values + (1 << (shift - 1))) >> shift


def sat_array(values, width):
    return np.clip(values, -(1 << (width - 1)), (1 << (width - 1)) - 1)


class Weights:
    def __init__(self, real, imag):
        self.real = real
        self.imag = imag

    @classmethod
    def initial(cls):
        real = np.zeros((ELEMENTS, RANKS), dtype=np.int64)
        for i in range(ELEMENTS):
            for r in range(RANKS):
                real[i, r] = -4096 if bin(i & r).count("1") % 2 else 4096
        return cls(real, np.zeros((ELEMENTS, RANKS), dtype=np.int64))


class Matrix:
    def __init__(self, diagonal, upper):
        self.diagonal = diagonal
        self.upper = upper

    @classmethod
    def initial(cls):
        return cls([1 << 24] * RANKS, {pair: (0, 0) for pair in OFF_DIAGONAL})

    def copy(self):
        return Matrix(list(self.diagonal), dict(self.upper))

    def entry(self, r, c):
        if r == c:
            return self.diagonal[r], 0
        if r < c:
            return self.upper[(r, c)]
        real, imag = self.upper[(c, r)]
        return real, -imag


class Gain:
    def __init__(self, h, g, exponent, update, inv_beta, restart=False, weight_restart=False):
        self.h = h
        self.g = g
        self.exponent = exponent
        self.update = update
        self.inv_beta = inv_beta
        self.restart = restart
        self.weight_restart = weight_restart


def split_beats(beats):
    real = np.zeros(ELEMENTS, dtype=np.int64)
    imag = np.zeros(ELEMENTS, dtype=np.int64)
    for b, word in enumerate(beats):
        for k in range(4):
            field = (word >> (32 * k)) & 0xFFFFFFFF
            low = field & 0xFFFF
            high = field >> 16
            real[4 * b + k] = low - 0x10000 if low & 0x8000 else low
            imag[4 * b + k] = high - 0x10000 if high & 0x8000 else high
    return real, imag


def project(weights, x_real, x_imag):
    a_real = weights.real.T @ x_real + weights.imag.T @ x_imag
    a_imag = weights.real.T @ x_imag - weights.imag.T @ x_real
    y_real = [sat(rnd(int(v), 18), 16) for v in a_real]
    y_imag = [sat(rnd(int(v), 18), 16) for v in a_imag]
    return y_real, y_imag


def reciprocal(d):
    exponent = d.bit_length() - 1
    m = (d << (31 - exponent)) >> 16
    q0 = SEED[(m >> 9) & 63]
    t = m * q0
    u = rnd((1 << 31) - t, 15)
    q = usat(rnd(q0 * u, 15), 16)
    return q, exponent


def held(matrix):
    return not all(0 <= p < P_CEILING for p in matrix.diagonal)


def high(matrix):
    return not all(0 <= p < HIGH_DIAGONAL for p in matrix.diagonal)


def raised(matrix):
    return all(p >= RAISED_DIAGONAL for p in matrix.diagonal)


def gain(matrix, y, beta, inv_beta, adapt, floor, revision_b=False):
    y_real, y_imag = y
    h_real = []
    h_imag = []
    for r in range(RANKS):
        sum_real = 0
        sum_imag = 0
        for c in range(RANKS):
            p_real, p_imag = matrix.entry(r, c)
            sum_real += p_real * y_real[c] - p_imag * y_imag[c]
            sum_imag += p_real * y_imag[c] + p_imag * y_real[c]
        h_real.append(rnd(sum_real, 12))
        h_imag.append(rnd(sum_imag, 12))
    overflow = any(sat(part, 32) != part for part in h_real + h_imag)
    h_real = [sat(part, 32) for part in h_real]
    h_imag = [sat(part, 32) for part in h_imag]

    energy = rnd(sum(y_real[r] * h_real[r] + y_imag[r] * h_imag[r] for r in range(RANKS)), 12)
    total = beta * (1 << 9) + energy
    overflow = overflow or total >= 1 << 32
    d = usat(total, 32)
    if d == 0:
        d = 1
    q, exponent = reciprocal(d)

    g_real = [rnd(h_real[r] * q, exponent) for r in range(RANKS)]
    g_imag = [rnd(h_imag[r] * q, exponent) for r in range(RANKS)]
    clipped = any(sat(part, 16) != part for part in g_real + g_imag)

    overflow = overflow or high(matrix) and exponent >= RETURN_EXPONENT
    overflow = overflow or raised(matrix) and energy >= LOUD_ENERGY
    update = bool(adapt) and not overflow
    if revision_b:
        update = update and exponent >= floor
    restart = bool(adapt) and overflow or update and clipped
    # a clipped gain part on a held P restarts W as well as P
    weight_restart = bool(adapt) and overflow or update and clipped and held(matrix)
    if update:
        g_real = [sat(part, 16) for part in g_real]
        g_imag = [sat(part, 16) for part in g_imag]
    else:
        g_real = [0] * RANKS
        g_imag = [0] * RANKS
    return Gain((h_real, h_imag), (g_real, g_imag), exponent, update, inv_beta, restart, weight_restart)


def update_pass(weights, matrix, x_real, x_imag, y, snapshot_gain):
    y_real = np.array(y[0], dtype=np.int64)
    y_imag = np.array(y[1], dtype=np.int64)

    # residual
    s_real = weights.real @ y_real - weights.imag @ y_imag
    s_imag = weights.real @ y_imag + weights.imag @ y_real
    e_real = sat_array(rnd_array((x_real << 12) - s_real, 12), 16)
    e_imag = sat_array(rnd_array((x_imag << 12) - s_imag, 12), 16)

    # weights
    g_real = np.array(snapshot_gain.g[0], dtype=np.int64)
    g_imag = np.array(snapshot_gain.g[1], dtype=np.int64)
    delta_real = np.outer(e_real, g_real) + np.outer(e_imag, g_imag)
    delta_imag = np.outer(e_imag, g_real) - np.outer(e_real, g_imag)
    new_weights = Weights(
        sat_array(weights.real + rnd_array(delta_real, 15), 16),
        sat_array(weights.imag + rnd_array(delta_imag, 15), 16),
    )

    # a gain out of range restarts W and P, a clipped gain part P alone, or W and P on a held P
    if snapshot_gain.weight_restart:
        new_weights = Weights.initial()

    # inverse correlation
    if snapshot_gain.restart:
        new_matrix = Matrix.initial()
    elif snapshot_gain.update:
        new_matrix = update_matrix(matrix, snapshot_gain)
    else:
        new_matrix = matrix.copy()

    # health
    leverage = (new_weights.real * new_weights.real + new_weights.imag * new_weights.imag).sum(axis=1) >> 8
    residual = (e_real * e_real + e_imag * e_imag) >> 8
    return new_weights, new_matrix, leverage, residual


def update_matrix(matrix, snapshot_gain):
    h_real, h_imag = snapshot_gain.h
    g_real, g_imag = snapshot_gain.g
    inv_beta = snapshot_gain.inv_beta
    if held(matrix):
        inv_beta = UNIT_INV_BETA
    diagonal = []
    for r in range(RANKS):
        product = g_real[r] * h_real[r] + g_imag[r] * h_imag[r]
        v = matrix.diagonal[r] - rnd(product, 15)
        diagonal.append(sat(rnd(v * inv_beta, 14), 32))
    upper = {}
    for r, c in OFF_DIAGONAL:
        p_real, p_imag = matrix.upper[(r, c)]
        product_real = g_real[r] * h_real[c] + g_imag[r] * h_imag[c]
        product_imag = g_imag[r] * h_real[c] - g_real[r] * h_imag[c]
        v_real = p_real - rnd(product_real, 15)
        v_imag = p_imag - rnd(product_imag, 15)
        upper[(r, c)] = (sat(rnd(v_real * inv_beta, 14), 32), sat(rnd(v_imag * inv_beta, 14), 32))
    return Matrix(diagonal, upper)
