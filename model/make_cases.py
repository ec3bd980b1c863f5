import argparse
import os
import random
import re
import sys

from ntm_model import (Atom, Block, Config, Segment, bits, cutoff_for_radius, pack_pair, pack_record,
                       quantize, split_sets, KIND_PLATE, SET_SIZE)

BOX = 1 << 20
SHIFT = 12
RADIUS = BOX * 3 // 4
STANDARD_REGION = dict(tower_dz=(-1, 1), plate_dx=(-1, 1), plate_dy=(-1, 1))

FLAG_RESET = 1
FLAG_INTERRUPTED = 2
SEGMENT_WORDS = 20


def standard_config(radius=RADIUS, shift=SHIFT, **region):
    settings = dict(STANDARD_REGION)
    settings.update(region)
    return Config(cutoff=cutoff_for_radius(radius, shift), shift=shift, **settings)


def read_lanes(root):
    path = os.path.join(root, "rtl", "ntm.v")
    if os.path.exists(path):
        found = re.search(r"parameter\s+LANES\s*=\s*(\d+)", open(path).read())
        if found:
            return int(found.group(1))
    return 16


# CASE BUILDER

class Case:
    def __init__(self, name, lanes, seed):
        self.name = name
        self.lanes = lanes
        self.rng = random.Random(seed)
        self.next_ident = 1
        self.segments = []
        self.alternates = []
        self.round_robin = []

    def atom(self, offset, position=None, spread=None):
        if position is None:
            position = [self.rng.randrange(BOX) for _ in range(3)]
        if spread is not None:
            position = [p + self.rng.randint(-spread, spread) for p in position]
        coordinates = [p + o * BOX for p, o in zip(position, offset)]
        atom = Atom(*coordinates, *offset, ident=self.next_ident, kind=self.next_ident % 61)
        self.next_ident += 1
        return atom

    def segment(self, config, chunks, alternate=None, round_robin=False, **flags):
        """chunks: list of (groups, plates); records are Atom or (Atom, options)."""
        tower_words = []
        plate_words = []
        for groups, plates in chunks:
            for number, group in enumerate(groups):
                for position, entry in enumerate(group):
                    atom, options = entry if isinstance(entry, tuple) else (entry, {})
                    final = position == len(group) - 1
                    last = options.get("last", final)
                    chunk_end = options.get("chunk_end", final and number == len(groups) - 1)
                    tower_words.append(pack_record(atom, last, chunk_end, options.get("upper", 0)))
            for position, entry in enumerate(plates):
                atom, options = entry if isinstance(entry, tuple) else (entry, {})
                last = options.get("last", position == len(plates) - 1)
                plate_words.append(pack_record(atom, last, options.get("chunk_end", 0), options.get("upper", 0)))
        self.segments.append(Segment(config, tower_words, plate_words, **flags))
        self.alternates.append(alternate)
        self.round_robin.append(round_robin)


# WORKLOAD

