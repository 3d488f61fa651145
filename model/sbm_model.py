"""Esterhazy-SBM reference model"""

from collections import deque
from dataclasses import dataclass, field as dataclass_field

import sbm_arith as arith
import sbm_formats as fmt
from sbm_formats import bits, field, unpack_vector

UNUSED = 15
ZERO_CPS = [(0, 0), (0, 0), (0, 0)]


@dataclass
class Motion:
    pred: int = 0
    mv: list = dataclass_field(default_factory=lambda: [(0, 0), (0, 0)])
    ref: list = dataclass_field(default_factory=lambda: [UNUSED, UNUSED])
    bcw: int = 0


@dataclass
class Owner:
    kind: str
    x4: int
    y4: int
    log2w: int
    log2h: int
    pred: int = 0
    ref: list = dataclass_field(default_factory=lambda: [UNUSED, UNUSED])
    bcw: int = 0
    six: int = 0
    cps: list = dataclass_field(default_factory=lambda: [list(ZERO_CPS), list(ZERO_CPS)])
    fallback: list = dataclass_field(default_factory=lambda: [0, 0])


@dataclass
class Cell:
    owner: Owner
    motion: Motion


@dataclass
class SliceParams:
    b: int = 0
    num_ref: list = dataclass_field(default_factory=lambda: [1, 0])
    col_from_l0: int = 1
    col_ref_idx: int = 0
    no_backward: int = 1
    long_term: list = dataclass_field(default_factory=lambda: [[0] * 15, [0] * 15])
    poc: list = dataclass_field(default_factory=lambda: [[0] * 15, [0] * 15])

    @staticmethod
    def from_writes(writes):
        regs = {address & 0x7F: data for address, data in writes}
        config = regs[fmt.SLICE_CONFIG]
        params = SliceParams()
        params.b = bits(config, 0, 1)
        params.num_ref = [bits(config, 1, 4), bits(config, 5, 4)]
        params.col_from_l0 = bits(config, 9, 1)
        params.col_ref_idx = bits(config, 10, 4)
        params.no_backward = bits(config, 14, 1)
        long_term = regs[fmt.SLICE_LONG_TERM]
        params.long_term = [[bits(long_term, k, 1) for k in range(15)],
                            [bits(long_term, 16 + k, 1) for k in range(15)]]
        for lx, offset in ((0, fmt.SLICE_L0_POC), (1, fmt.SLICE_L1_POC)):
            for k in range(15):
                word = regs[offset + 4 * (k >> 1)]
                params.poc[lx][k] = bits(word, 16 * (k & 1), 16)
        return params


@dataclass
class ColEntry:
    inter: int
    pred: int
    long_term: list
    mv: list
    dist: list


@dataclass
class Candidate:
    kind: int
    comb: int = 0
    six: int = 0
    pred: int = 0
    ref: list = dataclass_field(default_factory=lambda: [UNUSED, UNUSED])
    bcw: int = 0
    cps: list = dataclass_field(default_factory=lambda: [list(ZERO_CPS), list(ZERO_CPS)])
    subblocks: dict = None


CAND_SBTMVP = 0
CAND_LEFT = 1
CAND_ABOVE = 2
CAND_CONSTRUCTED = 3
CAND_ZERO = 4
CAND_AMVP = 5


@dataclass
class CuOutput:
    sb: list = dataclass_field(default_factory=list)
    tmv: list = dataclass_field(default_factory=list)
    col_needed: list = dataclass_field(default_factory=list)
    candidate: Candidate = None


def wrap16(value):
    return arith.to_signed(value, 16)


