import argparse
import math
import random
import sys
from itertools import product

from ntm_model import (Atom, Block, Config, Segment, bits, cutoff_for_radius, distance_pass,
                       pack_record, MASK32, SET_SIZE)

BOXES = 4
BOX = 1 << 20


def wrap_offset(delta):
    delta %= BOXES
    return delta - BOXES if delta >= BOXES // 2 else delta


def place_atoms(rng, per_box, radius):
    positions = []
    for box in product(range(BOXES), repeat=3):
        for _ in range(per_box):
            positions.append(tuple(b * BOX + rng.randrange(BOX) for b in box))

    # atoms on box faces and corners
    for _ in range(24):
        box = [rng.randrange(BOXES) for _ in range(3)]
        corner = [rng.choice((0, BOX - 1, rng.randrange(BOX))) for _ in range(3)]
        positions.append(tuple(b * BOX + c for b, c in zip(box, corner)))

    # pairs at the cutoff, across faces where the direction allows it
    for _ in range(48):
        origin = [rng.randrange(BOXES * BOX) for _ in range(3)]
        direction = [rng.gauss(0, 1) for _ in range(3)]
        norm = math.sqrt(sum(d * d for d in direction))
        step = [int(radius * d / norm) for d in direction]
        while sum(s * s for s in step) > radius * radius:
            step = [s - (s > 0) + (s < 0) for s in step]
        positions.append(tuple(origin))
        positions.append(tuple((o + s) % (BOXES * BOX) for o, s in zip(origin, step)))
    return positions


def node_streams(positions, node, lanes):
    towers = []
    plates = []
    for ident, position in enumerate(positions):
        home = [p // BOX for p in position]
        offset = [wrap_offset(h - n) for h, n in zip(home, node)]
        relative = [p % BOX + o * BOX for p, o in zip(position, offset)]
        atom = Atom(*relative, *offset, ident=ident + 1, kind=ident & 63)
        if offset[0] == 0 and offset[1] == 0 and abs(offset[2]) <= 1:
            towers.append(atom)
        if offset[2] == 0 and abs(offset[0]) <= 1 and abs(offset[1]) <= 1:
            plates.append(atom)

    plate_sets = [plates[i:i + SET_SIZE] for i in range(0, len(plates), SET_SIZE)]
    groups = [towers[i:i + lanes] for i in range(0, len(towers), lanes)]
    tower_words = []
    for _ in plate_sets:
        for number, group in enumerate(groups):
            for lane, atom in enumerate(group):
                last = lane == len(group) - 1
                tower_words.append(pack_record(atom, last=last, chunk_end=last and number == len(groups) - 1))
    plate_words = []
    for plate_set in plate_sets:
        for index, atom in enumerate(plate_set):
            plate_words.append(pack_record(atom, last=index == len(plate_set) - 1))
    return towers, plates, tower_words, plate_words


def minimum_image_squared(a, b):
    total = 0
    for p, q in zip(a, b):
        d = (p - q) % (BOXES * BOX)
        d = min(d, BOXES * BOX - d)
        total += d * d
    return total


def check(seed, per_box, radius, shift, lanes):
    rng = random.Random(seed)
    positions = place_atoms(rng, per_box, radius)
    config = Config(cutoff=cutoff_for_radius(radius, shift), shift=shift,
                    tower_dz=(-1, 1), plate_dx=(-1, 1), plate_dy=(-1, 1))
    errors = []
    owners = {}
    totals = [0, 0, 0]
    block = Block(lanes)

    for node in product(range(BOXES), repeat=3):
        towers, plates, tower_words, plate_words = node_streams(positions, node, lanes)
        if not plate_words or not tower_words:
            continue

        # no rejection inside the cutoff
        for tower in towers:
            for plate in plates:
                d2 = (tower.x - plate.x) ** 2 + (tower.y - plate.y) ** 2 + (tower.z - plate.z) ** 2
                if d2 <= radius * radius and not distance_pass(tower, plate, config):
                    errors.append("node %s rejects atoms %d and %d at distance %.1f" %
                                  (node, tower.ident, plate.ident, math.sqrt(d2)))

        result = block.run(Segment(config, tower_words, plate_words, reset=True))
        for pair in result.pairs:
            first = bits(pair, 84, 20)
            second = bits(pair, 128 + 84, 20)
            if first == second:
                errors.append("node %s keeps the self-pair of atom %d" % (node, first))
            owners.setdefault(frozenset((first, second)), []).append(node)
        for _, record in result.exports:
            for axis in range(3):
                totals[axis] += bits(record, 32 * axis, 32)

    # every pair within the cutoff kept on exactly one node
    inside = 0
    for i in range(len(positions)):
        for j in range(i + 1, len(positions)):
            nodes = owners.get(frozenset((i + 1, j + 1)), [])
            if len(nodes) > 1:
                errors.append("atoms %d and %d kept on %d nodes %s" % (i + 1, j + 1, len(nodes), nodes))
            if minimum_image_squared(positions[i], positions[j]) <= radius * radius:
                inside += 1
                if len(nodes) != 1:
                    errors.append("atoms %d and %d within the cutoff kept on %d nodes" % (i + 1, j + 1, len(nodes)))

    # tower and plate sums cancel over the machine
    if any(total & MASK32 for total in totals):
        errors.append("sums over all nodes do not cancel: %s" % [hex(t & MASK32) for t in totals])

    kept_pairs = sum(len(nodes) for nodes in owners.values())
    return errors, inside, kept_pairs, len(positions)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=3)
    args = parser.parse_args()

    failures = 0
    cases = [(6, BOX * 9 // 10, 12, 16), (5, BOX // 2, 11, 12), (4, BOX - 1, 15, 20), (8, BOX * 7 // 10, 20, 16)]
    for seed in range(args.seeds):
        for per_box, radius, shift, lanes in cases:
            errors, inside, kept_pairs, atoms = check(seed, per_box, radius, shift, lanes)
            status = "ok" if not errors else "FAILED"
            print("seed %d atoms %d rc %d shift %d lanes %d: %d pairs inside rc, %d kept, %s" %
                  (seed, atoms, radius, shift, lanes, inside, kept_pairs, status))
            for line in errors[:10]:
                print("  " + line)
            failures += bool(errors)
    if failures:
        print("PROPERTY TEST FAILED")
        return 1
    print("PROPERTY TEST PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