def workload(lanes):
    case = Case("workload", lanes, 11)
    config = standard_config(radius=BOX * 7 // 10)
    chunks = []
    for _ in range(8):
        counts = [SET_SIZE // 9 + (i < SET_SIZE % 9) for i in range(9)]
        plates = []
        home = []
        boxes = [(dx, dy) for dy in (-1, 0, 1) for dx in (-1, 0, 1)]
        for (dx, dy), count in zip(boxes, counts):
            atoms = [case.atom((dx, dy, 0)) for _ in range(count)]
            plates.extend(atoms)
            if dx == 0 and dy == 0:
                home = list(atoms)

        # Column atoms nearest the home box fill the groups. As the interface specification's tower group
        # order requires, each dz box is dealt over the four groups in turn: taken from below to above,
        # the n-th tower atom goes to group n mod 4, so every group holds its share of each box.
        rest = 4 * lanes - len(home)
        below = sorted((case.atom((0, 0, -1)) for _ in range(2 * rest)), key=lambda a: -a.z)[:rest - rest // 2]
        above = sorted((case.atom((0, 0, 1)) for _ in range(2 * rest)), key=lambda a: a.z)[:rest // 2]
        for atoms in (below, home, above):
            case.rng.shuffle(atoms)
        towers = below + home + above
        groups = [towers[number::4] for number in range(4)]
        chunks.append((groups, plates))
    case.segment(config, chunks)
    return case


# DENSE HITS FOR BACK-PRESSURE

def dense_cluster(case, lanes, plate_count, group_sizes):
    centre = [BOX // 2, BOX // 2, 0]
    groups = []
    for size in group_sizes:
        group = [case.atom((0, 0, -1), [centre[0], centre[1], BOX - BOX // 8], BOX // 4) for _ in range(size)]
        groups.append(group)
    plates = [case.atom((0, 0, 0), [centre[0], centre[1], BOX // 8], BOX // 3) for _ in range(plate_count)]
    return groups, plates


def backpressure(lanes):
    case = Case("backpressure", lanes, 12)
    chunks = [dense_cluster(case, lanes, 40, [lanes, lanes]),
              dense_cluster(case, lanes, 64, [lanes, lanes - 3]),
              dense_cluster(case, lanes, 33, [lanes, lanes])]
    case.segment(standard_config(), chunks)
    return case


# SAME-ATOM BURSTS

def burst(lanes):
    case = Case("burst", lanes, 13)
    config = standard_config()
    near = BOX // 5

    # one tower against every plate
    centre = [BOX // 2, BOX // 2, BOX // 4]
    plates = [case.atom((0, 0, 0), centre, near) for _ in range(64)]
    group = []
    for lane in range(lanes):
        if lane == 3:
            group.append(case.atom((0, 0, -1), [centre[0], centre[1], BOX - BOX // 8], BOX // 32))
        else:
            group.append(case.atom((0, 0, -1), [BOX // 16 * (lane % 4), BOX - BOX // 16 * (lane // 4), BOX // 4], BOX // 32))
    case.segment(config, [([group], plates)])

    # every tower against plate 10
    plates = [case.atom((1, 1, 0), [BOX // 2, BOX // 2, BOX - 1 - BOX // 8], BOX // 8) for _ in range(48)]
    plates[10] = case.atom((0, 0, 0), [BOX // 2, BOX // 2, BOX // 16], BOX // 32)
    groups = [[case.atom((0, 0, -1), [BOX // 2, BOX // 2, BOX - BOX // 16], BOX // 8) for _ in range(lanes)]
              for _ in range(2)]
    case.segment(config, [(groups, plates)])
    return case


# SHORT SETS, GROUPS AND LATE PLATES

def short(lanes):
    case = Case("short", lanes, 14)
    config = standard_config()
    spot = [BOX // 2, BOX // 2, BOX // 8]
    high = [BOX // 2, BOX // 2, BOX - BOX // 8]

    def hit_pair():
        return case.atom((0, 0, -1), high, BOX // 16), case.atom((0, 0, 0), spot, BOX // 16)

    chunks = []
    for number in range(10):
        tower, plate = hit_pair()
        if number == 4:
            plate = case.atom((1, 1, 0), [BOX - 1, BOX - 1, BOX - 1], 0)
        if number == 2:
            groups = [[tower], [hit_pair()[0]], [hit_pair()[0]]]
        elif number == 3:
            groups = [[tower, hit_pair()[0], hit_pair()[0]]]
        else:
            groups = [[tower]]
        chunks.append((groups, [plate]))
    chunks.append(([[hit_pair()[0]]], [hit_pair()[1], hit_pair()[1]]))
    case.segment(config, chunks)

    # hits on plates 0 to 5 and 250 to 255 in back-to-back passes
    chunks = []
    for number in range(2):
        late = [BOX // 4, BOX // 4, BOX // 8]
        early = [3 * BOX // 4, 3 * BOX // 4, BOX // 8]
        plates = []
        for index in range(SET_SIZE):
            if index >= 250:
                plates.append(case.atom((0, 0, 0), late, BOX // 16))
            elif index < 6:
                plates.append(case.atom((0, 0, 0), early, BOX // 16))
            else:
                plates.append(case.atom((1, 1, 0), [BOX // 2, BOX // 2, BOX - 1 - BOX // 16], BOX // 16))
        late_towers = [late[0], late[1], BOX - BOX // 8]
        early_towers = [early[0], early[1], BOX - BOX // 8]
        full = [(case.atom((0, 0, -1), late_towers, BOX // 16), {"last": 0}) for _ in range(lanes)]
        three = [case.atom((0, 0, -1), early_towers, BOX // 16) for _ in range(3)]
        again = [case.atom((0, 0, -1), late_towers, BOX // 16) for _ in range(lanes)]
        one = [(case.atom((0, 0, -1), late_towers, BOX // 16), {"chunk_end": 1})]
        if number == 0:
            chunks.append(([full, three, again, one], plates))
        else:
            # chunk end on a middle record still ends the chunk with this group
            again[2] = (again[2], {"chunk_end": 1})
            again[-1] = (again[-1], {"chunk_end": 0})
            # the set closes at its 256th record without last
            plates[-1] = (plates[-1], {"last": 0})
            chunks.append(([full, three, again], plates))
    case.segment(config, chunks)
    return case


# OUT-OF-REGION RECORDS

def region(lanes):
    case = Case("region", lanes, 15)
    config = standard_config()
    high = [BOX // 2, BOX // 2, BOX - BOX // 8]
    spot = [BOX // 2, BOX // 2, BOX // 8]
    spread = BOX // 8

    def tower(outside=False, **options):
        atom = case.atom((0, 0, -2) if outside else (0, 0, -1), high, spread)
        if outside:
            atom.z += BOX
        return (atom, options) if options else atom

    def plate(outside=None, wide=False, **options):
        offset = outside or (0, 0, 0)
        atom = case.atom(offset, spot, BOX if wide else spread)
        atom.x -= offset[0] * BOX
        atom.y -= offset[1] * BOX
        return (atom, options) if options else atom

    garbage = lambda: case.rng.randrange(1 << 16) | 1
    first = [tower() for _ in range(lanes - 1)] + [tower(True)]
    first[2] = tower(True)
    first[5] = tower(upper=garbage())
    second = [tower(), tower(True), tower(), tower(True, chunk_end=1)]
    plates = [plate() for _ in range(40)]
    plates[0] = plate((-2, 0, 0))
    plates[7] = plate((0, 2, 0))
    plates[8] = plate(upper=garbage(), chunk_end=1)
    plates[39] = plate((2, -2, 0))
    chunk_a = ([first, second], plates)

    third = [tower() for _ in range(6)]
    third[4] = tower(True, chunk_end=1)
    third[5] = tower(upper=garbage())
    plates = [plate(wide=True) if index % 9 else plate(wide=True, upper=garbage()) for index in range(SET_SIZE)]
    plates[10] = plate((0, -3, 0))
    plates[255] = plate((-2, 0, 0))
    chunk_b = ([third], plates)

    # a set that closes on an out-of-region record
    fourth = [tower(True) for _ in range(3)] + [tower()]
    plates = [plate() for _ in range(5)] + [plate((3, 0, 0))]
    chunk_c = ([fourth], plates)
    case.segment(config, [chunk_a, chunk_b, chunk_c])

    # an asymmetric region with another cutoff
    config = Config(cutoff=cutoff_for_radius(BOX * 6 // 10, 11), shift=11,
                    tower_dz=(-1, 0), plate_dx=(-1, 0), plate_dy=(0, 1))
    groups = [[tower() for _ in range(lanes)], [tower(True), tower(), tower()]]
    plates = [plate() for _ in range(20)] + [plate((1, 0, 0)) for _ in range(4)] + [plate((0, -1, 0))]
    case.segment(config, [(groups, plates)])
    return case


# RETURN ORDER AND STRAY RETURNS

def moderate(case, lanes, plate_count, group_sizes):
    groups = [[case.atom((0, 0, -1), [BOX // 2, BOX // 2, BOX - BOX // 4], BOX // 2) for _ in range(size)]
              for size in group_sizes]
    plates = [case.atom((0, 0, 0), [BOX // 2, BOX // 2, BOX // 4], BOX) for _ in range(plate_count)]
    return groups, plates


def order(lanes):
    case = Case("order", lanes, 16)
    config = standard_config()
    case.segment(config, [moderate(case, lanes, 128, [lanes, lanes - 5])], reset=True)
    case.segment(config, [moderate(case, lanes, 60, [lanes, lanes]), moderate(case, lanes, 90, [7, lanes])])
    return case


# RESETS

def clk_reset(lanes):
    case = Case("clk_reset", lanes, 17)
    config = standard_config()
    case.segment(config, [moderate(case, lanes, 100, [lanes, lanes]), moderate(case, lanes, 100, [lanes])],
                 interrupted=True)
    case.segment(config, [moderate(case, lanes, 50, [lanes, 9]), moderate(case, lanes, 70, [lanes])], reset=True)

    # every candidate kept, far more pairs than the queue and the hit FIFOs hold, then rst_n for one cycle
    centre = [BOX // 2, BOX // 2]
    group = [case.atom((0, 0, -1), centre + [BOX - BOX // 16], BOX // 16) for _ in range(lanes)]
    plates = [case.atom((0, 0, 0), centre + [BOX // 16], BOX // 16) for _ in range(64)]
    case.segment(config, [([group], plates)], interrupted=True)
    case.segment(config, [moderate(case, lanes, 30, [lanes])], reset=True)
    return case


def axi_reset(lanes):
    case = Case("axi_reset", lanes, 18)
    config = standard_config()
    case.segment(config, [moderate(case, lanes, 120, [lanes, lanes, lanes]), moderate(case, lanes, 80, [lanes])])
    case.segment(config, [moderate(case, lanes, 40, [lanes])])
    return case


# REGISTERS

def registers(lanes):
    case = Case("registers", lanes, 19)
    config = standard_config()
    chunks = [moderate(case, lanes, 100, [lanes, lanes]), moderate(case, lanes, 64, [lanes, 11])]

    # the alternate cutoff sits in a gap of the candidates' sums, so a write during traffic changes no result
    sums = set()
    for groups, plates in chunks:
        for group in groups:
            for tower in group:
                for plate in plates:
                    sums.add(sum(quantize(a - b, SHIFT) ** 2 for a, b in
                                 ((tower.x, plate.x), (tower.y, plate.y), (tower.z, plate.z))))
    alternate_cutoff = config.cutoff
    while alternate_cutoff + 1 not in sums and alternate_cutoff - config.cutoff < 64:
        alternate_cutoff += 1
    alternate = Config(cutoff=alternate_cutoff, shift=SHIFT, tower_dz=(-2, 1), plate_dx=(-1, 2), plate_dy=(-2, 1))
    case.segment(config, chunks, alternate=alternate)
    case.segment(config, [moderate(case, lanes, 30, [lanes])])
    return case


# SEQUENCE WRAP

def wrap(lanes):
    case = Case("wrap", lanes, 20)
    config = standard_config()
    chunks = [moderate(case, lanes, 24, [lanes, 4, lanes]) for _ in range(3)]
    case.segment(config, chunks, group_sequence=0xFFFD, chunk_sequence=0xFFFE)
    chunks = [moderate(case, lanes, 20, [lanes, lanes]) for _ in range(2)]
    case.segment(config, chunks, group_sequence=0x7FFF)
    return case


# DISTANCE TEST EDGES AND MERGE ORDER

def square_sums(total, limit):
    return [(a, b) for a in range(limit + 1) for b in range(limit + 1) if a * a + b * b == total]


def lanes_case(lanes):
    case = Case("lanes", lanes, 21)
    unit = 1 << SHIFT

    # Each lane meets plates whose quantized sum is exactly CUTOFF_LP (kept) or CUTOFF_LP + 1 (rejected), z
    # dominant, at five values of qz, so an error in a bit of a square flips a decision. CUTOFF_LP = 40,409 is
    # the value near the standard one with the most such values of qz for qx and qy up to 40.
    config = Config(cutoff=40409, shift=SHIFT, **STANDARD_REGION)
    edges = []
    for qz in (201, 200, 199, 197, 195):
        for total in (config.cutoff, config.cutoff + 1):
            edges.append(square_sums(total - qz * qz, 40)[0] + (qz,))
    columns = [20, 84, 148, 212]
    rows = [30, 128, 226]
    group = []
    plates = []
    for lane in range(lanes):
        column = columns[lane % 4]
        row = rows[(lane // 4) % 3]
        tower = case.atom((0, 0, -1), [column * unit + unit // 2, row * unit + unit // 2, BOX - 1000])
        group.append(tower)
        for qx, qy, qz in edges:
            x = tower.x + (-qx if column >= qx else qx) * unit
            y = tower.y + (-qy if row >= qy else qy) * unit
            plates.append(case.atom((0, 0, 0), [x, y, tower.z + qz * unit]))
    for lane, tower in enumerate(group):
        sums = [sum(quantize(a - b, SHIFT) ** 2 for a, b in ((tower.x, plate.x), (tower.y, plate.y), (tower.z, plate.z)))
                for plate in plates]
        if config.cutoff not in sums or config.cutoff + 1 not in sums:
            raise SystemExit("lanes: lane %d has no candidate at the cutoff" % lane)
    case.segment(config, [([group], plates)])

    # Two lanes hit by the same 20 plates in a row. Served in turn, neither holds more than about 11 hits, so
    # the stall never rises while pair_ready stays high; a lane served only after the other empties reaches 15.
    def near(centre, spread, z):
        return [c + case.rng.randint(-spread, spread) for c in centre] + [z]

    spot = [32 * unit, 32 * unit]
    group = []
    for lane in range(lanes):
        if lane in (0, lanes - 1):
            group.append(case.atom((0, 0, -1), near(spot, 2 * unit, BOX - 1000)))
        else:
            group.append(case.atom((0, 0, -1), near([224 * unit, 224 * unit], 8 * unit, BOX - 1000)))
    plates = [case.atom((0, 0, 0), near(spot, 2 * unit, 1000)) for _ in range(20)]
    case.segment(standard_config(), [([group], plates)], round_robin=True)

    # SHIFT 3, 5 and 6 bring the low bits of |d| into the rounding and saturation of the quantizer. Each lane
    # meets plates at CUTOFF_LP and CUTOFF_LP + 1 once with every d negative and a whole number of steps,
    # which needs the round-up and sets bit 5 of some |d|, and once with mixed signs and remainders that
    # leave one low bit set in a negative d. The last plate saturates x for SHIFT 5 and below.
    for shift, steps in ((3, 41), (5, 40), (6, 38)):
        unit = 1 << shift
        config = Config(cutoff=cutoff_for_radius(steps * unit + unit // 3, shift), shift=shift, **STANDARD_REGION)
        edges = []
        for total in (config.cutoff, config.cutoff + 1):
            triples = [(qx, qy, qz) for qz in range(1, 60) for qy in range(qz + 1) for qx in range(qy + 1)
                       if qx * qx + qy * qy + qz * qz == total]
            triples.sort(key=lambda triple: -any((q << shift) & 32 for q in triple))
            edges.extend(triples[:4])
        group = []
        plates = []
        for lane in range(lanes):
            x = BOX // 8 + (lane % 4) * BOX // 4 + case.rng.randrange(unit)
            y = BOX // 16 + (lane // 4) * BOX // 8 + case.rng.randrange(unit)
            tower = case.atom((0, 0, -1), [x, y, BOX - 1 - case.rng.randrange(unit)])
            group.append(tower)
            for number, (qx, qy, qz) in enumerate(edges):
                plates.append(case.atom((0, 0, 0), [tower.x + qx * unit, tower.y + qy * unit, tower.z + qz * unit]))
                low_y = unit - (1 << (number + lane) % shift)
                low_z = unit - (1 << (number + lane + 1) % shift)
                plates.append(case.atom((0, 0, 0), [tower.x - qy * unit - (unit - 1), tower.y + qx * unit + low_y,
                                                    tower.z + qz * unit + low_z]))
            plates.append(case.atom((0, 0, 0), [tower.x - (1 << 13) - 3 * unit, tower.y, tower.z + 2 * unit]))
        for lane, tower in enumerate(group):
            sums = [sum(quantize(a - b, shift) ** 2 for a, b in ((tower.x, plate.x), (tower.y, plate.y),
                                                                  (tower.z, plate.z))) for plate in plates]
            if config.cutoff not in sums or config.cutoff + 1 not in sums:
                raise SystemExit("lanes: lane %d has no candidate at the cutoff for SHIFT %d" % (lane, shift))
        case.segment(config, [([group], plates)])
    return case


# PLATE EPOCHS AND SWEEPS

def epochs(lanes):
    case = Case("epochs", lanes, 22)
    config = standard_config()
    near = [BOX // 8, BOX // 8]
    apart = [7 * BOX // 8, 7 * BOX // 8]

    def group():
        towers = [case.atom((0, 0, -1), near + [BOX - BOX // 16], BOX // 32) for _ in range(lanes - 1)]
        return towers + [case.atom((0, 0, -1), apart + [BOX - BOX // 16], BOX // 32)]

    def plate_set(size, near_indices, apart_indices):
        plates = []
        for index in range(size):
            if index in near_indices:
                plates.append(case.atom((0, 0, 0), near + [BOX // 16], BOX // 32))
            elif index in apart_indices:
                plates.append(case.atom((0, 0, 0), apart + [BOX // 16], BOX // 32))
            else:
                plates.append(case.atom((1, 1, 0), [BOX // 2, BOX // 2, BOX - 1 - BOX // 8], BOX // 16))
        return plates

    # entry 212 is the older chunk's lowest live entry and the newer chunk's last return
    older = ([group()], plate_set(216, {213, 214}, {212}))
    newer = ([group()], plate_set(216, set(range(8)), {212}))
    case.segment(config, [older, newer])

    # entry 181 is live in the older chunk only, and the older chunk finishes last
    older = ([group()], plate_set(190, {10, 11, 12, 180, 181, 182}, set()))
    newer = ([group()], plate_set(190, {20, 21, 22, 180, 182}, set()))
    case.segment(config, [older, newer])
    return case


# CHUNK DONE AFTER HELD EXPORTS

def done_last(lanes):
    case = Case("done_last", lanes, 23)
    config = standard_config()
    for _ in range(8):
        chunks = [moderate(case, lanes, 48, [lanes, lanes]), moderate(case, lanes, 40, [lanes, lanes - 4])]
        case.segment(config, chunks)
    return case


# RETURNS INTERLEAVED ACROSS TWO CHUNKS

def interleave(lanes):
    case = Case("interleave", lanes, 24)
    config = standard_config()
    spot = [BOX // 2, BOX // 2]

    # Every fourth plate index holds a plate beside the group in both chunks, so each of those indices has a
    # pair with every lane in each chunk.
    def chunk():
        group = [case.atom((0, 0, -1), spot + [BOX - BOX // 16], BOX // 16) for _ in range(lanes)]
        plates = []
        for index in range(64):
            if index % 4 == 1:
                plates.append(case.atom((0, 0, 0), spot + [BOX // 16], BOX // 16))
            else:
                plates.append(case.atom((1, 1, 0), [BOX // 2, BOX // 2, BOX - 1 - BOX // 8], BOX // 16))
        return [group], plates

    case.segment(config, [chunk(), chunk()], chunk_sequence=10)
    case.segment(config, [chunk(), chunk()])
    return case


# TOWER GROUPS IN BOX ORDER AGAINST GROUPS SPREAD OVER DZ

def tower_order(lanes):
    case = Case("tower_order", lanes, 25)

    # A cutoff of 1.4 boxes reaches the plate slab from dz = -2. Towers in the lower 0.3 of box dz = -1 keep
    # about 13% of their candidates and towers in the upper 0.1 of dz = -2 about 5%. Plate keys have dz = 0,
    # so towers above the slab keep nothing.
    config = Config(cutoff=cutoff_for_radius(BOX * 14 // 10, 13), shift=13,
                    tower_dz=(-2, 2), plate_dx=(-1, 1), plate_dy=(-1, 1))
    heights = {-2: (0.9, 1.0), -1: (0.0, 0.3), 1: (0.7, 1.0), 2: (0.0, 0.1)}

    def column(dz):
        low, high = heights[dz]
        return [case.atom((0, 0, dz), [case.rng.randrange(BOX), case.rng.randrange(BOX),
                                       case.rng.randrange(int(low * BOX), int(high * BOX))]) for _ in range(lanes)]

    def plate_set():
        counts = [SET_SIZE // 9 + (number < SET_SIZE % 9) for number in range(9)]
        boxes = [(dx, dy) for dy in (-1, 0, 1) for dx in (-1, 0, 1)]
        return [case.atom((dx, dy, 0)) for (dx, dy), count in zip(boxes, counts) for _ in range(count)]

    box_chunks = []
    spread_chunks = []
    for _ in range(8):
        columns = [column(dz) for dz in (-2, -1, 1, 2)]
        plates = plate_set()
        box_chunks.append((columns, plates))
        quarter = lanes // 4
        spread = [sum((atoms[number * quarter:(number + 1) * quarter] for atoms in columns), []) for number in range(4)]
        for number, atoms in enumerate(columns):
            spread[number % 4].extend(atoms[4 * quarter:])
        spread_chunks.append((spread, plates))
    case.segment(config, box_chunks)
    case.segment(config, spread_chunks)
    return case


# RETURNS AT FULL RATE WHILE THE OLDER CHUNK IS SWEPT

def sweep_returns(lanes):
    case = Case("sweep_returns", lanes, 26)
    radius = BOX // 10
    config = standard_config(radius=radius)
    spots = [[BOX // 8 + column * BOX // 4, BOX // 6 + row * BOX // 3] for row in range(3) for column in range(4)]

    # Each plate lies beside one tower spot and pairs with that spot's tower in both groups. The older chunk
    # has a plate sum at every index of both banks, and the newer chunk has plates at bank 0 indices only, so
    # its first return to each index evicts an older sum.
    def group():
        return [case.atom((0, 0, -1), spots[lane % len(spots)] + [BOX - radius // 4], radius // 8)
                for lane in range(lanes)]

    def plate_set(bank_zero_only):
        plates = []
        for index in range(SET_SIZE):
            if bank_zero_only and index >= SET_SIZE // 2:
                plates.append(case.atom((1, 1, 0), [BOX // 2, BOX // 2, BOX - 1 - BOX // 8], BOX // 16))
            else:
                plates.append(case.atom((0, 0, 0), spots[index % min(lanes, len(spots))] + [radius // 4], radius // 8))
        return plates

    for _ in range(4):
        older = ([group(), group()], plate_set(False))
        newer = ([group(), group()], plate_set(True))
        case.segment(config, [older, newer])
    return case

CASES = [workload, backpressure, burst, short, region, order, clk_reset, axi_reset, registers, wrap, lanes_case,
         epochs, done_last, interleave, tower_order, sweep_returns]


# OUTPUT

def same_outcome(first, second):
    return (first.pairs == second.pairs and first.exports == second.exports
            and first.region_misses == second.region_misses)


def rebuild_pair(tower_word, plate_word, tag):
    """The bench forms each expected pair from its two stream records and the tag, as here."""
    return pack_pair(tower_word, plate_word, bits(tag, 0, 6), bits(tag, 6, 1), bits(tag, 7, 8), bits(tag, 15, 1))


def write_hex(path, width, words, command, notes=()):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        handle.write("// generated by %s, do not edit\n" % command)
        for line in notes:
            handle.write("// %s\n" % line)
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def build(case, out, command):
    block = Block(case.lanes)
    config_words = [case.lanes, len(case.segments)]
    notes = ["lanes %d, %d segments" % (case.lanes, len(case.segments))]
    towers = []
    plates = []
    pairs = []
    exports = []
    tower_base = 0
    plate_base = 0
    for number, (segment, alternate) in enumerate(zip(case.segments, case.alternates)):
        state = (block.ring_position, block.epoch, block.set_bit, block.group_sequence, block.chunk_sequence)
        result = block.run(segment)

        # A lane FIFO raises nearly-full at 15 entries, so a segment with fewer hits in every lane cannot stall
        lane_hits = [0] * case.lanes
        for _, _, tag in result.pair_sources:
            lane_hits[bits(tag, 0, 6) % case.lanes] += 1
        stall_free = int(max(lane_hits) < 15 or case.round_robin[number])
        flags = FLAG_RESET * segment.reset | FLAG_INTERRUPTED * segment.interrupted
        if alternate is None:
            alternate = segment.config
        else:
            shadow = Block(case.lanes)
            (shadow.ring_position, shadow.epoch, shadow.set_bit, shadow.group_sequence,
             shadow.chunk_sequence) = state
            check = Segment(alternate, segment.towers, segment.plates, segment.group_sequence,
                            segment.chunk_sequence, segment.reset)
            if not same_outcome(result, shadow.run(check)):
                raise SystemExit("%s: the alternate configuration changes the result" % case.name)
        candidates = result.candidate_cycles * case.lanes
        words = [flags, segment.config.cutoff_register(), segment.config.tower_region_register(),
                 segment.config.plate_region_register(), result.group_sequence, result.chunk_sequence,
                 len(segment.towers), len(segment.plates), len(result.pairs), len(result.exports),
                 result.region_misses, result.passes, result.candidate_cycles, result.next_group_sequence,
                 result.next_chunk_sequence, result.chunks, alternate.cutoff_register(),
                 alternate.tower_region_register(), alternate.plate_region_register(), stall_free]
        assert len(words) == SEGMENT_WORDS
        config_words.extend(words)
        notes.append("segment %d: %d tower and %d plate records, %d passes, %d pairs (%.2f%% of %d candidates), "
                     "%d exports, %d region misses" %
                     (number, len(segment.towers), len(segment.plates), result.passes, len(result.pairs),
                      100.0 * len(result.pairs) / max(candidates, 1), candidates, len(result.exports),
                      result.region_misses))
        for pair, (tower, plate, tag) in zip(result.pairs, result.pair_sources):
            if rebuild_pair(segment.towers[tower], segment.plates[plate], tag) != pair:
                raise SystemExit("%s: pair reference does not rebuild the pair" % case.name)
            pairs.append((tower_base + tower) << 32 | (plate_base + plate) << 16 | tag)
        tower_base += len(segment.towers)
        plate_base += len(segment.plates)
        towers.extend(segment.towers)
        plates.extend(segment.plates)

        # A plate sum may leave in parts only when a neighbouring chunk has a pair at its index, so that one
        # chunk's return can evict the other's sum
        chunk_of_plate = {}
        for ordinal, positions in enumerate(split_sets(segment.plates)):
            chunk_of_plate.update((position, ordinal) for position in positions)
        indices = [set() for _ in range(result.chunks)]
        for _, plate, tag in result.pair_sources:
            indices[chunk_of_plate[plate]].add(bits(tag, 7, 8))
        for ordinal, record in result.exports:
            neighbours = [indices[other] for other in (ordinal - 1, ordinal + 1) if 0 <= other < result.chunks]
            parts = bits(record, 104, 2) == KIND_PLATE and any(bits(record, 96, 8) in used for used in neighbours)
            exports.append(int(parts) << 144 | ordinal << 128 | record)

    base = os.path.join(out, case.name)
    write_hex(base + "_config.hex", 32, config_words, command, notes)
    write_hex(base + "_tower.hex", 128, towers, command)
    write_hex(base + "_plate.hex", 128, plates, command)
    write_hex(base + "_pairs.hex", 48, pairs, command)
    write_hex(base + "_exports.hex", 145, exports, command)
    return notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--lanes", type=int)
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args()
    lanes = args.lanes or read_lanes(args.root)
    os.makedirs(args.out, exist_ok=True)
    command = "model/make_cases.py (make model)"
    for make in CASES:
        case = make(lanes)
        for line in build(case, args.out, command):
            print("%s: %s" % (case.name, line))
    return 0


if __name__ == "__main__":
    sys.exit(main())
