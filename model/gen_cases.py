#!/usr/bin/env python3
"""Testbench case generator"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sbm_arith as arith
import sbm_formats as fmt
from sbm_model import (CAND_ABOVE, CAND_CONSTRUCTED, CAND_LEFT, CAND_SBTMVP, CAND_ZERO,
                       SliceParams, Unit, UNUSED)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")

FLAG_CORE_RESET = 1 << 0
FLAG_REGISTER_RESET = 1 << 1
FLAG_BACKPRESSURE = 1 << 2
FLAG_LATE_ENABLE = 1 << 3
FLAG_LATE_FIELD = 1 << 4
FLAG_FIELDS_FIRST = 1 << 5
FLAG_LATE_SECOND_FIELD = 1 << 6

HEX_DIGITS = {
    "meta": 32, "regs": 11, "banks": 11, "cmd": 16, "mv": 32,
    "col": 33, "sb": 167, "tmv": 33, "err": 8,
}


# Partition trees

def tree_leaves(node, x, y, w, h):
    """Walk an explicit split tree in decoding order and yield (x, y, w, h, spec)."""
    if isinstance(node, tuple) and node and node[0] in ("Q", "BH", "BV", "TH", "TV"):
        kind, children = node[0], node[1]
        if kind == "Q":
            parts = [(x, y, w // 2, h // 2), (x + w // 2, y, w // 2, h // 2),
                     (x, y + h // 2, w // 2, h // 2), (x + w // 2, y + h // 2, w // 2, h // 2)]
        elif kind == "BH":
            parts = [(x, y, w, h // 2), (x, y + h // 2, w, h // 2)]
        elif kind == "BV":
            parts = [(x, y, w // 2, h), (x + w // 2, y, w // 2, h)]
        elif kind == "TH":
            parts = [(x, y, w, h // 4), (x, y + h // 4, w, h // 2), (x, y + 3 * h // 4, w, h // 4)]
        else:
            parts = [(x, y, w // 4, h), (x + w // 4, y, w // 2, h), (x + 3 * w // 4, y, w // 4, h)]
        assert len(children) == len(parts)
        for child, part in zip(children, parts):
            yield from tree_leaves(child, *part)
    else:
        yield (x, y, w, h, node)


def random_leaves(rng, x, y, w, h, pic_w, pic_h, leafiness, after_mtt=False):
    """Random multi-type tree leaves of one block, clipped to the picture."""
    if x >= pic_w or y >= pic_h:
        return []
    crosses_right = x + w > pic_w
    crosses_bottom = y + h > pic_h
    if crosses_right or crosses_bottom:
        if crosses_right and crosses_bottom and w == h and not after_mtt:
            split = "Q"
        elif crosses_right and (not crosses_bottom or w >= h):
            split = "BV"
        else:
            split = "BH"
    else:
        area = w * h
        leaf_probability = min(0.95, leafiness * (256 / max(area, 16)) ** 0.45)
        if w == 4 and h == 4:
            return [(x, y, w, h, "auto")]
        if w > 64 or h > 64:
            leaf_probability = 0.15
        if rng.random() < leaf_probability and w * h >= 32:
            return [(x, y, w, h, "auto")]
        options = []
        if w == h and w >= 8 and not after_mtt:
            options += ["Q"] * 3
        if h >= 8 and w * h >= 64:
            options.append("BH")
        if w >= 8 and w * h >= 64:
            options.append("BV")
        if h >= 16 and w <= 64 and h <= 64:
            options.append("TH")
        if w >= 16 and w <= 64 and h <= 64:
            options.append("TV")
        if not options:
            return [(x, y, w, h, "auto")]
        split = rng.choice(options)
    if split == "Q":
        parts = [(x, y, w // 2, h // 2), (x + w // 2, y, w // 2, h // 2),
                 (x, y + h // 2, w // 2, h // 2), (x + w // 2, y + h // 2, w // 2, h // 2)]
    elif split == "BH":
        parts = [(x, y, w, h // 2), (x, y + h // 2, w, h // 2)]
    elif split == "BV":
        parts = [(x, y, w // 2, h), (x + w // 2, y, w // 2, h)]
    elif split == "TH":
        parts = [(x, y, w, h // 4), (x, y + h // 4, w, h // 2), (x, y + 3 * h // 4, w, h // 4)]
    else:
        parts = [(x, y, w // 4, h), (x + w // 4, y, w // 2, h), (x + 3 * w // 4, y, w // 4, h)]
    leaves = []
    for part in parts:
        leaves += random_leaves(rng, *part, pic_w, pic_h, leafiness, after_mtt or split != "Q")
    return leaves


def quad_leaves(x, y, size, leaf_size, spec="auto"):
    """A full quad tree down to leaf_size, in decoding order."""
    if size == leaf_size:
        return [(x, y, size, size, spec)]
    half = size // 2
    leaves = []
    for dy in (0, half):
        for dx in (0, half):
            leaves += quad_leaves(x + dx, y + dy, half, leaf_size, spec)
    return leaves


def log2(value):
    return value.bit_length() - 1


# Random content

def random_slice(rng, poc, b_slice, long_term_chance=0.1):
    params = SliceParams()
    params.b = int(b_slice)
    past = [1, 2, 3, 4, 6, 8, 12, 16]
    future = [1, 2, 3, 4, 8, 16]
    if b_slice:
        count0 = rng.randint(1, 4)
        count1 = rng.randint(1, 4)
        list0 = [poc - d for d in rng.sample(past, min(count0, 3))]
        list0 += [poc + d for d in rng.sample(future, count0 - len(list0))]
        list1 = [poc + d for d in rng.sample(future, min(count1, 2))]
        list1 += [poc - d for d in rng.sample(past, count1 - len(list1))]
        if rng.random() < 0.35:
            list1 = [poc - d for d in rng.sample(past, count1)]
    else:
        count0 = rng.randint(1, 4)
        list0 = [poc - d for d in rng.sample(past, count0)]
        list1 = []
    params.num_ref = [len(list0), len(list1)]
    for k, value in enumerate(list0):
        params.poc[0][k] = value & 0xFFFF
    for k, value in enumerate(list1):
        params.poc[1][k] = value & 0xFFFF
    params.no_backward = int(all(p <= poc for p in list0 + list1))
    if b_slice:
        params.col_from_l0 = rng.randint(0, 1)
        source = 0 if params.col_from_l0 else 1
    else:
        params.col_from_l0 = 1
        source = 0
    params.col_ref_idx = rng.randrange(params.num_ref[source])
    for lx in (0, 1):
        for k in range(params.num_ref[lx]):
            if rng.random() < long_term_chance:
                params.long_term[lx][k] = 1
    return params


def random_vector(rng, spread):
    return (rng.randint(-spread, spread), rng.randint(-spread, spread))


def random_col_entry(rng, intra_chance=0.15, long_term_chance=0.08):
    if rng.random() < intra_chance:
        return 0
    pred = rng.choice([1, 1, 2, 3, 3])
    vectors = []
    for _ in range(2):
        magnitude = rng.choice([64, 256, 1024, 4096, 30000])
        vectors.append(random_vector(rng, magnitude))
    distances = [rng.choice([1, 2, 3, 4, -1, -2, -4, 8, -8, 16]) for _ in range(2)]
    long_term = [int(rng.random() < long_term_chance) for _ in range(2)]
    return fmt.pack_entry(1, pred, long_term, vectors, distances)


class Picture:
    """One picture of a case: registers, slices, commands and expected outputs."""

    def __init__(self, case, width, height, ctu_size, poc, parity, flags=0, affine=1, six=1,
                 sbtmvp=1, temporal=1, prof_disabled=0, max_cand=5, slices=None,
                 right_other_subpicture=(), mix=None, tiles=None):
        self.case = case
        self.rng = case.rng
        self.width = width
        self.height = height
        self.ctu_size = ctu_size
        self.poc = poc
        self.parity = parity
        self.flags = flags
        self.affine = affine
        self.six = six
        self.sbtmvp = sbtmvp
        self.temporal = temporal
        self.prof_disabled = prof_disabled
        self.max_cand = max_cand
        self.ctus_x = -(-width // ctu_size)
        self.ctus_y = -(-height // ctu_size)
        if slices is None:
            slices = [(0, 0, random_slice(self.rng, poc, True, case.long_term_chance))]
        self.slices = slices
        self.right_other_subpicture = set(right_other_subpicture)
        self.mix = mix or {"sbm": 4, "regular": 3, "gpm": 1, "amvp": 1, "intra": 1}
        self.tiles = tiles or ([0], [0])
        self.fields_asked = []
        self.commands = []
        self.mv_beats = []
        self.col_beats = []
        self.sb_beats = []
        self.tmv_beats = []
        self.regs = []
        self.bank_writes = []
        self.col_field = {}
        self.cu_count = 0
        self.candidate_kinds = {}

    # Setup

    def start(self):
        unit = self.case.unit
        ctu_code = {32: 0, 64: 1, 128: 2}[self.ctu_size]
        config = fmt.pic_config_word(ctu_code, self.affine, self.six, self.sbtmvp,
                                     self.temporal, self.prof_disabled, self.max_cand)
        self.regs = [(fmt.PIC_SIZE, (self.width // 4) | (self.height // 4) << 16),
                     (fmt.PIC_CONFIG, config),
                     (fmt.PIC_POC, self.poc & 0xFFFF),
                     (fmt.CONTROL, 1)]
        for address, data in self.regs:
            unit.write_register(address, data)
        for _, bank, params in self.slices:
            writes = fmt.bank_writes(bank, params)
            self.bank_writes.append(writes)
            unit.load_bank(bank, writes)
        for y8 in range(-(-self.height // 8)):
            for x8 in range(-(-self.width // 8)):
                self.col_field[(x8, y8)] = random_col_entry(self.rng, self.case.col_intra_chance,
                                                            self.case.long_term_chance)
        unit.set_collocated_field(self.col_field)
        self.issue(fmt.command_picture_start(self.parity))

    def tile_of(self, col, row):
        """Tile column and row that hold a CTU."""
        columns, rows = self.tiles
        return (sum(1 for start in columns if start <= col), sum(1 for start in rows if start <= row))

    def ctu_order(self):
        """CTU positions in decoding order: tiles in raster order, CTUs in raster order within each."""
        columns = list(self.tiles[0]) + [self.ctus_x]
        rows = list(self.tiles[1]) + [self.ctus_y]
        order = []
        for tile_row in range(len(rows) - 1):
            for tile_col in range(len(columns) - 1):
                for row in range(rows[tile_row], rows[tile_row + 1]):
                    for col in range(columns[tile_col], columns[tile_col + 1]):
                        order.append((col, row))
        return order

    def slice_of(self, ctu_index):
        current = 0
        for number, (first, _, _) in enumerate(self.slices):
            if ctu_index >= first:
                current = number
        return current

    def slice_params(self, ctu_index):
        return self.slices[self.slice_of(ctu_index)][2]

    def ctu_start(self, col, row):
        index = row * self.ctus_x + col
        here = self.slice_of(index)

        def same(c, r):
            if c < 0 or r < 0 or c >= self.ctus_x:
                return 0
            if self.tile_of(c, r) != self.tile_of(col, row):
                return 0
            if self.slice_of(r * self.ctus_x + c) != here:
                return 0
            for boundary in self.right_other_subpicture:
                if (c <= boundary) != (col <= boundary):
                    return 0
            return 1

        first = int(any(first == index for first, _, _ in self.slices))
        bank = self.slices[here][1]
        right_same = int(col not in self.right_other_subpicture)
        word = fmt.command_ctu_start(col, row, same(col - 1, row), same(col - 1, row - 1),
                                     same(col, row - 1), same(col + 1, row - 1),
                                     right_same, bank, first)
        out = self.issue(word)
        self.fields_asked += out.col_needed
        for position in out.col_needed:
            entries = self.case.unit.collocated_beats(position)
            for number, (x8, y8) in enumerate(entries):
                beat = fmt.temporal_beat(self.col_field[(x8, y8)], x8, y8, 0, self.parity)
                self.col_beats.append(int(number == len(entries) - 1) << 128 | beat)

    def issue(self, word, beats=()):
        self.commands.append(word)
        self.mv_beats += list(beats)
        out = self.case.unit.command(word, beats)
        for tuser, tlast, data in out.sb:
            self.sb_beats.append(tuser << 665 | tlast << 664 | data)
        for tlast, data in out.tmv:
            self.tmv_beats.append(tlast << 128 | data)
        return out

    # Coding units

    def current_slice(self, x, y):
        col = x // self.ctu_size
        row = y // self.ctu_size
        return self.slice_params(row * self.ctus_x + col)

    def choose_type(self, w, h):
        options = []
        for kind, weight in self.mix.items():
            if kind == "sbm" and (w < 8 or h < 8):
                continue
            if kind == "amvp" and (w < 16 or h < 16 or not self.affine):
                continue
            if kind == "gpm" and not (8 <= w <= 64 and 8 <= h <= 64 and w <= 4 * h and h <= 4 * w):
                continue
            if kind == "regular" and w * h == 16:
                continue
            options += [kind] * weight
        return self.rng.choice(options) if options else "intra"

    def coding_unit(self, x, y, w, h, spec="auto"):
        if spec == "auto":
            spec = {"type": self.choose_type(w, h)}
        elif isinstance(spec, str):
            spec = {"type": spec}
        kind = spec["type"]
        params = self.current_slice(x, y)
        x4, y4, log2w, log2h = x // 4, y // 4, log2(w), log2(h)
        self.cu_count += 1
        if kind == "sbm":
            index = self.choose_merge_index(x4, y4, log2w, log2h, spec)
            return self.issue(fmt.command_cu(fmt.SUBBLOCK_MERGE, x4, y4, log2w, log2h, index))
        if kind == "regular":
            beat = self.regular_beat(params, w, h, spec)
            dmvr = spec.get("dmvr", 0)
            return self.issue(fmt.command_cu(fmt.REGULAR, x4, y4, log2w, log2h, dmvr=dmvr), [beat])
        if kind == "gpm":
            beat = self.gpm_beat(params, w, h, spec)
            return self.issue(fmt.command_cu(fmt.GPM, x4, y4, log2w, log2h), [beat])
        if kind == "amvp":
            beats = self.amvp_beats(params, w, h, spec)
            return self.issue(fmt.command_cu(fmt.AFFINE_AMVP, x4, y4, log2w, log2h), beats)
        return self.issue(fmt.command_cu(fmt.INTRA, x4, y4, log2w, log2h))

    def random_pred(self, params, small):
        if not params.b:
            return 1
        if small:
            return self.rng.choice([1, 2])
        return self.rng.choice([1, 2, 3, 3])

    def regular_beat(self, params, w, h, spec):
        rng = self.rng
        pred = spec.get("pred", self.random_pred(params, w * h <= 32))
        refs = spec.get("refs", [rng.randrange(params.num_ref[lx]) if pred >> lx & 1 else UNUSED
                                 for lx in (0, 1)])
        spread = rng.choice([16, 64, 256, 2048])
        base = self.case.global_motion
        mvs = spec.get("mvs", [(base[0] + rng.randint(-spread, spread),
                                base[1] + rng.randint(-spread, spread)) if pred >> lx & 1 else (0, 0)
                               for lx in (0, 1)])
        bcw = spec.get("bcw", rng.choice([0, 0, 0, 1, 2, 3, 4]) if pred == 3 else 0)
        return fmt.beat_regular(mvs[0], mvs[1], refs[0], refs[1], bcw, self.parity)

    def gpm_beat(self, params, w, h, spec):
        rng = self.rng
        lists = spec.get("lists", [rng.randint(0, params.b), rng.randint(0, params.b)])
        refs = spec.get("refs", [rng.randrange(params.num_ref[lists[k]]) for k in (0, 1)])
        base = self.case.global_motion
        mvs = spec.get("mvs", [(base[0] + rng.randint(-512, 512), base[1] + rng.randint(-512, 512))
                               for _ in (0, 1)])
        partition = spec.get("partition", rng.randrange(64))
        return fmt.beat_gpm(mvs[0], refs[0], lists[0], mvs[1], refs[1], lists[1], partition,
                            self.parity)

    def amvp_beats(self, params, w, h, spec):
        rng = self.rng
        pred = spec.get("pred", self.random_pred(params, False))
        six = spec.get("six", rng.randint(0, 1) if self.six else 0)
        bcw = spec.get("bcw", rng.choice([0, 0, 1, 2, 3, 4]) if pred == 3 else 0)
        cps_given = spec.get("cps", [None, None])
        beats = []
        for lx in (0, 1):
            ref = UNUSED
            cps = [(0, 0)] * 3
            if pred >> lx & 1:
                ref = spec.get("refs", [None, None])[lx]
                if ref is None:
                    ref = rng.randrange(params.num_ref[lx])
                if cps_given[lx] is not None:
                    cps = cps_given[lx]
                else:
                    base = self.case.global_motion
                    base = (base[0] + rng.randint(-256, 256), base[1] + rng.randint(-256, 256))
                    spread = rng.choice([4, 16, 64, 64, 256, 1024])
                    cps = [(base[0] + rng.randint(-spread, spread), base[1] + rng.randint(-spread, spread))
                           for _ in range(3)]
                    if not six:
                        cps[2] = (0, 0)
            beats.append(fmt.beat_affine(cps, ref, six if lx == 0 else 0, bcw if lx == 0 else 0,
                                         self.parity))
        return beats

    def choose_merge_index(self, x4, y4, log2w, log2h, spec):
        candidates = self.case.unit.preview_list(x4, y4, log2w, log2h)
        if "index" in spec:
            return spec["index"]
        if "pick" in spec:
            for index, candidate in enumerate(candidates):
                if spec["pick"](candidate):
                    return index
            raise AssertionError("no candidate fits the directed pick at (%d, %d)" % (x4 * 4, y4 * 4))
        weights = self.case.merge_weights
        if self.rng.random() < self.case.beyond_list_chance:
            return self.rng.randrange(self.max_cand, 8) if self.max_cand < 8 else 7
        scored = [(weights.get(c.kind, 1), index) for index, c in enumerate(candidates)]
        total = sum(weight for weight, _ in scored)
        pick = self.rng.uniform(0, total)
        for weight, index in scored:
            pick -= weight
            if pick <= 0:
                return index
        return scored[-1][1]

    # Whole CTUs

    def run_ctu(self, col, row, leaves):
        self.ctu_start(col, row)
        for x, y, w, h, spec in leaves:
            out = self.coding_unit(x, y, w, h, spec)
            if out.candidate is not None:
                kind = out.candidate.kind
                self.candidate_kinds[kind] = self.candidate_kinds.get(kind, 0) + 1

    def run_random(self, leafiness=0.6):
        for col, row in self.ctu_order():
            x = col * self.ctu_size
            y = row * self.ctu_size
            leaves = random_leaves(self.rng, x, y, self.ctu_size, self.ctu_size,
                                   self.width, self.height, leafiness)
            self.run_ctu(col, row, leaves)

    def finish(self):
        positions = [(beat >> 64 & 0x3FF, beat >> 74 & 0x3FF) for beat in self.tmv_beats]
        grid = -(-self.width // 8) * -(-self.height // 8)
        assert len(set(positions)) == len(positions) == grid, "temporal entries do not tile the picture"
        self.errors = self.case.unit.take_errors()
        self.case.pictures.append(self)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.unit = Unit()
        self.pictures = []
        self.global_motion = (0, 0)
        self.merge_weights = {CAND_SBTMVP: 2, CAND_LEFT: 3, CAND_ABOVE: 3, CAND_CONSTRUCTED: 3,
                              CAND_ZERO: 1}
        self.beyond_list_chance = 0.0
        self.long_term_chance = 0.1
        self.col_intra_chance = 0.15
        self.parity = 0

    def picture(self, width, height, ctu_size, **options):
        poc = options.pop("poc", 32 + 2 * len(self.pictures))
        parity = options.pop("parity", self.parity)
        picture = Picture(self, width, height, ctu_size, poc, parity, **options)
        self.parity = parity ^ 1
        picture.start()
        return picture

    def write(self):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        streams = {name: [] for name in HEX_DIGITS}
        streams["meta"].append(len(self.pictures))
        for picture in self.pictures:
            counts = [len(picture.commands), len(picture.mv_beats), len(picture.col_beats),
                      len(picture.sb_beats), len(picture.tmv_beats), len(picture.bank_writes),
                      len(picture.regs), picture.flags]
            for count in counts:
                assert count < 1 << 16, "a picture count does not fit in 16 bits"
            meta = 0
            for k, count in enumerate(counts):
                meta |= count << (16 * k)
            streams["meta"].append(meta)
            streams["regs"] += [address << 32 | data for address, data in picture.regs]
            for writes in picture.bank_writes:
                streams["banks"] += [address << 32 | data for address, data in writes]
            streams["cmd"] += picture.commands
            streams["mv"] += picture.mv_beats
            streams["col"] += picture.col_beats
            streams["sb"] += picture.sb_beats
            streams["tmv"] += picture.tmv_beats
            streams["err"].append(picture.errors)
        for name, values in streams.items():
            digits = HEX_DIGITS[name]
            with open(os.path.join(folder, name + ".hex"), "w") as handle:
                for value in values:
                    assert 0 <= value < 1 << (4 * digits)
                    handle.write("%0*x\n" % (digits, value))
        return streams

    def summary(self, streams):
        kinds = {}
        for picture in self.pictures:
            for kind, count in picture.candidate_kinds.items():
                kinds[kind] = kinds.get(kind, 0) + count
        names = {CAND_SBTMVP: "sbtmvp", CAND_LEFT: "left", CAND_ABOVE: "above",
                 CAND_CONSTRUCTED: "constructed", CAND_ZERO: "zero", 5: "amvp"}
        kind_text = " ".join("%s=%d" % (names[k], kinds[k]) for k in sorted(kinds))
        cus = sum(p.cu_count for p in self.pictures)
        errors = " ".join("%x" % p.errors for p in self.pictures)
        return ("%-12s pictures=%d cus=%d cmd=%d mv=%d col=%d sb=%d tmv=%d errors=[%s] %s"
                % (self.name, len(self.pictures), cus, len(streams["cmd"]), len(streams["mv"]),
                   len(streams["col"]), len(streams["sb"]), len(streams["tmv"]), errors,
                   kind_text))


# Candidate picks for directed pictures

def is_kind(kind):
    return lambda candidate: candidate.kind == kind


def is_combination(*combinations):
    return lambda candidate: candidate.kind == CAND_CONSTRUCTED and candidate.comb in combinations



# Cases

def case_workload():
    case = Case("workload", 1001)
    case.global_motion = (40, -24)
    case.merge_weights = {CAND_SBTMVP: 3, CAND_LEFT: 4, CAND_ABOVE: 4, CAND_CONSTRUCTED: 5,
                          CAND_ZERO: 0.2}
    case.long_term_chance = 0.0
    case.col_intra_chance = 0.05
    slices = [(0, 0, random_slice(case.rng, 64, True, long_term_chance=0.0))]
    picture = case.picture(192, 128, 64, slices=slices, poc=64)
    for row in range(picture.ctus_y):
        for col in range(picture.ctus_x):
            picture.run_ctu(col, row, quad_leaves(col * 64, row * 64, 64, 8, "sbm"))
    picture.finish()
    return case


def case_affine128():
    case = Case("affine128", 1002)
    slices = [(0, 0, random_slice(case.rng, 40, True, long_term_chance=0.0))]
    picture = case.picture(256, 128, 128, slices=slices, poc=40, temporal=0, sbtmvp=0)
    amvp = {"type": "amvp", "pred": 3, "six": 1, "bcw": 0, "refs": [0, 0],
            "cps": [[(100, -40), (164, -30), (90, 30)], [(-80, 20), (-60, 36), (-96, 60)]]}
    picture.run_ctu(0, 0, [(0, 0, 128, 128, amvp)])
    picture.run_ctu(1, 0, [(128, 0, 128, 128, {"type": "sbm", "pick": is_kind(CAND_LEFT)})])
    picture.finish()
    return case


def directed_r1(case):
    # P, Q and C inside a CTU, 8x4 and 4x8 stacks, and the same at the next CTU's left edge
    picture = case.picture(128, 64, 64)
    sbtmvp = {"type": "sbm", "pick": is_kind(CAND_SBTMVP)}
    with_cp1 = {"type": "sbm", "pick": is_combination(1, 2, 3, 5, 6)}
    comb5 = {"type": "sbm", "pick": is_combination(5)}
    regular_bi = {"type": "regular", "pred": 3, "refs": [0, 0]}
    uni = {"type": "regular", "pred": 1, "refs": [0, UNUSED]}
    stack_84 = ("BH", [("BH", [uni, uni]), ("BH", [uni, uni])])
    stack_48 = ("BV", [("BV", [uni, uni]), ("BV", [uni, uni])])
    ctu0 = ("Q", [
        ("Q", [sbtmvp,
               ("BH", [regular_bi, with_cp1]),
               ("BH", [stack_48, comb5]),
               ("BV", [stack_84, ("BH", ["sbm", with_cp1])])]),
        ("BV", ["regular", ("BV", ["regular", sbtmvp])]),
        "auto",
        ("Q", ["auto", "auto", "auto", "sbm"]),
    ])
    ctu1 = ("Q", [
        ("Q", [("BH", [regular_bi, with_cp1]), "auto", "sbm", "auto"]),
        "auto",
        ("Q", ["sbm", "auto", "sbm", "auto"]),
        "auto",
    ])
    picture.run_ctu(0, 0, list(tree_leaves(ctu0, 0, 0, 64, 64)))
    picture.run_ctu(1, 0, list(tree_leaves(ctu1, 64, 0, 64, 64)))
    picture.finish()
    return picture


def directed_r2(case):
    # BcwIdx 2 inherited, BcwIdx 3 in a constructed corner, PROF off by fallback
    slices = [(0, 0, random_slice(case.rng, 48, True, long_term_chance=0.0))]
    picture = case.picture(64, 64, 64, slices=slices, poc=48)
    amvp_bcw = {"type": "amvp", "pred": 3, "six": 0, "bcw": 2, "refs": [0, 0],
                "cps": [[(40, 8), (52, 12), (0, 0)], [(-24, 4), (-20, 0), (0, 0)]]}
    regular_bcw = {"type": "regular", "pred": 3, "bcw": 3, "refs": [0, 0],
                   "mvs": [(16, 16), (-16, 8)]}
    uni_fallback = {"type": "amvp", "pred": 1, "six": 0, "refs": [0, 0],
                    "cps": [[(0, 0), (512, 0), (0, 0)], None]}
    bi_fallback = {"type": "amvp", "pred": 3, "six": 1, "bcw": 1, "refs": [0, 0],
                   "cps": [[(0, 0), (400, 0), (0, 400)], [(10, 10), (10, 400), (400, 10)]]}
    ctu = ("Q", [
        ("Q", [amvp_bcw, {"type": "sbm", "pick": is_kind(CAND_LEFT)},
               regular_bcw, {"type": "sbm", "pick": is_combination(1, 2, 3, 5, 6)}]),
        ("Q", [uni_fallback, bi_fallback, {"type": "sbm", "pick": is_kind(CAND_ABOVE)},
               {"type": "sbm", "pick": is_kind(CAND_ABOVE)}]),
        "auto",
        "auto",
    ])
    picture.run_ctu(0, 0, list(tree_leaves(ctu, 0, 0, 64, 64)))
    picture.finish()
    return picture


def directed_r4(case):
    # DMVR-flagged CUs with references at POC-1 and POC+1, and equal CUs without the flag
    params = SliceParams()
    params.b = 1
    params.num_ref = [2, 2]
    poc = 20
    params.poc[0][:2] = [poc - 1, poc - 2]
    params.poc[1][:2] = [poc + 1, poc + 2]
    params.no_backward = 0
    params.col_from_l0 = 0
    params.col_ref_idx = 0
    picture = case.picture(64, 32, 32, slices=[(0, 1, params)], poc=poc)
    dmvr = {"type": "regular", "pred": 3, "refs": [0, 0], "mvs": [(36, -12), (-36, 12)], "dmvr": 1}
    plain = {"type": "regular", "pred": 3, "refs": [0, 0], "mvs": [(36, -12), (-36, 12)]}
    ctu0 = ("Q", [dmvr, plain, "sbm", dmvr])
    ctu1 = ("Q", [("BV", [dmvr, plain]), "auto", "auto", "sbm"])
    picture.run_ctu(0, 0, list(tree_leaves(ctu0, 0, 0, 32, 32)))
    picture.run_ctu(1, 0, list(tree_leaves(ctu1, 32, 0, 32, 32)))
    picture.finish()
    return picture


def gpm_partition_split(width, height, points):
    """First partition index whose stored-motion types differ between point pairs."""
    for index in range(64):
        types = [arith.gpm_store_type(index, width, height, i, j) for i, j in points]
        if types[0] != types[1] and types[2] != types[1] and 2 not in types:
            return index
    raise AssertionError("no GPM partition splits the points")


def directed_r5(case):
    # GPM neighbours at A1, A2 and B1 in different partitions, and GPM temporal entries
    slices = [(0, 0, random_slice(case.rng, 30, True, long_term_chance=0.0))]
    picture = case.picture(64, 64, 64, slices=slices, poc=30, six=0)
    partition = gpm_partition_split(16, 16, [(3, 0), (3, 3), (0, 3)])
    gpm = {"type": "gpm", "lists": [0, 0], "refs": [0, 0], "mvs": [(64, -32), (-48, 80)],
           "partition": partition}
    gpm_both_lists = {"type": "gpm", "lists": [0, 1], "refs": [0, 0], "mvs": [(16, 16), (-16, -16)],
                      "partition": 9}
    comb6 = {"type": "sbm", "pick": is_combination(6)}
    comb5 = {"type": "sbm", "pick": is_combination(5)}
    ctu = ("Q", [
        ("Q", [gpm, comb6, comb5, "sbm"]),
        ("Q", [gpm_both_lists, "sbm", "auto", "sbm"]),
        ("Q", [{"type": "gpm"}, "auto", "sbm", "auto"]),
        "auto",
    ])
    picture.run_ctu(0, 0, list(tree_leaves(ctu, 0, 0, 64, 64)))
    picture.finish()
    return picture


def directed_r9(case, right_same):
    # SbTMVP clipping and CP4 at a CTU's right edge, right CTU in the same subpicture or not
    poc = 24
    params = SliceParams()
    params.b = 1
    params.num_ref = [1, 1]
    params.poc[0][0] = poc - 2
    params.poc[1][0] = poc + 2
    params.no_backward = 0
    params.col_from_l0 = 1
    params.col_ref_idx = 0
    other = () if right_same else (0,)
    picture = case.picture(96, 32, 32, slices=[(0, 0, params)], poc=poc,
                           right_other_subpicture=other)
    for (x8, y8) in list(picture.col_field):
        picture.col_field[(x8, y8)] = fmt.pack_entry(
            1, 3, [0, 0], [(x8 * 64 + 8, y8 * 32 - 4), (-x8 * 48, y8 * 16 + 2)], [2, -2])
    case.unit.set_collocated_field(picture.col_field)
    toward_right = {"type": "regular", "pred": 1, "refs": [0, UNUSED], "mvs": [(20 * 16 + 5, 8), (0, 0)]}
    with_cp4 = {"type": "sbm", "pick": is_combination(2, 3, 4)} if right_same else \
        {"type": "sbm", "index": 2}
    first = {"type": "regular", "pred": 3, "refs": [0, 0], "mvs": [(12, -6), (-10, 4)]}
    ctu0 = ("Q", [first, with_cp4, toward_right, {"type": "sbm", "pick": is_kind(CAND_SBTMVP)}])
    picture.run_ctu(0, 0, list(tree_leaves(ctu0, 0, 0, 32, 32)))
    picture.run_ctu(1, 0, list(tree_leaves(("Q", ["auto"] * 4), 32, 0, 32, 32)))
    picture.run_ctu(2, 0, list(tree_leaves(("Q", ["auto"] * 4), 64, 0, 32, 32)))
    picture.finish()
    return picture


def directed_r12(case):
    # A bi-predicted affine CU where only L1 falls back, then CUs that inherit it
    slices = [(0, 0, random_slice(case.rng, 56, True, long_term_chance=0.0))]
    picture = case.picture(64, 32, 32, slices=slices, poc=56)
    l1_only = {"type": "amvp", "pred": 3, "six": 0, "bcw": 0, "refs": [0, 0],
               "cps": [[(32, 32), (40, 36), (0, 0)], [(-16, 8), (300, 8), (0, 0)]]}
    ctu0 = ("Q", [l1_only, {"type": "sbm", "pick": is_kind(CAND_LEFT)},
                  {"type": "sbm", "pick": is_kind(CAND_ABOVE)}, "auto"])
    picture.run_ctu(0, 0, list(tree_leaves(ctu0, 0, 0, 32, 32)))
    picture.run_ctu(1, 0, list(tree_leaves(("Q", ["sbm", "auto", "auto", "sbm"]), 32, 0, 32, 32)))
    picture.finish()
    return picture


def directed_corner_d32(case):
    # An affine CU at the left CTU's bottom-right, inherited through A1 at d = -32
    slices = [(0, 0, random_slice(case.rng, 36, True, long_term_chance=0.0))]
    picture = case.picture(256, 128, 128, slices=slices, poc=36, temporal=0, sbtmvp=0)
    amvp = {"type": "amvp", "pred": 3, "six": 1, "refs": [0, 0],
            "cps": [[(24, -8), (40, -4), (20, 12)], [(-8, 16), (-2, 20), (-12, 30)]]}
    coarse = ("Q", ["regular", "regular", "regular", "regular"])
    ctu0 = ("Q", [coarse, coarse, coarse, ("Q", [coarse, coarse, coarse, amvp])])
    inherit = {"type": "sbm", "pick": is_kind(CAND_LEFT)}
    ctu1 = ("Q", [coarse, coarse,
                  ("Q", [coarse, coarse, ("Q", ["auto", "auto", inherit, "auto"]), coarse]),
                  coarse])
    picture.run_ctu(0, 0, list(tree_leaves(ctu0, 0, 0, 128, 128)))
    picture.run_ctu(1, 0, list(tree_leaves(ctu1, 128, 0, 128, 128)))
    picture.finish()
    return picture


def directed_ternary(case):
    # A vertical ternary split of the 16x16 node at (0, 0) into 4, 8 and 4 wide CUs
    picture = case.picture(64, 32, 32)
    ctu0 = ("Q", [("TV", ["regular", "sbm", "regular"]), "sbm",
                  ("TH", ["regular", "sbm", "regular"]), "auto"])
    picture.run_ctu(0, 0, list(tree_leaves(ctu0, 0, 0, 32, 32)))
    picture.run_ctu(1, 0, list(tree_leaves(("TV", ["auto", "auto", "auto"]), 32, 0, 32, 32)))
    picture.finish()
    return picture


def directed_above_row(case):
    # Owners above the CTU row, six-parameter and four-parameter, inherited from below
    slices = [(0, 0, random_slice(case.rng, 60, True, long_term_chance=0.0))]
    picture = case.picture(64, 64, 32, slices=slices, poc=60)
    six = {"type": "amvp", "pred": 3, "six": 1, "refs": [0, 0],
           "cps": [[(40, -24), (56, -16), (30, 0)], [(-12, 20), (-4, 26), (-20, 44)]]}
    four = {"type": "amvp", "pred": 1, "six": 0, "refs": [0, 0],
            "cps": [[(-30, 10), (-10, 30), (0, 0)], None]}
    above = {"type": "sbm", "pick": is_kind(CAND_ABOVE)}
    picture.run_ctu(0, 0, list(tree_leaves(("Q", ["auto", "auto", six, "auto"]), 0, 0, 32, 32)))
    picture.run_ctu(1, 0, list(tree_leaves(("Q", ["auto", "auto", "auto", four]), 32, 0, 32, 32)))
    picture.run_ctu(0, 1, list(tree_leaves(("Q", [above, "auto", "auto", "auto"]), 0, 32, 32, 32)))
    picture.run_ctu(1, 1, list(tree_leaves(("Q", ["auto", above, "auto", "auto"]), 32, 32, 32, 32)))
    picture.finish()
    return picture


def directed_errors(case):
    # Every ERROR bit: bad command, bad index, bad position, parity and column order
    picture = case.picture(64, 32, 32, max_cand=3)
    picture.issue(fmt.command_cu(fmt.INTRA, 0, 0, 3, 3))
    picture.issue(0x9)
    picture.ctu_start(0, 0)
    picture.mv_beats.append(fmt.beat_regular((1, 1), (0, 0), 0, UNUSED, 0, picture.parity ^ 1))
    case.unit.errors |= fmt.ERROR_PARITY
    outside = fmt.beat_regular((4, 4), (0, 0), 0, UNUSED, 0, picture.parity)
    picture.issue(fmt.command_cu(fmt.REGULAR, 8, 0, 3, 3), [outside])
    wrong_parity = fmt.temporal_beat(0, 0, 0, 0, picture.parity ^ 1)
    foreign = fmt.temporal_beat(0, 12, 0, 0, picture.parity)
    picture.col_beats[0:0] = [wrong_parity, foreign]
    case.unit.errors |= fmt.ERROR_PARITY | fmt.ERROR_COL_ORDER
    for x, y, w, h, spec in tree_leaves(("Q", ["regular", {"type": "sbm", "index": 6},
                                              {"type": "sbm", "index": 3}, "auto"]), 0, 0, 32, 32):
        picture.coding_unit(x, y, w, h, spec)
    picture.run_ctu(1, 0, list(tree_leaves(("Q", ["auto"] * 4), 32, 0, 32, 32)))
    picture.finish()
    return picture


def directed_held_b0(case):
    # CP2 from a six-parameter B0 owner, 16x32 and 32x16, with B1 intra
    slices = [(0, 0, random_slice(case.rng, 44, True, long_term_chance=0.0))]
    picture = case.picture(128, 64, 64, slices=slices, poc=44)
    bi = {"type": "regular", "pred": 3, "refs": [0, 0]}
    tall = {"type": "amvp", "pred": 3, "six": 1, "refs": [0, 0],
            "cps": [[(24, -16), (40, -8), (12, 20)], [(-30, 6), (-22, 14), (-44, 40)]]}
    wide = {"type": "amvp", "pred": 3, "six": 1, "refs": [0, 0],
            "cps": [[(-8, 30), (10, 22), (-2, 46)], [(16, 0), (300, -20), (12, 290)]]}
    with_cp2 = {"type": "sbm", "pick": is_combination(1, 2, 4, 5)}
    ctu0 = ("Q", [("Q", [bi, bi, bi, bi]), ("BV", ["intra", tall]), ("Q", [bi, bi, bi, bi]),
                  ("Q", [with_cp2, "auto", "auto", "auto"])])
    ctu1 = ("Q", [("Q", [bi, bi, bi, "intra"]), ("BH", [bi, wide]),
                  ("Q", [bi, with_cp2, "auto", "auto"]), "auto"])
    picture.run_ctu(0, 0, list(tree_leaves(ctu0, 0, 0, 64, 64)))
    picture.run_ctu(1, 0, list(tree_leaves(ctu1, 64, 0, 64, 64)))
    picture.finish()
    return picture


def directed_b2_above_row(case):
    # B2 as the first affine owner above, in the CTU above and in the CTU above-left
    slices = [(0, 0, random_slice(case.rng, 52, True, long_term_chance=0.0))]
    picture = case.picture(192, 128, 64, slices=slices, poc=52)
    six = {"type": "amvp", "pred": 3, "six": 1, "refs": [0, 0],
           "cps": [[(36, 12), (52, 4), (28, 30)], [(-18, -6), (-6, 2), (-26, 18)]]}
    four = {"type": "amvp", "pred": 3, "six": 0, "refs": [0, 0],
            "cps": [[(-20, 30), (-4, 22), (0, 0)], [(10, -14), (22, -2), (0, 0)]]}
    bi = {"type": "regular", "pred": 3, "refs": [0, 0]}
    above = {"type": "sbm", "pick": is_kind(CAND_ABOVE)}
    top = ("BH", [("BV", [bi, bi]), ("BV", [bi, bi])])
    ctu0 = ("BH", [top, ("BV", [("BH", [bi, six]), ("BH", [bi, bi])])])
    ctu1 = ("BH", [top, ("BV", [("BH", [bi, bi]), ("BH", [bi, four])])])
    picture.run_ctu(0, 0, list(tree_leaves(ctu0, 0, 0, 64, 64)))
    picture.run_ctu(1, 0, list(tree_leaves(ctu1, 64, 0, 64, 64)))
    picture.run_ctu(2, 0, list(tree_leaves(("BH", [top, top]), 128, 0, 64, 64)))
    picture.run_ctu(0, 1, list(tree_leaves(("Q", ["auto", above, "auto", "auto"]), 0, 64, 64, 64)))
    picture.run_ctu(1, 1, list(tree_leaves(("Q", ["auto"] * 4), 64, 64, 64, 64)))
    picture.run_ctu(2, 1, list(tree_leaves(("Q", [above, "auto", "auto", "auto"]), 128, 64, 64, 64)))
    picture.finish()
    return picture


def directed_copy_hold(case):
    # A 64x16 first CU whose last horizon writes wait for the line-buffer copy, read through A2
    slices = [(0, 0, random_slice(case.rng, 66, True, long_term_chance=0.0))]
    picture = case.picture(384, 256, 128, slices=slices, poc=66)
    first = {"type": "regular", "pred": 1, "refs": [0, UNUSED], "mvs": [(44, -20), (0, 0)]}
    second = {"type": "regular", "pred": 3, "refs": [0, 0], "mvs": [(-36, 28), (12, 8)]}
    with_cp1 = {"type": "sbm", "pick": is_combination(1, 2, 3, 5, 6)}
    coarse = ("Q", ["regular"] * 4)
    left = ("BH", [("BH", [first, second]), "auto"])
    right = ("Q", [("Q", [with_cp1, "auto", "auto", "auto"]), "auto", "auto", "auto"])
    picture.run_ctu(0, 0, list(tree_leaves(("Q", [coarse] * 4), 0, 0, 128, 128)))
    for col in (1, 2):
        picture.run_ctu(col, 0, list(tree_leaves(("Q", [left, right, coarse, coarse]), 128 * col, 0, 128, 128)))
    for col in range(3):
        picture.run_ctu(col, 1, list(tree_leaves(("Q", [coarse] * 4), 128 * col, 128, 128, 128)))
    picture.finish()
    return picture


def directed_slice_edge(case):
    # A slice that starts mid-row, so that its first CTU has no left or above CTU
    slices = [(0, 0, random_slice(case.rng, 78, True, long_term_chance=0.0)),
              (4, 1, random_slice(case.rng, 78, True, long_term_chance=0.0))]
    picture = case.picture(96, 64, 32, slices=slices, poc=78)
    owner = {"type": "amvp", "pred": 3, "six": 0, "refs": [0, 0],
             "cps": [[(12, 8), (30, 2), (0, 0)], [(-6, 14), (4, 20), (0, 0)]]}
    bi = {"type": "regular", "pred": 3, "refs": [0, 0]}
    for col in range(3):
        picture.run_ctu(col, 0, list(tree_leaves(("Q", [bi, owner, bi, owner]), 32 * col, 0, 32, 32)))
    picture.run_ctu(0, 1, list(tree_leaves(("Q", [bi, owner, bi, owner]), 0, 32, 32, 32)))
    edge = ("Q", [("Q", ["sbm", bi, "sbm", bi]), bi, ("Q", ["sbm", bi, "sbm", bi]), "sbm"])
    picture.run_ctu(1, 1, list(tree_leaves(edge, 32, 32, 32, 32)))
    picture.run_ctu(2, 1, list(tree_leaves(edge, 64, 32, 32, 32)))
    picture.finish()
    return picture


def directed_gpm_sweep(case):
    # Every GPM partition index at square, tall and wide sizes, for the temporal entries
    slices = [(0, 0, random_slice(case.rng, 76, True, long_term_chance=0.0))]
    picture = case.picture(128, 128, 64, slices=slices, poc=76)
    count = [0]

    def gpm():
        index = count[0] % 64
        count[0] += 1
        return {"type": "gpm", "partition": index, "lists": [index & 1, index >> 1 & 1]}

    for row in range(2):
        for col in range(2):
            shapes = [("Q", [gpm() for _ in range(4)]),
                      ("BV", [("BV", [gpm(), gpm()]), ("BV", [gpm(), gpm()])]),
                      ("BH", [("BH", [gpm(), gpm()]), ("BH", [gpm(), gpm()])]),
                      ("Q", [("BV", [gpm(), gpm()]), ("BH", [gpm(), gpm()]), gpm(), gpm()])]
            picture.run_ctu(col, row, list(tree_leaves(("Q", shapes), 64 * col, 64 * row, 64, 64)))
    picture.finish()
    return picture


def full_slice(poc, poc_offsets, long_term, col_from_l0, col_ref_idx):
    """A B slice of fifteen entries a list, given as offsets from the picture's POC."""
    params = SliceParams()
    params.b = 1
    params.num_ref = [15, 15]
    for lx in (0, 1):
        for k, offset in enumerate(poc_offsets[lx]):
            params.poc[lx][k] = (poc + offset) & 0xFFFF
    for lx, k in long_term:
        params.long_term[lx][k] = 1
    params.no_backward = 0
    params.col_from_l0 = col_from_l0
    params.col_ref_idx = col_ref_idx
    return params


