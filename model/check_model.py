#!/usr/bin/env python3
"""Reference model self-check"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sbm_arith as arith
import sbm_formats as fmt
from sbm_formats import bits, signed_bits
from sbm_model import CAND_LEFT, SliceParams, Unit, UNUSED

failures = []


def check(name, got, expected):
    status = "pass" if got == expected else "FAIL"
    print("%-48s %-4s got %s expected %s" % (name, status, got, expected), flush=True)
    if got != expected:
        failures.append(name)


# Rounding halves toward zero
check("round7(64)", arith.round7(64), 0)
check("round7(65)", arith.round7(65), 1)
check("round7(-64)", arith.round7(-64), 0)
check("round7(-65)", arith.round7(-65), -1)
check("round4(-8)", arith.round4(-8), 0)
check("round4(9)", arith.round4(9), 1)

# Compression: 1000 has scale 4, n = 63, exponent 5, mantissa 31
check("compress(1000)", arith.compress_component(1000), 0x1F5)
check("round trip 1000", arith.compress_round_trip(1000), 1008)
check("round trip -1000", arith.compress_round_trip(-1000), -992)
check("round trip 31", arith.compress_round_trip(31), 31)

# POC scaling: td 2, tb 1 gives tx 8192 and factor 128
check("factor(td 2, tb 1)", arith.distance_scale_factor(2, 1), 128)
check("scale 100 by 128", arith.scale_component(128, 100), 50)
check("scale -100 by 128", arith.scale_component(128, -100), -50)

# POC scaling: td -2, tb 2 gives tx -8192 and factor -256
check("factor(td -2, tb 2)", arith.distance_scale_factor(-2, 2), -256)
check("scale -192 by -256", arith.scale_component(-256, -192), 192)

# Fallback: 16x16 uni, cp1 - cp0 = 512 gives 21 * 9 = 189 > 165
model = arith.AffineModel([(0, 0), (512, 0), (0, 0)], 0, 4, 4)
check("uni fallback at 189", arith.bandwidth_fallback(model, False), True)
model = arith.AffineModel([(0, 0), (256, 0), (0, 0)], 0, 4, 4)
check("uni no fallback at 153", arith.bandwidth_fallback(model, False), False)

# Fallback: 16x16 bi, cp1 - cp0 = 316 gives 17 * 17 = 289 > 225
model = arith.AffineModel([(-16, 8), (300, 8), (0, 0)], 0, 4, 4)
check("bi fallback at 289", arith.bandwidth_fallback(model, True), True)
model = arith.AffineModel([(32, 32), (40, 36), (0, 0)], 0, 4, 4)
check("bi no fallback at 169", arith.bandwidth_fallback(model, True), False)

# Subblock (1, 2) of a 16x16 four-parameter model: 15072 / 128 and 480 / 128
model = arith.AffineModel([(100, -40), (164, -30), (0, 0)], 0, 4, 4)
check("subblock (1, 2)", arith.subblock_vector(model, False, 4, 4, 1, 2), (118, 4))

# Combination 6 on a 16x16 CU: s = 7
cps = arith.combination_control_points(6, [(64, -32), None, (-48, 80), None], 4, 4)
check("combination 6 cp[1]", cps[1], (176, 80))

# GPM table ends
check("GPM index 0", (arith.GPM_ANGLE[0], arith.GPM_DISTANCE[0]), (0, 1))
check("GPM index 63", (arith.GPM_ANGLE[63], arith.GPM_DISTANCE[63]), (30, 3))
check("disLut[8]", arith.GPM_DISLUT[8], 0)

# Through the ports: an affine AMVP CU inherited by the CU to its right
unit = Unit()
unit.write_register(fmt.PIC_SIZE, 8 | 4 << 16)
unit.write_register(fmt.PIC_CONFIG, fmt.pic_config_word(1, 1, 1, 0, 0, 0, 5))
unit.write_register(fmt.PIC_POC, 8)
params = SliceParams()
params.poc[0][0] = 7
unit.load_bank(0, fmt.bank_writes(0, params))
unit.command(fmt.command_picture_start(0))
unit.command(fmt.command_ctu_start(0, 0, 0, 0, 0, 0, 1, 0, 1))
beats = [fmt.beat_affine([(100, -40), (164, -30), (0, 0)], 0, 0, 0, 0),
         fmt.beat_affine([(0, 0)] * 3, UNUSED, 0, 0, 0)]
unit.command(fmt.command_cu(fmt.AFFINE_AMVP, 0, 0, 4, 4), beats)
out = unit.command(fmt.command_cu(fmt.SUBBLOCK_MERGE, 4, 0, 4, 4, 0))
header = out.sb[0][2]
check("inherited candidate type", bits(header, 28, 3), CAND_LEFT)
check("inherited cp[0]", (signed_bits(header, 56, 18), signed_bits(header, 74, 18)), (164, -30))
check("inherited cp[1]", (signed_bits(header, 92, 18), signed_bits(header, 110, 18)), (228, -20))
check("temporal entries of a 16x16 CU", len(out.tmv), 4)
check("POC distance in the entry", signed_bits(out.tmv[0][1], 23, 8), 1)

if failures:
    print("check_model: %d of the checks failed: %s" % (len(failures), ", ".join(failures)))
    sys.exit(1)
print("check_model: every check passed")
