"""Reference model arithmetic"""

MV_MIN = -(1 << 17)
MV_MAX = (1 << 17) - 1


def clip3(low, high, value):
    return max(low, min(high, value))


def clip18(value):
    return clip3(MV_MIN, MV_MAX, value)


def round_shift(value, shift):
    offset = 1 << (shift - 1)
    return (value + offset - (1 if value >= 0 else 0)) >> shift


def round7(value):
    return round_shift(value, 7)


def round4(value):
    return round_shift(value, 4)


def floor_log2(value):
    return value.bit_length() - 1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# Mantissa-exponent vector compression

def compress_component(value):
    sign = -1 if value < 0 else 0
    scale = floor_log2((value ^ sign) | 31) - 5
    if scale < 0:
        exponent = 0
        mantissa = value
    else:
        rounded = (value + ((1 << scale) >> 1)) >> scale
        exponent = scale + ((rounded ^ sign) >> 5)
        mantissa = (rounded & 31) | (sign << 5)
    return ((mantissa & 63) << 4) | exponent


def decompress_component(code):
    exponent = code & 15
    mantissa = to_signed(code >> 4, 6)
    if exponent == 0:
        return mantissa
    return (mantissa ^ 32) << (exponent - 1)


def compress_round_trip(value):
    return decompress_component(compress_component(value))


# POC scaling of a collocated vector

