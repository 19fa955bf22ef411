"""Bit-exact model of the tracker's rank-one update of the working factors."""

# Engine run length in core cycles, from run start to the result in the
# working copy
RUN_CYCLES = 94

# Working copy and temporaries
FACTOR_BITS = 16
ERROR_BITS = 15
COEFF_FRACTION = 14
COEFF_ONE = 1 << COEFF_FRACTION

# Norm correction of column 0 of Q between the sweeps, as in the RTL. A study
# may turn it off to show the drift without it. Its factor is 16 bits
# unsigned, value / 2^15, held at 0.5 or more, so a column with |q|^2 of 2 or
# more is halved rather than zeroed or flipped.
NORM_CORRECTION = True
NORM_FRACTION = 15
NORM_FLOOR = 1 << 14

SEED_FIRST = 16
SEED_LAST = 63

# Step limit against the updates in flight. A run with n copies into the shadow since its
# candidate's codeword began uses at most 2^15 / (n + 1), n counted modulo 32.
COPY_COUNT_MODULUS = 32
STEP_LIMITS = (0xFFFF,) + tuple((1 << 15) // (copies + 1) for copies in range(1, COPY_COUNT_MODULUS))


def _sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def _sat_unsigned(value, bits):
    return max(0, min((1 << bits) - 1, value))


def _round_shift(value, shift):
    # Arithmetic shift right with round half up
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def limited_step(step, copies):
    return min(step, STEP_LIMITS[copies % COPY_COUNT_MODULUS])


def to_shadow_q(value):
    return _sat(_round_shift(value, 6), 10)


def to_shadow_r(value):
    return _sat(_round_shift(value, 4), 12)


# Quadratic pieces of 2^18 / sqrt(index + x) for x in [0, 1), index 16 to 63,
# each as (A, B, C) with value * 64 = A - B x + C x^2. Fitted at the three
# Chebyshev nodes of each piece and rounded to integers.
RSQRT_TABLE = (
    (4194295, 130905, 5692),
    (4069065, 119543, 4913),
    (3954422, 109734, 4276),
    (3848952, 101196, 3748),
    (3751495, 93710, 3308),
    (3661085, 87103, 2936),
    (3576911, 81238, 2621),
    (3498289, 76002, 2351),
    (3424633, 71305, 2118),
    (3355441, 67073, 1916),
    (3290281, 63243, 1741),
    (3228775, 59765, 1587),
    (3170594, 56593, 1451),
    (3115450, 53693, 1331),
    (3063085, 51032, 1225),
    (3013276, 48584, 1130),
    (2965820, 46326, 1045),
    (2920538, 44237, 969),
    (2877268, 42300, 900),
    (2835866, 40501, 838),
    (2796202, 38826, 782),
    (2758157, 37263, 731),
    (2721623, 35802, 684),
    (2686504, 34435, 642),
    (2652710, 33152, 603),
    (2620161, 31947, 567),
    (2588780, 30813, 534),
    (2558501, 29745, 504),
    (2529260, 28737, 476),
    (2500999, 27784, 451),
    (2473665, 26883, 427),
    (2447208, 26030, 405),
    (2421582, 25221, 384),
    (2396745, 24453, 365),
    (2372656, 23723, 347),
    (2349280, 23029, 331),
    (2326581, 22368, 315),
    (2304528, 21738, 301),
    (2283090, 21137, 287),
    (2262239, 20563, 274),
    (2241950, 20015, 262),
    (2222196, 19491, 251),
    (2202956, 18989, 240),
    (2184207, 18508, 230),
    (2165929, 18048, 221),
    (2148102, 17606, 212),
    (2130708, 17182, 204),
    (2113730, 16774, 196),
)


def normalize(u):
    """Return (mantissa, level) with u * 4^level in [2^30, 2^32), mantissa its top 16 bits."""
    level = (32 - u.bit_length()) // 2
    if level >= 0:
        v = u << (2 * level)
    else:
        v = u >> (-2 * level)
    mantissa = _sat_unsigned(_round_shift(v, 16), 16)
    return mantissa, level


def rsqrt_mantissa(mantissa):
    """1 / sqrt(mantissa / 2^16) in units of 2^-15, for a mantissa in [2^14, 2^16)."""
    base, slope, curve = RSQRT_TABLE[(mantissa >> 10) - SEED_FIRST]
    fraction = mantissa & 1023
    slope_here = slope - _round_shift(curve * fraction, 10)
    value = _round_shift(base - _round_shift(slope_here * fraction, 10), 6)
    return _sat_unsigned(value, 16)


def rsqrt(u):
    """Return (y, level) with 1 / sqrt(u) close to y * 2^(level - 31); (0, 0) for u = 0."""
    if u == 0:
        return 0, 0
    mantissa, level = normalize(u)
    return rsqrt_mantissa(mantissa), level


def _root(u, y):
    # sqrt(u) as a mantissa in units of 2^-15, so sqrt(u) = root * 2^(1 - level)
    if u == 0:
        return 0
    mantissa, _ = normalize(u)
    return _sat_unsigned(_round_shift(mantissa * y, 16), 15)


def _scale(value, y, shift):
    return (_sat(_round_shift(value[0] * y, shift), FACTOR_BITS),
            _sat(_round_shift(value[1] * y, shift), FACTOR_BITS))


def _norm2(value):
    return value[0] * value[0] + value[1] * value[1]


IDENTITY = ((COEFF_ONE, 0), (0, 0))


def _givens(a, b):
    # Coefficients c = a / r, d = b / r with r = sqrt(|a|^2 + |b|^2)
    u = _norm2(a) + _norm2(b)
    if u == 0:
        return IDENTITY
    y, level = rsqrt(u)
    return _scale(a, y, 17 - level), _scale(b, y, 17 - level)


def _narrow(value):
    return _sat(_round_shift(value, COEFF_FRACTION), FACTOR_BITS)


def _rotate_rows(r, p, q, c, d, first, extra=None):
    # Rows p, q of R by G = [conj(c) conj(d); -d c]
    cr, ci = c
    dr, di = d
    for j in range(first, 4):
        pr, pi = r[p][j]
        qr, qi = r[q][j]
        top_re = cr * pr + ci * pi + dr * qr + di * qi
        top_im = cr * pi - ci * pr + dr * qi - di * qr
        if extra is not None:
            top_re += extra[j][0]
            top_im += extra[j][1]
        low_re = -(dr * pr - di * pi) + (cr * qr - ci * qi)
        low_im = -(dr * pi + di * pr) + (cr * qi + ci * qr)
        r[p][j] = (_narrow(top_re), _narrow(top_im))
        r[q][j] = (_narrow(low_re), _narrow(low_im))


def _rotate_columns(qw, p, q, c, d):
    # Columns p, q of Q by G^H = [c -conj(d); d conj(c)]
    cr, ci = c
    dr, di = d
    for i in range(4):
        pr, pi = qw[i][p]
        qr, qi = qw[i][q]
        left_re = cr * pr - ci * pi + dr * qr - di * qi
        left_im = cr * pi + ci * pr + dr * qi + di * qr
        right_re = -(dr * pr + di * pi) + (cr * qr + ci * qi)
        right_im = -(dr * pi - di * pr) + (cr * qi - ci * qr)
        qw[i][p] = (_narrow(left_re), _narrow(left_im))
        qw[i][q] = (_narrow(right_re), _narrow(right_im))


def norm_factor(power):
    """Newton step (3 - |q|^2) / 2 toward unit norm in units of 2^-15, from |q|^2 in 2^-28."""
    return max(NORM_FLOOR, _round_shift((3 << 28) - power, 14))


def _normalize_column(qw, k):
    # power sum, 34 bits unsigned
    power = sum(_norm2(qw[i][k]) for i in range(4))
    factor = norm_factor(power)
    for i in range(4):
        qw[i][k] = _scale(qw[i][k], factor, NORM_FRACTION)


def symbol(index_pair):
    return (2 * index_pair[0] - 15, 2 * index_pair[1] - 15)


def error_vector(rw, y, d, step):
    """Error (y << 7) - R s rounded to units of 2^-3 y-LSB, zero when step is 0."""
    s = [symbol(pair) for pair in d]
    error = []
    for k in range(4):
        acc_re = y[k][0] << 7
        acc_im = y[k][1] << 7
        diag = rw[k][k][0]
        acc_re -= diag * s[k][0]
        acc_im -= diag * s[k][1]
        for j in range(k + 1, 4):
            rr, ri = rw[k][j]
            sr, si = s[j]
            acc_re -= rr * sr - ri * si
            acc_im -= rr * si + ri * sr
        if step == 0:
            error.append((0, 0))
        else:
            error.append((_sat(_round_shift(acc_re, 4), ERROR_BITS),
                          _sat(_round_shift(acc_im, 4), ERROR_BITS)))
    return error


def first_sweep(error, step):
    """Rotations (2,3), (1,2), (0,1) that turn the error into a multiple of e1, and rho."""
    power = [_norm2(value) for value in error]
    u23 = power[2] + power[3]
    u123 = power[1] + u23
    u0123 = power[0] + u123
    y23, level23 = rsqrt(u23)
    y123, level123 = rsqrt(u123)
    y0123, level0123 = rsqrt(u0123)
    root23 = _root(u23, y23)
    root123 = _root(u123, y123)
    root0123 = _root(u0123, y0123)

    rotations = []
    if u23 == 0:
        rotations.append(IDENTITY)
    else:
        rotations.append((_scale(error[2], y23, 17 - level23), _scale(error[3], y23, 17 - level23)))
    if u123 == 0:
        rotations.append(IDENTITY)
    else:
        lower = _sat(_round_shift(root23 * y123, 16 + level23 - level123), FACTOR_BITS)
        rotations.append((_scale(error[1], y123, 17 - level123), (lower, 0)))
    if u0123 == 0:
        rotations.append(IDENTITY)
        rho = 0
    else:
        lower = _sat(_round_shift(root123 * y0123, 16 + level123 - level0123), FACTOR_BITS)
        rotations.append((_scale(error[0], y0123, 17 - level0123), (lower, 0)))
        rho = _sat(_round_shift(step * root0123, 15 + level0123), FACTOR_BITS)
    return rotations, rho


def track_update(qw, rw, y, d, step):
    """One run of the engine on the working copy; returns the new (qw, rw)."""
    q = [[tuple(qw[i][k]) for k in range(4)] for i in range(4)]
    r = [[tuple(rw[k][j]) if j >= k else (0, 0) for j in range(4)] for k in range(4)]
    for k in range(4):
        r[k][k] = (r[k][k][0], 0)

    error = error_vector(r, y, d, step)
    rotations, rho = first_sweep(error, step)

    # first sweep, rank-one term folded into row 0
    (c, dd) = rotations[0]
    _rotate_rows(r, 2, 3, c, dd, 2)
    _rotate_columns(q, 2, 3, c, dd)
    (c, dd) = rotations[1]
    _rotate_rows(r, 1, 2, c, dd, 1)
    _rotate_columns(q, 1, 2, c, dd)
    s = [symbol(pair) for pair in d]
    extra = [((rho * sr) << 10, (-rho * si) << 10) for sr, si in s]
    (c, dd) = rotations[2]
    _rotate_rows(r, 0, 1, c, dd, 0, extra)
    _rotate_columns(q, 0, 1, c, dd)

    # norm correction of column 0
    # Here column 0 is Q times the error's direction, which changes from run to run, so over
    # many runs the step also removes the cross terms of Q^H Q. R is left as it is, because
    # its row 0 already feeds the second sweep.
    if NORM_CORRECTION and any(value != (0, 0) for value in error):
        _normalize_column(q, 0)

    # second sweep
    for k in range(3):
        a = r[k][k]
        b = r[k + 1][k]
        c, dd = _givens(a, b)
        diag = c[0] * a[0] + c[1] * a[1] + dd[0] * b[0] + dd[1] * b[1]
        _rotate_rows(r, k, k + 1, c, dd, k + 1)
        r[k][k] = (_narrow(diag), 0)
        r[k + 1][k] = (0, 0)
        _rotate_columns(q, k, k + 1, c, dd)

    # phase of R[3][3]
    a = r[3][3]
    c, _ = _givens(a, (0, 0))
    r[3][3] = (_narrow(c[0] * a[0] + c[1] * a[1]), 0)
    for i in range(4):
        qr, qi = q[i][3]
        q[i][3] = (_narrow(c[0] * qr - c[1] * qi), _narrow(c[0] * qi + c[1] * qr))

    return q, r
