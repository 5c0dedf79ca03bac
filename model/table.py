import math

from model.charoite_model import distance_code

RADIUS = 0.4
SCALE = 2 ** 55
PT_UNIT = 0.25
ANGLE_UNIT = math.pi / 720
ENTRIES = 256
USED_ENTRIES = 152


def index_range(index):
    if index < 16:
        return index, index
    m = index // 8 + 2
    low = (1 << m) + (index % 8) * (1 << (m - 3))
    return low, low + (1 << (m - 3)) - 1


def representative_pt(index):
    low, high = index_range(index)
    return (low + high) / 2 * PT_UNIT


def encode_scale(value):
    if value < 1024:
        return 0
    exponent = math.frexp(value)[1] - 11
    mantissa = round(value / 2 ** exponent)
    if mantissa == 2048:
        exponent += 1
        mantissa = 1024
    if exponent > 63:
        return 0xFFFF
    return exponent << 10 | (mantissa - 1024)


def beam_value(index, scale=SCALE):
    # exact integer, because the representative pT is a multiple of 1/8 GeV
    low, high = index_range(index)
    return scale * 64 // (low + high) ** 2


def pair_value(index, radius=RADIUS, scale=SCALE):
    pt = representative_pt(index)
    return scale * ANGLE_UNIT ** 2 / (pt * pt * radius * radius)


def build_table(radius=RADIUS, scale=SCALE):
    table = [0xFFFF << 16 | 0xFFFF]
    for index in range(1, USED_ENTRIES):
        beam = distance_code(beam_value(index, scale))
        pair = encode_scale(pair_value(index, radius, scale))
        table.append(pair << 16 | beam)
    table += [table[-1]] * (ENTRIES - USED_ENTRIES)
    return table