class Unit:
    def __init__(self):
        self.registers = {}
        self.bank_loads = {0: deque(), 1: deque()}
        self.errors = 0
        self.picture_open = False
        self.parity = 0
        self.ctu = None
        self.slice = None
        self.field = {}
        self.col_field = {}
        self.previous_ctu = None

    # Register side

    def write_register(self, address, data):
        self.registers[address] = data

    def load_bank(self, bank, writes):
        self.bank_loads[bank].append(SliceParams.from_writes(writes))

    def set_collocated_field(self, entries):
        """entries: dict (x8, y8) -> 64-bit entry word of the collocated picture."""
        self.col_field = {}
        for position, word in entries.items():
            inter, pred, long_term, vectors, distances = fmt.unpack_entry(word)
            self.col_field[position] = ColEntry(inter, pred, long_term, vectors, distances)

    def take_errors(self):
        errors = self.errors
        self.errors = 0
        return errors

    # Command port

    def command(self, word, beats=()):
        cu_type = bits(word, 0, 4)
        out = CuOutput()
        if cu_type == fmt.PICTURE_START:
            self.picture_start(bits(word, 4, 1))
        elif cu_type == fmt.CTU_START:
            if self.picture_open:
                out.col_needed = self.ctu_start(word)
        elif cu_type <= fmt.INTRA:
            for beat in beats:
                assert bits(beat, 127, 1) == self.parity, "motion beat of the other parity"
            assert len(beats) == fmt.MV_BEATS[cu_type]
            self.coding_unit(cu_type, word, list(beats), out)
        else:
            self.errors |= fmt.ERROR_BAD_COMMAND
        return out

    def picture_start(self, parity):
        size = self.registers.get(fmt.PIC_SIZE, 0)
        config = self.registers.get(fmt.PIC_CONFIG, 0)
        self.parity = parity
        self.picture_open = True
        self.pic_w4 = bits(size, 0, 12)
        self.pic_h4 = bits(size, 16, 12)
        self.ctu_log2 = 5 + min(bits(config, 0, 2), 2)
        self.affine_enabled = bits(config, 2, 1)
        self.six_enabled = bits(config, 3, 1)
        self.sbtmvp_enabled = bits(config, 4, 1)
        self.temporal_enabled = bits(config, 5, 1)
        self.prof_disabled = bits(config, 6, 1)
        self.max_cand = max(1, bits(config, 8, 3))
        self.poc = bits(self.registers.get(fmt.PIC_POC, 0), 0, 16)
        self.ctu = None
        self.slice = None
        self.field = {}
        self.previous_ctu = None

    def ctu_start(self, word):
        self.ctu = {
            "col": bits(word, 4, 8),
            "row": bits(word, 12, 8),
            "left": bits(word, 20, 1),
            "above_left": bits(word, 21, 1),
            "above": bits(word, 22, 1),
            "above_right": bits(word, 23, 1),
            "right_same_subpicture": bits(word, 24, 1),
        }
        if bits(word, 26, 1):
            bank = bits(word, 25, 1)
            assert self.bank_loads[bank], "CTU start on a bank that is never loaded"
            self.slice = self.bank_loads[bank].popleft()
        return self.collocated_fields_needed()

    def collocated_fields_needed(self):
        """CTU fields that col_ must deliver for this CTU start, in order."""
        if not self.temporal_enabled:
            return []
        size = 1 << self.ctu_log2
        here = (self.ctu["col"], self.ctu["row"])
        right = (here[0] + 1, here[1])
        needed = []

        # Ask for the CTU's own field unless the previous CTU start was its left neighbour
        if self.previous_ctu != (here[0] - 1, here[1]):
            needed.append(here)
        if right[0] * size < self.pic_w4 * 4:
            needed.append(right)
        self.previous_ctu = here
        return needed

    def collocated_beats(self, ctu_position):
        """col_ beats of one CTU field: entries inside the picture in raster order."""
        size8 = 1 << (self.ctu_log2 - 3)
        x0 = ctu_position[0] * size8
        y0 = ctu_position[1] * size8
        positions = []
        for y8 in range(y0, y0 + size8):
            for x8 in range(x0, x0 + size8):
                if x8 * 8 < self.pic_w4 * 4 and y8 * 8 < self.pic_h4 * 4:
                    positions.append((x8, y8))
        return positions

    # Coding units

    def coding_unit(self, cu_type, word, beats, out):
        x4 = bits(word, 4, 11)
        y4 = bits(word, 15, 11)
        log2w = bits(word, 26, 3)
        log2h = bits(word, 29, 3)
        if not self.position_valid(x4, y4, log2w, log2h):
            self.errors |= fmt.ERROR_BAD_POSITION
            return
        cu = {"x4": x4, "y4": y4, "log2w": log2w, "log2h": log2h,
              "w4": 1 << (log2w - 2), "h4": 1 << (log2h - 2)}
        dmvr = 0
        if cu_type == fmt.SUBBLOCK_MERGE:
            self.subblock_merge(cu, bits(word, 32, 3), out)
        elif cu_type == fmt.AFFINE_AMVP:
            self.affine_amvp(cu, beats, out)
        elif cu_type == fmt.REGULAR:
            dmvr = bits(word, 35, 1)
            self.regular(cu, beats[0])
        elif cu_type == fmt.GPM:
            self.gpm(cu, beats[0])
        else:
            owner = Owner("intra", x4, y4, log2w, log2h)
            self.commit_uniform(cu, owner, Motion())
        out.tmv = self.temporal_entries(cu, dmvr)

    def position_valid(self, x4, y4, log2w, log2h):
        if not self.picture_open or self.ctu is None:
            return False
        if not (2 <= log2w <= 7 and 2 <= log2h <= 7):
            return False
        size4 = 1 << (self.ctu_log2 - 2)
        ctu_x4 = self.ctu["col"] * size4
        ctu_y4 = self.ctu["row"] * size4
        w4 = 1 << (log2w - 2)
        h4 = 1 << (log2h - 2)
        inside_ctu = (ctu_x4 <= x4 and x4 + w4 <= ctu_x4 + size4
                      and ctu_y4 <= y4 and y4 + h4 <= ctu_y4 + size4)
        inside_picture = x4 + w4 <= self.pic_w4 and y4 + h4 <= self.pic_h4
        return inside_ctu and inside_picture

    # Neighbour availability

    def neighbour(self, x4, y4):
        """Cell of the 4x4 at (x4, y4) when available to the current CU, else None."""
        if not (0 <= x4 < self.pic_w4 and 0 <= y4 < self.pic_h4):
            return None
        cell = self.field.get((x4, y4))
        if cell is None or cell.owner.kind == "intra":
            return None
        shift = self.ctu_log2 - 2
        step = ((x4 >> shift) - self.ctu["col"], (y4 >> shift) - self.ctu["row"])
        allowed = {
            (0, 0): True,
            (-1, 0): self.ctu["left"],
            (-1, -1): self.ctu["above_left"],
            (0, -1): self.ctu["above"],
            (1, -1): self.ctu["above_right"],
        }
        if not allowed.get(step, False):
            return None
        return cell

    @staticmethod
    def neighbour_positions(cu):
        x4, y4, w4, h4 = cu["x4"], cu["y4"], cu["w4"], cu["h4"]
        return {
            "A0": (x4 - 1, y4 + h4),
            "A1": (x4 - 1, y4 + h4 - 1),
            "A2": (x4 - 1, y4),
            "B0": (x4 + w4, y4 - 1),
            "B1": (x4 + w4 - 1, y4 - 1),
            "B2": (x4 - 1, y4 - 1),
            "B3": (x4, y4 - 1),
        }

    # Reference lists

    def ref_poc(self, lx, ref):
        return self.slice.poc[lx][ref]

    def poc_distance(self, lx, ref):
        return arith.clip3(-128, 127, wrap16(self.poc - self.ref_poc(lx, ref)))

    def collocated_list(self):
        # Follow collocated_from_l0 in P slices too, since a P slice can name its
        # collocated picture in L1 when the reference lists are in the picture header.
        return 0 if self.slice.col_from_l0 else 1

    def collocated_poc(self):
        return self.ref_poc(self.collocated_list(), self.slice.col_ref_idx)

    # Collocated vectors

    def collocated_vector(self, entry, lx, ref, sb_flag):
        if entry is None or not entry.inter:
            return None
        uses = [entry.pred & 1, entry.pred >> 1 & 1]
        if sb_flag:
            if uses[lx]:
                source = lx
            elif self.slice.no_backward and uses[1 - lx]:
                source = 1 - lx
            else:
                return None
        else:
            if not uses[0]:
                source = 1
            elif not uses[1]:
                source = 0
            elif self.slice.no_backward:
                source = lx
            else:
                source = 1 if self.slice.col_from_l0 else 0
        target_long_term = self.slice.long_term[lx][ref]
        if entry.long_term[source] != target_long_term:
            return None
        mv_col = entry.mv[source]
        col_poc_diff = entry.dist[source]
        curr_poc_diff = wrap16(self.poc - self.ref_poc(lx, ref))
        if target_long_term or col_poc_diff == curr_poc_diff:
            return (arith.clip18(mv_col[0]), arith.clip18(mv_col[1]))
        factor = arith.distance_scale_factor(col_poc_diff, curr_poc_diff)
        return (arith.scale_component(factor, mv_col[0]),
                arith.scale_component(factor, mv_col[1]))

    def collocated_entry(self, x, y):
        return self.col_field.get((x >> 3, y >> 3))

    def lists(self):
        return (0, 1) if self.slice.b else (0,)

    # SbTMVP

    def sbtmvp_candidate(self, cu):
        if not (self.sbtmvp_enabled and self.temporal_enabled):
            return None
        temp_mv = (0, 0)
        a1 = self.neighbour(*self.neighbour_positions(cu)["A1"])
        if a1 is not None:
            motion = a1.motion
            col_poc = self.collocated_poc()
            if motion.pred & 1 and self.ref_poc(0, motion.ref[0]) == col_poc:
                temp_mv = motion.mv[0]
            elif self.slice.b and motion.pred & 2 and self.ref_poc(1, motion.ref[1]) == col_poc:
                temp_mv = motion.mv[1]
        shift = (arith.round4(temp_mv[0]), arith.round4(temp_mv[1]))

        size = 1 << self.ctu_log2
        x_ctb = self.ctu["col"] * size
        y_ctb = self.ctu["row"] * size
        if self.ctu["right_same_subpicture"]:
            x_max = min(self.pic_w4 * 4 - 1, x_ctb + size + 3)
        else:
            x_max = min(self.pic_w4 * 4 - 1, x_ctb + size - 1)
        y_max = min(self.pic_h4 * 4 - 1, y_ctb + size - 1)

        def lookup(px, py):
            x = arith.clip3(x_ctb, x_max, px + shift[0])
            y = arith.clip3(y_ctb, y_max, py + shift[1])
            entry = self.collocated_entry(x, y)
            motion = Motion()
            if entry is None or not entry.inter:
                return motion
            for lx in self.lists():
                vector = self.collocated_vector(entry, lx, 0, True)
                if vector is not None:
                    motion.pred |= 1 << lx
                    motion.mv[lx] = vector
                    motion.ref[lx] = 0
            return motion

        x = cu["x4"] * 4
        y = cu["y4"] * 4
        width = cu["w4"] * 4
        height = cu["h4"] * 4
        centre = lookup(x + width // 2, y + height // 2)
        if centre.pred == 0:
            return None
        subblocks = {}
        for j in range(height // 8):
            for i in range(width // 8):
                motion = lookup(x + 8 * i + 4, y + 8 * j + 4)
                if motion.pred == 0:
                    motion = Motion(centre.pred, list(centre.mv), list(centre.ref), 0)
                subblocks[(i, j)] = motion
        return Candidate(CAND_SBTMVP, pred=centre.pred, ref=list(centre.ref),
                         subblocks=subblocks)

    # Inherited candidates

    def inherited_candidate(self, cu, names, kind):
        positions = self.neighbour_positions(cu)
        for name in names:
            cell = self.neighbour(*positions[name])
            if cell is None or cell.owner.kind != "affine":
                continue
            owner = cell.owner
            candidate = Candidate(kind, six=owner.six, pred=owner.pred, ref=list(owner.ref),
                                  bcw=owner.bcw)
            owner_x = owner.x4 * 4
            owner_y = owner.y4 * 4
            owner_w = 4 << (owner.log2w - 2)
            owner_h = 4 << (owner.log2h - 2)
            bottom_row = owner.y4 + (owner_h >> 2) - 1
            for lx in (0, 1):
                if not owner.pred >> lx & 1:
                    continue
                bottom_left = self.field[(owner.x4, bottom_row)].motion.mv[lx]
                bottom_right = self.field[(owner.x4 + (owner_w >> 2) - 1, bottom_row)].motion.mv[lx]
                candidate.cps[lx] = arith.inherited_control_points(
                    owner.cps[lx], owner.six, owner_x, owner_y, owner_w, owner_h,
                    1 << self.ctu_log2, cu["x4"] * 4, cu["y4"] * 4, cu["w4"] * 4, cu["h4"] * 4,
                    owner.six, bottom_left, bottom_right)
            return candidate
        return None

    # Constructed candidates

    def corner(self, cu, names):
        positions = self.neighbour_positions(cu)
        for name in names:
            cell = self.neighbour(*positions[name])
            if cell is not None:
                return cell.motion
        return None

    def temporal_corner(self, cu):
        if not self.temporal_enabled:
            return None
        size = 1 << self.ctu_log2
        x = (cu["x4"] + cu["w4"]) * 4
        y = (cu["y4"] + cu["h4"]) * 4
        x_ctb = self.ctu["col"] * size
        y_ctb = self.ctu["row"] * size
        if x >= self.pic_w4 * 4 or y >= self.pic_h4 * 4:
            return None
        if y >= y_ctb + size:
            return None
        if not self.ctu["right_same_subpicture"] and x >= x_ctb + size:
            return None
        entry = self.collocated_entry(x, y)
        motion = Motion()
        for lx in self.lists():
            vector = self.collocated_vector(entry, lx, 0, False)
            if vector is not None:
                motion.pred |= 1 << lx
                motion.mv[lx] = vector
                motion.ref[lx] = 0
        return motion if motion.pred else None

    def constructed_candidates(self, cu):
        corners = [
            self.corner(cu, ("B2", "B3", "A2")),
            self.corner(cu, ("B1", "B0")),
            self.corner(cu, ("A1", "A0")),
            None,
        ]
        combinations = [5, 6]
        if self.six_enabled:
            corners[3] = self.temporal_corner(cu)
            combinations = [1, 2, 3, 4, 5, 6]
        for comb in combinations:
            used = arith.COMBINATION_CORNERS[comb]
            if any(corners[k] is None for k in used):
                continue
            pred = 0
            ref = [UNUSED, UNUSED]
            for lx in (0, 1):
                if all(corners[k].pred >> lx & 1 for k in used) and \
                        len({corners[k].ref[lx] for k in used}) == 1:
                    pred |= 1 << lx
                    ref[lx] = corners[used[0]].ref[lx]
            if pred == 0:
                continue
            candidate = Candidate(CAND_CONSTRUCTED, comb=comb, six=int(comb <= 4), pred=pred,
                                  ref=ref, bcw=corners[used[0]].bcw if pred == 3 else 0)
            for lx in (0, 1):
                if pred >> lx & 1:
                    vectors = [c.mv[lx] if c is not None else (0, 0) for c in corners]
                    candidate.cps[lx] = arith.combination_control_points(
                        comb, vectors, cu["log2w"], cu["log2h"])
            yield candidate

    # List builder

    def candidate_list(self, cu):
        candidates = []

        def full():
            return len(candidates) >= self.max_cand

        sbtmvp = self.sbtmvp_candidate(cu)
        if sbtmvp is not None:
            candidates.append(sbtmvp)
        if self.affine_enabled:
            for names, kind in ((("A0", "A1"), CAND_LEFT), (("B0", "B1", "B2"), CAND_ABOVE)):
                if full():
                    break
                candidate = self.inherited_candidate(cu, names, kind)
                if candidate is not None:
                    candidates.append(candidate)
            if not full():
                for candidate in self.constructed_candidates(cu):
                    candidates.append(candidate)
                    if full():
                        break
        while not full():
            pred = 3 if self.slice.b else 1
            ref = [0, 0 if self.slice.b else UNUSED]
            candidates.append(Candidate(CAND_ZERO, pred=pred, ref=ref))
        return candidates[:self.max_cand]

    def preview_list(self, x4, y4, log2w, log2h):
        cu = {"x4": x4, "y4": y4, "log2w": log2w, "log2h": log2h,
              "w4": 1 << (log2w - 2), "h4": 1 << (log2h - 2)}
        return self.candidate_list(cu)

    def subblock_merge(self, cu, merge_idx, out):
        candidates = self.candidate_list(cu)
        index = merge_idx
        if merge_idx >= self.max_cand:
            self.errors |= fmt.ERROR_BAD_INDEX
            index = self.max_cand - 1
        candidate = candidates[index]
        out.candidate = candidate
        if candidate.kind == CAND_SBTMVP:
            self.emit_sbtmvp(cu, candidate, index, out)
        else:
            self.emit_affine(cu, candidate, index, out)

    def affine_amvp(self, cu, beats, out):
        first = beats[0]
        six = bits(first, 112, 1)
        candidate = Candidate(CAND_AMVP, six=six, bcw=bits(first, 113, 3))
        for lx, beat in enumerate(beats):
            ref = bits(beat, 108, 4)
            candidate.ref[lx] = ref
            if ref != UNUSED:
                candidate.pred |= 1 << lx
                cps = [unpack_vector(beat, 0), unpack_vector(beat, 36), unpack_vector(beat, 72)]
                if not six:
                    cps[2] = (0, 0)
                candidate.cps[lx] = cps
        out.candidate = candidate
        self.emit_affine(cu, candidate, 0, out)

    # Expansion and output

    def emit_affine(self, cu, candidate, index, out):
        bi = candidate.pred == 3
        models = [None, None]
        fallback = [0, 0]
        prof = [0, 0]
        for lx in (0, 1):
            if candidate.pred >> lx & 1:
                models[lx] = arith.AffineModel(candidate.cps[lx], candidate.six,
                                               cu["log2w"], cu["log2h"])
                fallback[lx] = int(arith.bandwidth_fallback(models[lx], bi))
                prof[lx] = int(arith.prof_applies(candidate.cps[lx], candidate.six,
                                                  fallback[lx], self.prof_disabled))
        owner = Owner("affine", cu["x4"], cu["y4"], cu["log2w"], cu["log2h"],
                      pred=candidate.pred, ref=list(candidate.ref), bcw=candidate.bcw,
                      six=candidate.six, fallback=fallback)
        for lx in (0, 1):
            if candidate.pred >> lx & 1:
                owner.cps[lx] = list(candidate.cps[lx])
                if not candidate.six:
                    owner.cps[lx][2] = (0, 0)

        motions = {}
        for j in range(cu["h4"]):
            for i in range(cu["w4"]):
                motion = Motion(candidate.pred, [(0, 0), (0, 0)], list(candidate.ref),
                                candidate.bcw)
                for lx in (0, 1):
                    if models[lx] is not None:
                        motion.mv[lx] = arith.subblock_vector(models[lx], fallback[lx],
                                                              cu["log2w"], cu["log2h"], i, j)
                motions[(i, j)] = motion
                self.field[(cu["x4"] + i, cu["y4"] + j)] = Cell(owner, motion)

        header = self.header(cu, candidate, index, owner.cps, fallback, prof, models)
        out.sb = [header] + self.subblock_beats(cu, motions)

    def emit_sbtmvp(self, cu, candidate, index, out):
        owner = Owner("sbtmvp", cu["x4"], cu["y4"], cu["log2w"], cu["log2h"],
                      pred=candidate.pred, ref=list(candidate.ref))
        motions = {}
        for (i8, j8), motion in candidate.subblocks.items():
            for dj in (0, 1):
                for di in (0, 1):
                    position = (2 * i8 + di, 2 * j8 + dj)
                    motions[position] = motion
                    self.field[(cu["x4"] + position[0], cu["y4"] + position[1])] = Cell(owner, motion)
        header = self.header(cu, candidate, index, [list(ZERO_CPS), list(ZERO_CPS)],
                             [0, 0], [0, 0], [None, None])
        out.sb = [header] + self.subblock_beats(cu, motions)

    def header(self, cu, candidate, index, cps, fallback, prof, models):
        word = (field(cu["x4"], 0, 11) | field(cu["y4"], 11, 11)
                | field(cu["log2w"], 22, 3) | field(cu["log2h"], 25, 3)
                | field(candidate.kind, 28, 3) | field(index, 31, 3)
                | field(candidate.comb, 34, 3) | field(candidate.six, 37, 1)
                | field(candidate.pred & 1, 38, 1) | field(candidate.pred >> 1, 39, 1)
                | field(candidate.ref[0], 40, 4) | field(candidate.ref[1], 44, 4)
                | field(candidate.bcw, 48, 3)
                | field(fallback[0], 51, 1) | field(fallback[1], 52, 1)
                | field(prof[0], 53, 1) | field(prof[1], 54, 1))
        for lx, cp_low, gradient_low in ((0, 56, 272), (1, 164, 368)):
            if models[lx] is None:
                continue
            for k in range(3):
                word |= fmt.pack_vector(cps[lx][k], cp_low + 36 * k)
            for k, gradient in enumerate(models[lx].gradients()):
                word |= field(gradient, gradient_low + 24 * k, 24)
        return (1, 0, word)

    def subblock_beats(self, cu, motions):
        blocks = [(i8, j8) for j8 in range(cu["h4"] // 2) for i8 in range(cu["w4"] // 2)]
        beats = []
        for start in range(0, len(blocks), 2):
            word = 0
            for slot, (i8, j8) in enumerate(blocks[start:start + 2]):
                for quarter, (di, dj) in enumerate(((0, 0), (1, 0), (0, 1), (1, 1))):
                    record = self.record(motions[(2 * i8 + di, 2 * j8 + dj)])
                    word |= record << (83 * (4 * slot + quarter))
            last = int(start + 2 >= len(blocks))
            beats.append((0, last, word))
        return beats

    @staticmethod
    def record(motion):
        word = 0
        for lx in (0, 1):
            if motion.pred >> lx & 1:
                word |= fmt.pack_vector(motion.mv[lx], 36 * lx)
                word |= field(motion.ref[lx], 72 + 4 * lx, 4)
            else:
                word |= field(UNUSED, 72 + 4 * lx, 4)
        word |= field(motion.bcw, 80, 3)
        return word

    def regular(self, cu, beat):
        ref = [bits(beat, 72, 4), bits(beat, 76, 4)]
        pred = int(ref[0] != UNUSED) | int(ref[1] != UNUSED) << 1
        motion = Motion(pred, [(0, 0), (0, 0)], ref, bits(beat, 80, 3))
        for lx in (0, 1):
            if pred >> lx & 1:
                motion.mv[lx] = unpack_vector(beat, 36 * lx)
        owner = Owner("regular", cu["x4"], cu["y4"], cu["log2w"], cu["log2h"],
                      pred=pred, ref=list(ref), bcw=motion.bcw)
        self.commit_uniform(cu, owner, motion)

    def gpm(self, cu, beat):
        partitions = []
        for low_mv, low_ref, low_list in ((0, 36, 40), (41, 77, 81)):
            partitions.append((unpack_vector(beat, low_mv), bits(beat, low_ref, 4),
                               bits(beat, low_list, 1)))
        partition_idx = bits(beat, 82, 6)
        owner = Owner("gpm", cu["x4"], cu["y4"], cu["log2w"], cu["log2h"])
        width = cu["w4"] * 4
        height = cu["h4"] * 4
        for j in range(cu["h4"]):
            for i in range(cu["w4"]):
                store = arith.gpm_store_type(partition_idx, width, height, i, j)
                motion = Motion()
                if store == 2 and partitions[0][2] != partitions[1][2]:
                    chosen = partitions
                else:
                    chosen = [partitions[0] if store == 0 else partitions[1]]
                for vector, ref, lx in chosen:
                    motion.pred |= 1 << lx
                    motion.mv[lx] = vector
                    motion.ref[lx] = ref
                owner.pred |= motion.pred
                self.field[(cu["x4"] + i, cu["y4"] + j)] = Cell(owner, motion)

    def commit_uniform(self, cu, owner, motion):
        for j in range(cu["h4"]):
            for i in range(cu["w4"]):
                self.field[(cu["x4"] + i, cu["y4"] + j)] = Cell(owner, motion)

    def temporal_entries(self, cu, dmvr):
        beats = []
        x4, y4 = cu["x4"], cu["y4"]
        points = [(x, y) for y in range(y4, y4 + cu["h4"]) if y % 2 == 0
                  for x in range(x4, x4 + cu["w4"]) if x % 2 == 0]
        for count, (x, y) in enumerate(points):
            cell = self.field[(x, y)]
            motion = cell.motion
            inter = int(cell.owner.kind != "intra")
            long_term = [0, 0]
            distances = [0, 0]
            for lx in (0, 1):
                if inter and motion.pred >> lx & 1:
                    long_term[lx] = self.slice.long_term[lx][motion.ref[lx]]
                    distances[lx] = self.poc_distance(lx, motion.ref[lx])
            entry = fmt.pack_entry(inter, motion.pred if inter else 0, long_term, motion.mv,
                                   distances)
            word = fmt.temporal_beat(entry, x // 2, y // 2, dmvr, self.parity)
            beats.append((int(count == len(points) - 1), word))
        return beats
