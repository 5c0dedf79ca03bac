import argparse
import math
import os
import random
import sys

from model.charoite_model import (DEFAULT_LANES, FACTOR_BINS, FACTOR_BITS, FACTOR_UNITY, Candidate, Engine,
                                  saturated_count)
from model.table import ANGLE_UNIT, PT_UNIT, build_table

GENERATOR = "model/gen_cases.py"
EDGE = 511


def counts(angle):
    return round(angle / ANGLE_UNIT)


def pt_counts(gev):
    return max(0, min(0xFFFF, round(gev / PT_UNIT)))


def clamp(value, low=-EDGE - 1, high=EDGE):
    return max(low, min(high, value))


def candidate(pt_gev, eta, phi, kind=0):
    return Candidate(pt_counts(pt_gev), clamp(eta), clamp(phi), kind)


# event shapes

# pileup covers the region evenly, so each candidate takes its own patch while patches remain
def pileup(rng, size, mean_gev=2.0):
    patches = list(range(32))
    rng.shuffle(patches)
    soft = []
    for number in range(size):
        patch = patches[number % 32]
        eta = (patch // 8) * 256 - 512 + rng.randrange(256)
        phi = (patch % 8) * 128 - 512 + rng.randrange(128)
        pt = max(0.25, rng.expovariate(1 / mean_gev))
        soft.append(candidate(pt, eta, phi, rng.choice((1, 2, 3))))
    return soft


def hard_jet(rng, pt_gev, eta, phi, parts):
    shares = sorted((rng.expovariate(1.0) for _ in range(parts)), reverse=True)
    shares[0] *= 2.5
    total = sum(shares)
    spread = counts(0.12)
    constituents = []
    for number, share in enumerate(shares):
        if number == 0:
            position = (eta, phi)
        else:
            position = (eta + round(rng.gauss(0, spread)), phi + round(rng.gauss(0, spread)))
        constituents.append(candidate(pt_gev * share / total, *position, rng.choice((0, 1, 4))))
    return constituents


def workload_event(rng):
    size = rng.randint(20, 32)
    jets = rng.choice((2, 2, 3))
    axes = []
    while len(axes) < jets:
        axis = (rng.randint(-400, 400), rng.randint(-400, 400))
        if all(math.dist(axis, other) > counts(1.0) for other in axes):
            axes.append(axis)
    hard = []
    for eta, phi in axes:
        pt = 25 + rng.expovariate(1 / 50)
        hard += hard_jet(rng, pt, eta, phi, rng.randint(2, 6))
    hard = hard[:size]
    event = hard + pileup(rng, size - len(hard))
    rng.shuffle(event)
    return [c.beat() for c in event]


def case_workload():
    rng = random.Random(1080)
    return [workload_event(rng) for _ in range(20)]


def beats(candidates):
    return [c.beat() for c in candidates]


def far_soft():
    return [candidate(1.0, -420, 380), candidate(0.75, 430, -440), candidate(1.5, -330, -360)]


def dr1_event():
    a = candidate(100, 0, 0)
    b = candidate(10, counts(0.8), 0)
    c = candidate(8, 254, 38)
    return [a, b, c] + far_soft()


def case_dr1_stale_pointer():
    event = dr1_event()
    moved = [Candidate(c.pt, c.eta - 200, -c.phi + 100, c.kind) for c in event]
    return [beats(event), beats(list(reversed(event))), beats(moved[3:] + moved[:3])]


# x points at b until a takes c and reaches b's table entry, and then a and b are at equal codes from x
def tie_event():
    x = Candidate(20, 0, 0)
    a = Candidate(22, -60, 0)
    b = Candidate(40, 60, 0)
    c = Candidate(18, -60, 20)
    return [x, a, b, c]


def star_event():
    centre = Candidate(80, 0, 0)
    arms = [Candidate(20, 30, 0), Candidate(20, -30, 0), Candidate(20, 0, 30), Candidate(20, 0, -30)]
    return arms[2:] + [centre] + arms[:2]


def lattice_event(spacing, pt, side):
    return [Candidate(pt, (n % side) * spacing - 200, (n // side) * spacing - 200) for n in range(side * side)]


def case_dr8_equal_codes():
    beam_pair = [Candidate(768, 0, 0), Candidate(768, 89, 22)]
    equal_pt = [Candidate(40, 20, 0), Candidate(40, -20, 0)]
    return [
        beats(tie_event()),
        beats(star_event()),
        beats(lattice_event(60, 40, 4)),
        beats(lattice_event(100, 40, 4)),
        beats(beam_pair + equal_pt),
    ]


def case_dr12_full_scale():
    five = [Candidate(0xFFFF, 10 * n, 5 * n) for n in range(5)]
    crowd = [Candidate(0xFFFF, (n % 8) * 6, (n // 8) * 6) for n in range(32)]
    spread = [Candidate(0xFFFF, (p // 8) * 256 - 384, (p % 8) * 128 - 448) for p in range(32)]
    corner = [Candidate(0xFFFF, (p // 8) * 256 - 500, (p % 8) * 128 - 500) for p in range(17)]
    around = [(-20, -20), (20, -20), (-20, 20), (20, 20)]
    corner += [Candidate(0xFFFF, around[n % 4][0], around[n % 4][1] + n) for n in range(15)]
    return [beats(five), beats(crowd), beats(spread), beats(corner)]


def pileup_event(rng, heavy):
    jet = hard_jet(rng, 150, 0, 0, 4)
    jet += [candidate(20, 30, -30), candidate(15, -25, 40)]
    if heavy:
        return beats(jet + pileup(rng, 26, 12.0))
    return beats(jet + pileup(rng, 2, 0.5))


def case_dr4_pileup():
    rng = random.Random(4)
    return [pileup_event(rng, number % 2 == 0) for number in range(6)]


def case_single_zero_pt():
    return [
        beats([Candidate(0, 3, -7)]),
        beats([candidate(0.5, -300, -300), candidate(0.25, 300, 300)]),
        beats([Candidate(0, 3, -7), Candidate(0, 40, 40)]),
        beats([Candidate(0, 3, -7), candidate(30, 40, 40)]),
    ]


def case_framing():
    rng = random.Random(32)
    long_event = beats(pileup(rng, 28) + hard_jet(rng, 80, 0, 0, 3) + [candidate(10, 300, 0)])
    long_event += beats([candidate(500, 0, 5), candidate(300, 300, 5)] * 4)
    single = beats([candidate(42, -100, 100)])
    full = workload_event(rng)
    full += beats(pileup(rng, 32 - len(full)))
    return [long_event, single, full, full + beats([candidate(800, 0, 0)])]


# hubs on a spiral leave one at a time as jets, hardest first, and nearly every other candidate
# points at the hub that leaves, so each of these steps repairs almost all that remain
def spiral_event(hubs, ratio, inner, outer, turn, satellites):
    event = list(satellites)
    for k in range(hubs):
        t = k / (hubs - 1)
        angle = turn * 2 * math.pi * t
        radius = inner + (outer - inner) * t
        pt = max(1, round(0xFFFF * ratio ** k))
        event.append(Candidate(pt, clamp(round(radius * math.cos(angle))), clamp(round(radius * math.sin(angle)))))
    return event


# the first event has pT 0 satellites and the most repairs, the second soft satellites that merge
# in 22-cycle steps once the hubs have gone, and the most cycles
def case_worst_repairs():
    ring = [Candidate(0, round(6 * math.cos(2 * math.pi * k / 10)), round(6 * math.sin(2 * math.pi * k / 10)))
            for k in range(10)]
    grid = [Candidate(1, (k % 4) * 16, (k // 4) * 16) for k in range(16)]
    return [
        beats(spiral_event(22, 0.55, 350, 450, 0.95, ring)),
        beats(spiral_event(16, 0.6, 250, 450, 0.95, grid)),
    ]


def random_event(rng):
    size = rng.randint(1, 36)
    style = rng.randrange(3)
    centre = (rng.randint(-512, 511), rng.randint(-512, 511))
    words = []
    for _ in range(size):
        if style == 0:
            pt = rng.randint(0, 0xFFFF)
        else:
            pt = min(0xFFFF, int(2 ** rng.uniform(0, 16.2)) - 1)
        if style == 2:
            eta = clamp(centre[0] + rng.randint(-60, 60))
            phi = clamp(centre[1] + rng.randint(-60, 60))
        else:
            eta = rng.randint(-512, 511)
            phi = rng.randint(-512, 511)
        ignored = rng.getrandbits(25) if rng.random() < 0.5 else 0
        words.append(Candidate(pt, eta, phi, rng.randrange(8)).beat(ignored))
    return words


def case_random():
    rng = random.Random(20250)
    return [random_event(rng) for _ in range(40)]


# calibration

# Single hard candidates 115 counts apart in phi stay apart at R = 0.4, so each leaves as a jet on its own axis,
# with a soft neighbour merged into some of them for counts and leading pT above 1.
def edge_event(edges, rng):
    event = []
    for number, eta in enumerate(edges):
        phi = -500 + 115 * number
        event.append(candidate(rng.uniform(20, 200), eta, phi))
        if number % 2:
            event.append(candidate(rng.uniform(1, 10), clamp(eta + rng.choice((-3, 3))), phi + 4))
    return beats(event)


def case_calibration():
    rng = random.Random(1616)
    edges = []
    for k in range(FACTOR_BINS):
        edges += [64 * k - 512, 64 * k - 449]
    events = [edge_event(edges[start:start + 8], rng) for start in range(0, len(edges), 8)]
    events += [workload_event(rng) for _ in range(4)]
    return events


def factors_calibration():
    rng = random.Random(1617)
    return [rng.randrange(1 << FACTOR_BITS) for _ in range(FACTOR_BINS)]


# factor 0 in even bins and the largest factor in odd ones, on hard jets that saturate
def case_calibration_limits():
    rng = random.Random(4095)
    events = []
    for start in range(0, FACTOR_BINS, 8):
        edges = [64 * k - 512 + rng.randrange(64) for k in range(start, start + 8)]
        events.append(edge_event(edges, rng))
    hard = [candidate(5000, 64 * k - 480, -500 + 115 * (k % 8)) for k in range(1, FACTOR_BINS, 2)]
    hard += [candidate(rng.uniform(1, 4), 64 * k - 480, -500 + 115 * (k % 8)) for k in range(0, FACTOR_BINS, 2)]
    events.append(beats(hard))
    return events


def factors_calibration_limits():
    return [(1 << FACTOR_BITS) - 1 if k % 2 else 0 for k in range(FACTOR_BINS)]


def factors_unity():
    return [FACTOR_UNITY] * FACTOR_BINS


# A jet is clipped when s * F + 512 reaches 2^26. The jets of each factor stand on either side of that edge, and
# 26317 * 0x9F6 + 512 is 2^26 - 2, the nearest that any factor comes from below. With F = 0x200, s = 2^n - 1
# makes s * F + 512 exactly 2^(n + 9), so bits 26 to 29 are each set alone, and the factors 0x379, 0x801 and
# 0xBC0 set bits 30, 31 and 32 alone in the same way.
CLIP_FACTORS = {
    0: 0x000,
    2: 0xFFF,
    4: FACTOR_UNITY,
    6: 0x200,
    8: 0x9F6,
    10: 0xBC0,
    12: 0x379,
    14: 0x801,
}


# Each jet is one pile of candidates on one point, which the loop merges at distance 0. Piles stand 128 codes
# apart in eta or 300 in phi, well outside R = 0.4, and no event has more than 16 piles, so its density is 0
# and every jet leaves with s equal to its pile's pT.
def pile(k, slot, total):
    eta = 64 * k - 480
    phi = -400 + 300 * slot
    parts = []
    while total > 0:
        parts.append(Candidate(min(total, 0xFFFF), eta, phi))
        total -= parts[-1].pt
    return parts


def clip_event(piles):
    event = []
    for k, totals in piles.items():
        for slot, total in enumerate(totals):
            event += pile(k, slot, total)
    return beats(event)


def case_calibration_clip():
    return [
        clip_event({0: [0xFFFF, 131071], 2: [16387, 16388], 4: [0xFFFE, 0xFFFF, 0x10000],
                    6: [131068, 131070, 131071], 8: [26316, 26317, 26318]}),
        clip_event({10: [1427848], 6: [524287]}),
        clip_event({12: [1207808], 6: [262143], 0: [196605]}),
        clip_event({6: [1048575], 0: [983025]}),
        clip_event({14: [1048064], 2: [1048560]}),
        clip_event({2: [32 * 0xFFFF]}),
    ]


def factors_calibration_clip():
    return [CLIP_FACTORS.get(k, FACTOR_UNITY) for k in range(FACTOR_BINS)]


# Event k puts eight hard jets in eta bin k and one in each neighbouring bin. The candidates stand 100 counts
# apart in phi, beyond R = 0.4, so the jets of bin k leave over about 50 cycles for a factor write to meet.
def bin_event(k, rng):
    event = []
    for number in range(10):
        target = k
        if number == 3:
            target = (k - 1) % FACTOR_BINS
        elif number == 7:
            target = (k + 1) % FACTOR_BINS
        eta = 64 * target - 512 + rng.randrange(8, 56)
        phi = -500 + 100 * number
        event.append(candidate(rng.uniform(20, 200), eta, phi))
        if number % 3 == 0:
            event.append(candidate(rng.uniform(1, 5), eta + rng.choice((-3, 3)), phi + 3))
    rng.shuffle(event)
    return beats(event)


def case_factor_write():
    rng = random.Random(2048)
    return [bin_event(k, rng) for k in range(FACTOR_BINS)]


# the two sets differ by at least 0x100 in every bin, so every jet of 20 GeV or more tells them apart
def factors_factor_write():
    rng = random.Random(2049)
    return [rng.randrange(0x100, 0x800) for _ in range(FACTOR_BINS)]


def factors_factor_write_after():
    rng = random.Random(2050)
    return [rng.randrange(0x900, 1 << FACTOR_BITS) for _ in range(FACTOR_BINS)]


CASES = {
    "workload": case_workload,
    "dr1_stale_pointer": case_dr1_stale_pointer,
    "dr8_equal_codes": case_dr8_equal_codes,
    "dr12_full_scale": case_dr12_full_scale,
    "dr4_pileup": case_dr4_pileup,
    "single_zero_pt": case_single_zero_pt,
    "framing": case_framing,
    "worst_repairs": case_worst_repairs,
    "random": case_random,
    "calibration": case_calibration,
    "calibration_limits": case_calibration_limits,
    "calibration_clip": case_calibration_clip,
    "factor_write": case_factor_write,
}

# cases run with factors other than unity
FACTORS = {
    "calibration": factors_calibration,
    "calibration_limits": factors_calibration_limits,
    "calibration_clip": factors_calibration_clip,
    "factor_write": factors_factor_write,
}

# further factor sets of a case, written as NAME.SET.factors.hex and NAME.SET.jets.hex, for jets that
# may take either of two factor values
ALTERNATES = {
    "calibration": {"unity": factors_unity},
    "factor_write": {"after": factors_factor_write_after},
}


# files

def hex_lines(name, digits, records):
    lines = [f"// generated by {GENERATOR}, {name}", f"{len(records):0{digits}x}"]
    lines += [f"{record:0{digits}x}" for record in records]
    return "\n".join(lines) + "\n"


def beat_records(events):
    records = []
    for words in events:
        for number, word in enumerate(words):
            records.append(int(number == len(words) - 1) << 64 | word)
    return records


# one record a jet, in the order of NAME.jets.hex, with tlast in bit 64 as there, so one reader takes both
def clipped_records(results):
    records = []
    for result in results:
        for number, jet in enumerate(result.jets):
            records.append(int(number == len(result.jets) - 1) << 64 | int(jet.clipped))
    return records


def info_text(name, results, lanes):
    lines = [f"generated by {GENERATOR}, {name}, {lanes} lanes"]
    for number, result in enumerate(results):
        lines.append(f"event {number}: candidates {len(result.candidates)}, dropped {result.dropped}, "
                     f"density {result.density}, jets {len(result.jets)}, repairs {result.repairs}, "
                     f"cycles {result.cycles}, saturated {result.saturated}")
        lines.append("  repairs per step: " + " ".join(str(step.repairs) for step in result.steps))
        for jet in result.jets:
            lines.append(f"  jet pt {jet.pt} eta {jet.eta} phi {jet.phi} area {jet.area} count {jet.count} "
                         f"leading {jet.leading} subtracted {jet.subtracted} out {jet.calibrated}"
                         + (" clipped" if jet.clipped else ""))
    lines.append(f"saturated {saturated_count(results)}")
    return "\n".join(lines) + "\n"


def generate(lanes=DEFAULT_LANES):
    table = build_table()
    files = {"table.hex": hex_lines("inverse-pT table, R = 0.4", 8, table)}
    for name, build in CASES.items():
        factors = [FACTOR_UNITY] * FACTOR_BINS
        if name in FACTORS:
            factors = FACTORS[name]()
            files[f"{name}.factors.hex"] = hex_lines(name, 3, factors)
        engine = Engine(table, lanes, factors)
        events = build()
        results = [engine.event(words) for words in events]
        jets = [record for result in results for record in result.jet_beats()]
        files[f"{name}.cand.hex"] = hex_lines(name, 17, beat_records(events))
        files[f"{name}.jets.hex"] = hex_lines(name, 17, [int(last) << 64 | data for data, last in jets])
        files[f"{name}.clipped.hex"] = hex_lines(name, 17, clipped_records(results))
        files[f"{name}.info.txt"] = info_text(name, results, lanes)
        for label, choose in ALTERNATES.get(name, {}).items():
            factors = choose()
            files[f"{name}.{label}.factors.hex"] = hex_lines(f"{name}, {label}", 3, factors)
            engine = Engine(table, lanes, factors)
            results = [engine.event(words) for words in events]
            jets = [record for result in results for record in result.jet_beats()]
            files[f"{name}.{label}.jets.hex"] = hex_lines(f"{name}, {label}", 17,
                                                          [int(last) << 64 | data for data, last in jets])
            files[f"{name}.{label}.clipped.hex"] = hex_lines(f"{name}, {label}", 17, clipped_records(results))
    return files


def main():
    parser = argparse.ArgumentParser(description="write the testbench's vectors")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--lanes", type=int, default=DEFAULT_LANES)
    parser.add_argument("--check", action="store_true", help="compare with the files in --out, write nothing")
    arguments = parser.parse_args()

    files = generate(arguments.lanes)
    stale = []
    for name, text in files.items():
        path = os.path.join(arguments.out, name)
        if arguments.check:
            try:
                with open(path) as handle:
                    current = handle.read()
            except FileNotFoundError:
                current = None
            if current != text:
                stale.append(name)
        else:
            with open(path, "w") as handle:
                handle.write(text)
    if stale:
        print("out of date in " + arguments.out + ": " + " ".join(stale), file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