def directed_poc_wrap(case):
    # Every reference index of both lists and both banks, with POCs on both sides of zero
    # Neighbouring indices alternate between POCs above and below zero, so that the 16-bit
    # POCs of consecutive CUs' references differ in their upper bits.
    first = full_slice(
        3,
        [[-1, -4, -2, -5, -3, -6, 1, -7, 2, -8, 3, -9, 5, -11, 9],
         [1, -4, 2, -5, 3, -6, 5, -7, 7, -9, 9, -11, 13, -15, 17]],
        [(0, 11), (1, 13)], 0, 7)
    second = full_slice(
        3,
        [[-4, -1, -5, -2, -6, -3, -7, 1, -8, 2, -9, 3, -10, 4, -11],
         [2, -5, 1, -4, 3, -6, 4, -7, 6, -8, 8, -10, 10, -12, 12]],
        [(0, 9), (1, 12)], 1, 12)
    picture = case.picture(128, 32, 32, poc=3, slices=[(0, 0, first), (2, 1, second)])
    count = [0]

    # Step through the reference pairs with the bi-predicted CUs, whose every 4x4 carries
    # both lists, so that each bank's sixteen regular and affine AMVP CUs take every index
    # of both lists. A GPM CU's temporal entry may show only one partition, so it reuses
    # the next pair.
    def refs(step):
        n = count[0]
        count[0] += step
        return [(14 - n) % 15, n % 15]

    def regular():
        return {"type": "regular", "pred": 3, "refs": refs(1)}

    def gpm():
        return {"type": "gpm", "lists": [count[0] & 1, 1], "refs": refs(0)}

    def amvp():
        return {"type": "amvp", "pred": 3, "refs": refs(1)}

    for col in range(4):
        leaves = ("Q", [("Q", [regular(), regular(), gpm(), regular()]), amvp(),
                        ("Q", ["sbm", regular(), regular(), "sbm"]),
                        ("Q", [regular(), gpm(), "sbm", regular()])])
        picture.run_ctu(col, 0, list(tree_leaves(leaves, 32 * col, 0, 32, 32)))

    # Check that every index of both lists and both banks reaches a temporal entry
    shown = set()
    for y4 in range(0, 8, 2):
        for x4 in range(0, 32, 2):
            cell = case.unit.field[(x4, y4)]
            for lx in (0, 1):
                if cell.owner.kind != "intra" and cell.motion.pred >> lx & 1:
                    shown.add((x4 // 16, lx, cell.motion.ref[lx]))
    assert len(shown) == 60, "a reference index of the POC picture reaches no temporal entry"
    picture.finish()
    return picture


def case_directed():
    case = Case("directed", 1003)
    case.global_motion = (-20, 12)
    case.long_term_chance = 0.0
    case.col_intra_chance = 0.05
    directed_r1(case)
    directed_r2(case)
    directed_r4(case)
    directed_r5(case)
    directed_r9(case, right_same=1)
    directed_r9(case, right_same=0)
    directed_r12(case)
    directed_corner_d32(case)
    directed_ternary(case)
    directed_above_row(case)
    directed_errors(case)
    directed_held_b0(case)
    directed_b2_above_row(case)
    directed_copy_hold(case)
    directed_slice_edge(case)
    directed_gpm_sweep(case)
    directed_poc_wrap(case)
    return case


def three_slices(case, picture_ctus, poc, banks=(0, 1, 0)):
    firsts = [0, max(1, picture_ctus // 3), max(2, 2 * picture_ctus // 3)]
    return [(first, bank, random_slice(case.rng, poc, case.rng.random() < 0.8))
            for first, bank in zip(firsts, banks)]


def case_random(name, seed, ctu_size, sizes, leafiness):
    case = Case(name, seed)
    case.beyond_list_chance = 0.04
    for number, (width, height) in enumerate(sizes):
        ctus = -(-width // ctu_size) * -(-height // ctu_size)
        poc = 100 + 4 * number
        rng = case.rng
        case.global_motion = random_vector(rng, 200)
        first = number == 0
        picture = case.picture(width, height, ctu_size, poc=poc,
                               slices=three_slices(case, ctus, poc),
                               six=1 if first else rng.randint(0, 1),
                               sbtmvp=1 if first else rng.choice([0, 1]),
                               temporal=1 if first else rng.choice([0, 1]),
                               prof_disabled=0 if first else rng.choice([0, 1]),
                               max_cand=5 if first else rng.randint(0, 4))
        picture.run_random(leafiness)
        picture.finish()
    return case


def case_backpressure():
    case = Case("backpressure", 1007)
    picture = case.picture(160, 96, 32, flags=FLAG_BACKPRESSURE, poc=80,
                           slices=three_slices(case, 15, 80))
    picture.run_random(0.5)
    picture.finish()
    return case


def case_reset_core():
    case = Case("reset_core", 1008)
    for number, flags in enumerate((0, FLAG_CORE_RESET, 0)):
        poc = 90 + 2 * number
        slices = [(0, 0, random_slice(case.rng, poc, True))]
        picture = case.picture(128, 64, 64, flags=flags, poc=poc, slices=slices)
        picture.run_random(0.5)
        picture.finish()
    return case


def case_reset_reg():
    case = Case("reset_reg", 1009)
    for number, flags in enumerate((FLAG_REGISTER_RESET, 0)):
        poc = 70 + 2 * number
        picture = case.picture(128, 96, 32, flags=flags, poc=poc,
                               slices=three_slices(case, 12, poc))
        picture.run_random(0.5)
        picture.finish()
    return case


def tiled_brief_picture(case):
    # Tile columns {0} and {1, 2}, rows {0} and {1, 2}: the field of (1, 2) arrives as the
    # right field of (0, 2) and is asked for again at the CTU start of (1, 2)
    slices = [(0, 0, random_slice(case.rng, 84, True, long_term_chance=0.0))]
    picture = case.picture(192, 192, 64, slices=slices, poc=84, parity=0, tiles=([0, 1], [0, 1]))
    order = [(0, 0), (1, 0), (2, 0), (0, 1), (0, 2), (1, 1), (2, 1), (1, 2), (2, 2)]
    assert picture.ctu_order() == order, "tile order differs from the one intended"

    # Make the CP4 point (128, 160) of the CU at (96, 128) an inter entry
    picture.col_field[(16, 20)] = fmt.pack_entry(1, 3, [0, 0], [(40, -24), (-32, 16)], [2, -2])
    case.unit.set_collocated_field(picture.col_field)
    bi = {"type": "regular", "pred": 3, "refs": [0, 0]}
    with_cp4 = {"type": "sbm", "pick": is_combination(2, 3, 4)}
    sbtmvp = {"type": "sbm", "pick": is_kind(CAND_SBTMVP)}
    for col, row in order:
        x = 64 * col
        y = 64 * row
        if (col, row) == (1, 2):
            leaves = list(tree_leaves(("Q", [bi, with_cp4, bi, "sbm"]), x, y, 64, 64))
        elif (col, row) == (2, 2):
            leaves = [(x, y, 64, 64, sbtmvp)]
        else:
            leaves = [(x, y, 64, 64, bi)]
        picture.run_ctu(col, row, leaves)

    # Check the fields asked for against the sender's rule
    asked = [(0, 0), (1, 0), (2, 0), (0, 1), (1, 1), (0, 2), (1, 2), (1, 1), (2, 1), (1, 2), (2, 2)]
    assert picture.fields_asked == asked, "fields asked %s" % picture.fields_asked
    picture.finish()
    return picture


def case_tiles():
    case = Case("tiles", 1010)
    case.col_intra_chance = 0.02
    tiled_brief_picture(case)
    case.col_intra_chance = 0.15

    # Random tile grids, CTUs decoded tile by tile
    layouts = [(224, 160, 32, ([0, 2, 5], [0, 2])),
               (328, 200, 64, ([0, 1, 4], [0, 1, 3])),
               (384, 256, 128, ([0, 2], [0, 1])),
               (136, 232, 32, ([0, 3], [0, 1, 2, 6]))]
    for number, (width, height, ctu_size, tiles) in enumerate(layouts):
        poc = 86 + 2 * number
        rng = case.rng
        case.global_motion = random_vector(rng, 200)
        slices = [(0, 0, random_slice(rng, poc, rng.random() < 0.8))]
        flags = FLAG_BACKPRESSURE if number % 2 == 0 else 0
        picture = case.picture(width, height, ctu_size, flags=flags, poc=poc, slices=slices, tiles=tiles)
        picture.run_random(0.5)
        picture.finish()
    return case


def case_enable_late():
    case = Case("enable_late", 1011)
    slices = [(0, 0, random_slice(case.rng, 120, True))]
    picture = case.picture(128, 128, 64, flags=FLAG_LATE_ENABLE, poc=120, parity=1, slices=slices)
    picture.run_random(0.5)
    assert picture.fields_asked[:2] == [(0, 0), (1, 0)]
    picture.finish()
    return case


def case_wide8192():
    # The rightmost CTU column is 255, so no field is asked for to its right
    case = Case("wide8192", 1012)
    slices = [(0, 0, random_slice(case.rng, 140, True))]
    picture = case.picture(8192, 64, 32, poc=140, slices=slices)
    for row in range(2):
        for col in range(256):
            picture.run_ctu(col, row, [(32 * col, 32 * row, 32, 32, "auto")])
    assert max(col for col, _ in picture.fields_asked) == 255
    picture.finish()
    return case


def case_same_parity():
    # Picture A's last field arrives late, after picture B of the same parity has started
    case = Case("same_parity", 1013)
    case.col_intra_chance = 0.05
    rng = case.rng
    first = case.picture(256, 128, 128, flags=FLAG_LATE_FIELD, poc=150, parity=0,
                         slices=[(0, 0, random_slice(rng, 150, True, long_term_chance=0.0))])
    first.col_field[(16, 8)] = 0
    first.run_ctu(0, 0, [(0, 0, 128, 128, "intra")])
    first.run_ctu(1, 0, [(128, 0, 128, 128, "intra")])
    assert first.fields_asked == [(0, 0), (1, 0)]
    first.finish()

    # Picture B's own field of CTU (1, 0) comes late too, so that a lookup of CTU (0, 0)
    # into CTU (1, 0) finds only picture A's field there before it
    second = case.picture(256, 128, 128, flags=FLAG_LATE_SECOND_FIELD, poc=151, parity=0,
                          slices=[(0, 0, random_slice(rng, 151, True, long_term_chance=0.0))])
    second.col_field[(16, 8)] = fmt.pack_entry(1, 3, [0, 0], [(48, -20), (-36, 12)], [1, -1])
    case.unit.set_collocated_field(second.col_field)
    bi = {"type": "regular", "pred": 3, "refs": [0, 0]}
    ctu0 = ("Q", ["auto", ("Q", [bi, bi, bi, "cp4"]), "auto", "auto"])
    second.ctu_start(0, 0)
    for x, y, w, h, spec in tree_leaves(ctu0, 0, 0, 128, 128):
        if spec == "cp4":
            # Check that picture A's field at the CP4 point (128, 64) gives another candidate
            unit = case.unit
            chosen = None
            for index, candidate in enumerate(unit.preview_list(x // 4, y // 4, log2(w), log2(h))):
                if candidate.kind == CAND_CONSTRUCTED and candidate.comb in (2, 3, 4):
                    chosen = (index, candidate)
                    break
            assert chosen is not None, "no candidate with CP4 at (%d, %d)" % (x, y)
            unit.set_collocated_field(first.col_field)
            other = unit.preview_list(x // 4, y // 4, log2(w), log2(h))
            unit.set_collocated_field(second.col_field)
            assert len(other) <= chosen[0] or other[chosen[0]] != chosen[1], \
                "picture A's field gives the same candidate at (%d, %d)" % (x, y)
            spec = {"type": "sbm", "index": chosen[0]}
        out = second.coding_unit(x, y, w, h, spec)
        if out.candidate is not None:
            second.candidate_kinds[out.candidate.kind] = second.candidate_kinds.get(out.candidate.kind, 0) + 1
    sbtmvp = {"type": "sbm", "pick": is_kind(CAND_SBTMVP)}
    ctu1 = ("Q", [("TV", ["auto", sbtmvp, "auto"]), ("Q", [sbtmvp, "auto", "auto", sbtmvp]),
                  "auto", ("BH", [sbtmvp, "auto"])])
    second.run_ctu(1, 0, list(tree_leaves(ctu1, 128, 0, 128, 128)))
    assert second.fields_asked == [(0, 0), (1, 0)]
    second.finish()
    return case


def case_p_slice_l1():
    # A P slice whose collocated picture is L1 entry 0, reached through A1's L0 entry 2
    case = Case("p_slice_l1", 1014)
    case.col_intra_chance = 0.05
    params = SliceParams()
    params.b = 0
    params.num_ref = [3, 2]
    params.poc[0][:3] = [196, 197, 198]
    params.poc[1][:2] = [198, 196]
    params.col_from_l0 = 0
    params.col_ref_idx = 0
    params.no_backward = 1
    picture = case.picture(128, 64, 64, poc=200, slices=[(0, 0, params)])
    unit = case.unit
    regular = {"type": "regular", "pred": 1, "refs": [2, UNUSED], "mvs": [(16 * 12 + 6, 16 * 6 + 3), (0, 0)]}
    picture.ctu_start(0, 0)
    leaves = list(tree_leaves(("Q", [("Q", [regular, "sbtmvp", "auto", "auto"]), "auto", "auto", "auto"]),
                              0, 0, 64, 64))
    for x, y, w, h, spec in leaves:
        if spec == "sbtmvp":
            # Check that the collocated picture taken from L0 would give another candidate
            chosen = unit.preview_list(x // 4, y // 4, log2(w), log2(h))[0]
            unit.slice.col_from_l0 = 1
            other = unit.preview_list(x // 4, y // 4, log2(w), log2(h))[0]
            unit.slice.col_from_l0 = 0
            assert chosen.kind == CAND_SBTMVP, "no SbTMVP candidate at (%d, %d)" % (x, y)
            assert other.kind != CAND_SBTMVP or other.subblocks != chosen.subblocks, \
                "the collocated picture of L0 gives the same SbTMVP candidate"
            spec = {"type": "sbm", "index": 0}
        out = picture.coding_unit(x, y, w, h, spec)
        if out.candidate is not None:
            picture.candidate_kinds[out.candidate.kind] = picture.candidate_kinds.get(out.candidate.kind, 0) + 1
    picture.run_ctu(1, 0, random_leaves(case.rng, 64, 0, 64, 64, 128, 64, 0.5))
    picture.finish()
    return case


def case_sbtmvp128():
    # SbTMVP CUs of 128x128, 64x64 and 32x32 sent once both fields of their CTU are in
    case = Case("sbtmvp128", 1015)
    case.col_intra_chance = 0.02
    slices = [(0, 0, random_slice(case.rng, 46, True, long_term_chance=0.0))]
    picture = case.picture(256, 128, 128, flags=FLAG_FIELDS_FIRST, poc=46, slices=slices)
    sbtmvp = {"type": "sbm", "pick": is_kind(CAND_SBTMVP)}
    picture.run_ctu(0, 0, [(0, 0, 128, 128, sbtmvp)])
    ctu1 = ("Q", [sbtmvp, ("Q", [sbtmvp, "intra", "intra", "intra"]), "intra", "intra"])
    picture.run_ctu(1, 0, list(tree_leaves(ctu1, 128, 0, 128, 128)))
    assert picture.fields_asked == [(0, 0), (1, 0)]
    picture.finish()
    sbtmvp_edges(case)
    return case


def edge_cells(x, y, w, h, edge):
    """4x4 cells of an SbTMVP CU's bottom row or right column, without the corner 8x8."""
    x4, y4, w4, h4 = x // 4, y // 4, w // 4, h // 4
    if edge == "bottom":
        return [(x4 + c, y4 + h4 - 1) for c in range(w4 - 2)]
    return [(x4 + w4 - 1, y4 + r) for r in range(h4 - 2)]


def set_cells(unit, cells):
    for cell, value in cells.items():
        if value is None:
            unit.field.pop(cell, None)
        else:
            unit.field[cell] = value


def displaced_lists(unit, x, y, w, h, cells, shift):
    """Candidate lists with the cells missing, then with each cell taken from the cell shift back."""
    original = {cell: unit.field.get(cell) for cell in cells}
    moved = {cell: unit.field.get((cell[0] - shift[0], cell[1] - shift[1])) for cell in cells}
    lists = []
    for replacement in (dict.fromkeys(cells), moved):
        set_cells(unit, replacement)
        lists.append(unit.preview_list(x // 4, y // 4, log2(w), log2(h)))
        set_cells(unit, original)
    return lists


def sbtmvp_edges(case):
    # Subblock merge CUs whose constructed candidates read the bottom row or right column of a tall SbTMVP CU
    # Collocated entries stay short-term, because a long-term centre entry gives no SbTMVP candidate here.
    case.long_term_chance = 0.0
    picture = case.picture(256, 128, 128, flags=FLAG_FIELDS_FIRST, poc=48,
                           slices=[(0, 0, random_slice(case.rng, 48, True, long_term_chance=0.0))])
    unit = case.unit
    sbtmvp = {"type": "sbm", "pick": is_kind(CAND_SBTMVP)}
    owner_top = (0, 0, 128, 64)
    owner_left = (128, 0, 64, 64)
    below_top = {"type": "sbm", "edges": [(owner_top, "bottom")]}
    right_left = {"type": "sbm", "edges": [(owner_left, "right")]}
    below_left = {"type": "sbm", "edges": [(owner_left, "bottom")]}
    ctu0 = ("BH", [sbtmvp, ("BV", [("Q", [below_top, below_top, "auto", "auto"]),
                                   ("BV", [("BV", [below_top, below_top]), ("BH", [below_top, "auto"])])])])
    ctu1 = ("Q", [sbtmvp, ("Q", [right_left, "auto", right_left, "auto"]),
                  ("Q", [below_left, below_left, "auto", "auto"]), "auto"])
    checked = 0
    for col, ctu in ((0, ctu0), (1, ctu1)):
        picture.ctu_start(col, 0)
        for x, y, w, h, spec in tree_leaves(ctu, 128 * col, 0, 128, 128):
            if isinstance(spec, dict) and "edges" in spec:
                # Take the first constructed candidate that a displaced or missing edge changes
                candidates = unit.preview_list(x // 4, y // 4, log2(w), log2(h))
                others = []
                for owner, edge in spec["edges"]:
                    shift = (8, 0) if edge == "bottom" else (0, 8)
                    others += displaced_lists(unit, x, y, w, h, edge_cells(*owner, edge), shift)
                chosen = None
                for index, candidate in enumerate(candidates):
                    if candidate.kind != CAND_CONSTRUCTED:
                        continue
                    if all(len(other) <= index or other[index] != candidate for other in others):
                        chosen = index
                        break
                assert chosen is not None, "no constructed candidate at (%d, %d) reads the SbTMVP edge" % (x, y)
                spec = {"type": "sbm", "index": chosen}
                checked += 1
            out = picture.coding_unit(x, y, w, h, spec)
            if out.candidate is not None:
                kind = out.candidate.kind
                picture.candidate_kinds[kind] = picture.candidate_kinds.get(kind, 0) + 1
    assert picture.fields_asked == [(0, 0), (1, 0)]
    assert checked == 9
    picture.finish()


CASE_BUILDERS = {
    "workload": case_workload,
    "affine128": case_affine128,
    "directed": case_directed,
    "random32": lambda: case_random("random32", 1004, 32, [(232, 136), (96, 72)], 0.5),
    "random64": lambda: case_random("random64", 1005, 64, [(264, 200), (128, 72)], 0.5),
    "random128": lambda: case_random("random128", 1006, 128, [(392, 264)], 0.5),
    "backpressure": case_backpressure,
    "reset_core": case_reset_core,
    "reset_reg": case_reset_reg,
    "tiles": case_tiles,
    "enable_late": case_enable_late,
    "wide8192": case_wide8192,
    "same_parity": case_same_parity,
    "p_slice_l1": case_p_slice_l1,
    "sbtmvp128": case_sbtmvp128,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    arguments = parser.parse_args()
    names = arguments.cases or list(CASE_BUILDERS)
    for name in names:
        print("generating %s" % name, flush=True)
        case = CASE_BUILDERS[name]()
        streams = case.write()
        print(case.summary(streams), flush=True)


if __name__ == "__main__":
    main()
