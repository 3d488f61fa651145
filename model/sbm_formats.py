"""Port and register formats"""

from sbm_arith import compress_component, decompress_component, to_signed


def field(value, low, width):
    return (value & ((1 << width) - 1)) << low


def bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed_bits(word, low, width):
    return to_signed(bits(word, low, width), width)


def pack_vector(vector, low):
    return field(vector[0], low, 18) | field(vector[1], low + 18, 18)


def unpack_vector(word, low):
    return (signed_bits(word, low, 18), signed_bits(word, low + 18, 18))


# Command types

PICTURE_START = 0
CTU_START = 1
SUBBLOCK_MERGE = 2
AFFINE_AMVP = 3
REGULAR = 4
GPM = 5
INTRA = 6

MV_BEATS = {SUBBLOCK_MERGE: 0, AFFINE_AMVP: 2, REGULAR: 1, GPM: 1, INTRA: 0}


def command_picture_start(parity):
    return PICTURE_START | field(parity, 4, 1)


def command_ctu_start(col, row, left, above_left, above, above_right,
                      right_same_subpicture, bank, first_of_slice):
    return (CTU_START | field(col, 4, 8) | field(row, 12, 8)
            | field(left, 20, 1) | field(above_left, 21, 1) | field(above, 22, 1)
            | field(above_right, 23, 1) | field(right_same_subpicture, 24, 1)
            | field(bank, 25, 1) | field(first_of_slice, 26, 1))


def command_cu(cu_type, x4, y4, log2w, log2h, merge_idx=0, dmvr=0):
    return (cu_type | field(x4, 4, 11) | field(y4, 15, 11) | field(log2w, 26, 3)
            | field(log2h, 29, 3) | field(merge_idx, 32, 3) | field(dmvr, 35, 1))


# Motion port beats

def beat_regular(mv0, mv1, ref0, ref1, bcw, parity):
    return (pack_vector(mv0, 0) | pack_vector(mv1, 36) | field(ref0, 72, 4)
            | field(ref1, 76, 4) | field(bcw, 80, 3) | field(parity, 127, 1))


def beat_gpm(mv_a, ref_a, list_a, mv_b, ref_b, list_b, partition_idx, parity):
    return (pack_vector(mv_a, 0) | field(ref_a, 36, 4) | field(list_a, 40, 1)
            | pack_vector(mv_b, 41) | field(ref_b, 77, 4) | field(list_b, 81, 1)
            | field(partition_idx, 82, 6) | field(parity, 127, 1))


def beat_affine(cps, ref, six, bcw, parity):
    return (pack_vector(cps[0], 0) | pack_vector(cps[1], 36) | pack_vector(cps[2], 72)
            | field(ref, 108, 4) | field(six, 112, 1) | field(bcw, 113, 3)
            | field(parity, 127, 1))


# Temporal entries

def pack_entry(inter, pred, long_term, vectors, distances):
    word = field(inter, 0, 1)
    if not inter:
        return word
    for lx, low in ((0, 1), (1, 31)):
        if pred >> lx & 1:
            word |= field(1, low, 1)
            word |= field(long_term[lx], low + 1, 1)
            word |= field(compress_component(vectors[lx][0]), low + 2, 10)
            word |= field(compress_component(vectors[lx][1]), low + 12, 10)
            word |= field(distances[lx], low + 22, 8)
    return word


def unpack_entry(word):
    """Return (inter, pred, long_term, vectors, distances), vectors decompressed."""
    inter = bits(word, 0, 1)
    pred = bits(word, 1, 1) | bits(word, 31, 1) << 1
    long_term = [bits(word, 2, 1), bits(word, 32, 1)]
    vectors = []
    distances = []
    for low in (1, 31):
        vectors.append((decompress_component(bits(word, low + 2, 10)),
                        decompress_component(bits(word, low + 12, 10))))
        distances.append(signed_bits(word, low + 22, 8))
    return inter, pred, long_term, vectors, distances


def temporal_beat(entry, x8, y8, dmvr, parity):
    return (field(entry, 0, 64) | field(x8, 64, 10) | field(y8, 74, 10)
            | field(dmvr, 84, 1) | field(parity, 85, 1))


# Register map

CONTROL = 0x000
STATUS = 0x004
ERROR = 0x008
CU_COUNT = 0x00C
PIC_SIZE = 0x010
PIC_CONFIG = 0x014
PIC_POC = 0x018
BANK_BASE = (0x100, 0x180)
SLICE_CONFIG = 0x00
SLICE_LOADED = 0x04
SLICE_LONG_TERM = 0x08
SLICE_L0_POC = 0x10
SLICE_L1_POC = 0x30

ERROR_BAD_COMMAND = 1 << 0
ERROR_BAD_INDEX = 1 << 1
ERROR_BAD_POSITION = 1 << 2
ERROR_PARITY = 1 << 3
ERROR_COL_ORDER = 1 << 4


def pic_config_word(ctu_code, affine, six, sbtmvp, temporal, prof_disabled, max_cand):
    return (field(ctu_code, 0, 2) | field(affine, 2, 1) | field(six, 3, 1)
            | field(sbtmvp, 4, 1) | field(temporal, 5, 1) | field(prof_disabled, 6, 1)
            | field(max_cand, 8, 3))


def bank_writes(bank, slice_params):
    """The 19 register writes of one bank load, in the agreed order."""
    base = BANK_BASE[bank]
    p = slice_params
    config = (field(p.b, 0, 1) | field(p.num_ref[0], 1, 4) | field(p.num_ref[1], 5, 4)
              | field(p.col_from_l0, 9, 1) | field(p.col_ref_idx, 10, 4)
              | field(p.no_backward, 14, 1))
    long_term = 0
    for k in range(15):
        long_term |= field(p.long_term[0][k], k, 1) | field(p.long_term[1][k], 16 + k, 1)
    writes = [(base + SLICE_CONFIG, config), (base + SLICE_LONG_TERM, long_term)]
    for lx, offset in ((0, SLICE_L0_POC), (1, SLICE_L1_POC)):
        for k in range(8):
            low = p.poc[lx][2 * k] if 2 * k < 15 else 0
            high = p.poc[lx][2 * k + 1] if 2 * k + 1 < 15 else 0
            writes.append((base + offset + 4 * k, field(low, 0, 16) | field(high, 16, 16)))
    writes.append((base + SLICE_LOADED, 1))
    return writes