def divide_truncating(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return quotient


def distance_scale_factor(col_poc_diff, curr_poc_diff):
    td = clip3(-128, 127, col_poc_diff)
    tb = clip3(-128, 127, curr_poc_diff)
    tx = divide_truncating(16384 + (abs(td) >> 1), td)
    return clip3(-4096, 4095, (tb * tx + 32) >> 6)


def scale_component(factor, value):
    product = factor * value
    sign = -1 if product < 0 else 1
    return clip18(sign * ((abs(product) + 127) >> 8))


# Affine model

class AffineModel:
    """Gradients of one list of an affine model on a CU of log2 size (log2w, log2h)."""

    def __init__(self, cps, six, log2w, log2h):
        cp0, cp1, cp2 = cps
        self.scale_hor = cp0[0] << 7
        self.scale_ver = cp0[1] << 7
        self.d_hor_x = (cp1[0] - cp0[0]) << (7 - log2w)
        self.d_ver_x = (cp1[1] - cp0[1]) << (7 - log2w)
        if six:
            self.d_hor_y = (cp2[0] - cp0[0]) << (7 - log2h)
            self.d_ver_y = (cp2[1] - cp0[1]) << (7 - log2h)
        else:
            self.d_hor_y = -self.d_ver_x
            self.d_ver_y = self.d_hor_x

    def at(self, x_pos, y_pos):
        x = self.scale_hor + self.d_hor_x * x_pos + self.d_hor_y * y_pos
        y = self.scale_ver + self.d_ver_x * x_pos + self.d_ver_y * y_pos
        return (clip18(round7(x)), clip18(round7(y)))

    def gradients(self):
        return (self.d_hor_x, self.d_ver_x, self.d_hor_y, self.d_ver_y)


def bandwidth_fallback(model, bi):
    a = 4 * (2048 + model.d_hor_x)
    b = 4 * model.d_hor_y
    c = 4 * model.d_ver_x
    e = 4 * (2048 + model.d_ver_y)
    if bi:
        width = max(0, a, b, a + b) - min(0, a, b, a + b)
        height = max(0, c, e, c + e) - min(0, c, e, c + e)
        return ((width >> 11) + 9) * ((height >> 11) + 9) > 225
    horizontal = ((abs(a) >> 11) + 9) * ((abs(c) >> 11) + 9)
    vertical = ((abs(b) >> 11) + 9) * ((abs(e) >> 11) + 9)
    return not (horizontal <= 165 and vertical <= 165)


def subblock_vector(model, fallback, log2w, log2h, i, j):
    if fallback:
        return model.at((1 << log2w) >> 1, (1 << log2h) >> 1)
    return model.at(4 * i + 2, 4 * j + 2)


def prof_applies(cps, six, fallback, prof_disabled):
    if prof_disabled or fallback:
        return False
    if six:
        return not (cps[0] == cps[1] and cps[0] == cps[2])
    return cps[0] != cps[1]


# Inherited control points (owner geometry in luma samples)

def inherited_control_points(owner_cps, owner_six, owner_x, owner_y, owner_w, owner_h,
                             ctu_size, cu_x, cu_y, cu_w, cu_h, six_out,
                             bottom_left=None, bottom_right=None):
    """Extrapolate one list of an owner's model to the CU's corners.

    bottom_left and bottom_right are the owner's stored 4x4 vectors of its
    bottom row, used when the owner lies above the CTU row.
    """
    log2_owner_w = floor_log2(owner_w)
    log2_owner_h = floor_log2(owner_h)
    above_ctu_row = (owner_y + owner_h) % ctu_size == 0 and owner_y + owner_h == cu_y
    if above_ctu_row:
        left = bottom_left
        right = bottom_right
        y_ref = owner_y + owner_h
    else:
        left = owner_cps[0]
        right = owner_cps[1]
        y_ref = owner_y
    scale_hor = left[0] << 7
    scale_ver = left[1] << 7
    d_hor_x = (right[0] - left[0]) << (7 - log2_owner_w)
    d_ver_x = (right[1] - left[1]) << (7 - log2_owner_w)
    if owner_six and not above_ctu_row:
        lower = owner_cps[2]
        d_hor_y = (lower[0] - left[0]) << (7 - log2_owner_h)
        d_ver_y = (lower[1] - left[1]) << (7 - log2_owner_h)
    else:
        d_hor_y = -d_ver_x
        d_ver_y = d_hor_x

    def corner(px, py):
        x = scale_hor + d_hor_x * (px - owner_x) + d_hor_y * (py - y_ref)
        y = scale_ver + d_ver_x * (px - owner_x) + d_ver_y * (py - y_ref)
        return (clip18(round7(x)), clip18(round7(y)))

    cps = [corner(cu_x, cu_y), corner(cu_x + cu_w, cu_y), (0, 0)]
    if six_out:
        cps[2] = corner(cu_x, cu_y + cu_h)
    return cps


# Constructed combinations

def combination_control_points(combination, corners, log2w, log2h):
    """Control points of one list for combination 1 to 6 from the corner vectors."""
    cp1, cp2, cp3, cp4 = corners

    def add(a, b, c):
        return (clip18(a[0] + b[0] - c[0]), clip18(a[1] + b[1] - c[1]))

    if combination == 1:
        return [cp1, cp2, cp3]
    if combination == 2:
        return [cp1, cp2, add(cp4, cp1, cp2)]
    if combination == 3:
        return [cp1, add(cp4, cp1, cp3), cp3]
    if combination == 4:
        return [add(cp2, cp3, cp4), cp2, cp3]
    if combination == 5:
        return [cp1, cp2, (0, 0)]
    shift = 7 + log2w - log2h
    x = (cp1[0] << 7) + ((cp3[1] - cp1[1]) << shift)
    y = (cp1[1] << 7) - ((cp3[0] - cp1[0]) << shift)
    return [cp1, (clip18(round7(x)), clip18(round7(y))), (0, 0)]


COMBINATION_CORNERS = {
    1: (0, 1, 2),
    2: (0, 1, 3),
    3: (0, 2, 3),
    4: (1, 2, 3),
    5: (0, 1),
    6: (0, 2),
}


# Geometric partitioning

GPM_ANGLE = (0, 0, 2, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 4, 5, 5,
             5, 5, 8, 8, 11, 11, 11, 11, 12, 12, 12, 12, 13, 13, 13, 13,
             14, 14, 14, 14, 16, 16, 18, 18, 18, 19, 19, 19, 20, 20, 20, 21,
             21, 21, 24, 24, 27, 27, 27, 28, 28, 28, 29, 29, 29, 30, 30, 30)

GPM_DISTANCE = (1, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1,
                2, 3, 1, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3,
                0, 1, 2, 3, 1, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3, 1,
                2, 3, 1, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3)

GPM_DISLUT = (8, 8, 8, 8, 4, 4, 2, 1, 0, -1, -2, -4, -4, -8, -8, -8,
              -8, -8, -8, -8, -4, -4, -2, -1, 0, 1, 2, 4, 4, 8, 8, 8)


def gpm_store_type(partition_idx, width, height, i, j):
    """0 first partition, 1 second, 2 both (blend area) for the 4x4 at (i, j)."""
    angle = GPM_ANGLE[partition_idx]
    distance = GPM_DISTANCE[partition_idx]
    flip = 13 <= angle <= 27
    if angle % 16 == 8 or (angle % 16 != 0 and height >= width):
        shift_hor = 0
    else:
        shift_hor = 1
    sign = 1 if angle < 16 else -1
    offset_x = (-width) >> 1
    offset_y = (-height) >> 1
    if shift_hor == 0:
        offset_y += sign * ((distance * height) >> 3)
    else:
        offset_x += sign * ((distance * width) >> 3)
    motion = (((4 * i + offset_x) << 1) + 5) * GPM_DISLUT[angle] \
        + (((4 * j + offset_y) << 1) + 5) * GPM_DISLUT[(angle + 8) % 32]
    if abs(motion) < 32:
        return 2
    if motion <= 0:
        return 1 - int(flip)
    return int(flip)
