import argparse
import math
from dataclasses import dataclass, field

SLOTS = 32
NO_DISTANCE = 0xFFFF
BEAM_LIMIT = 0xFFFE
JET_PT_LIMIT = 0xFFFF
PT_BITS = 21
DEFAULT_LANES = 4

# response factors, ten fraction bits
FACTOR_BINS = 16
FACTOR_BITS = 12
FACTOR_UNITY = 0x400
FACTOR_SHIFT = 10

# SATURATED wraps like the other counters
COUNTER_MODULUS = 1 << 32

# cycle budget terms
FILL_LATENCY = 2
LOAD_LATENCY = 4
MERGE_FIXED = 3 + 1 + 1 + 3 + 4 + 2
JET_CYCLES = 6
REPAIR_OVERHEAD = 8
OUTPUT_CYCLES = 12


def signed_field(word, low, width):
    raw = (word >> low) & ((1 << width) - 1)
    if raw >> (width - 1):
        return raw - (1 << width)
    return raw


def msb(value):
    return value.bit_length() - 1


# number formats

def table_index(pt):
    if pt < 16:
        return pt
    m = msb(pt)
    return 8 * (m - 2) + ((pt >> (m - 3)) & 7)


def scale_value(code):
    return (1024 + (code & 0x3FF)) << (code >> 10)


def distance_code(value):
    if value < 2048:
        return value
    p = msb(value)
    if p > 72:
        return NO_DISTANCE
    return ((p - 9) << 10) | ((value >> (p - 10)) & 0x3FF)


def code_value(code):
    if code < 2048:
        return code
    return (1024 + (code & 0x3FF)) << ((code >> 10) - 1)


def beam_code(entry):
    return min(entry & 0xFFFF, BEAM_LIMIT)


def pair_scale(entry):
    return entry >> 16


def patch_of(eta, phi):
    etabin = ((eta >> 8) & 3) ^ 2
    phibin = ((phi >> 7) & 7) ^ 4
    return 8 * etabin + phibin


@dataclass(frozen=True)
class Candidate:
    pt: int
    eta: int
    phi: int
    kind: int = 0

    @classmethod
    def from_beat(cls, data):
        return cls(data & 0xFFFF, signed_field(data, 16, 10), signed_field(data, 26, 10), (data >> 36) & 7)

    def beat(self, ignored=0):
        return (self.pt
                | (self.eta & 0x3FF) << 16
                | (self.phi & 0x3FF) << 26
                | (self.kind & 7) << 36
                | ignored << 39)


def pair_distance(eta_a, phi_a, scale_a, eta_b, phi_b, scale_b):
    deta = eta_a - eta_b
    dphi = phi_a - phi_b
    dr2 = deta * deta + dphi * dphi
    scale = min(scale_a, scale_b)
    return distance_code(dr2 * scale_value(scale))


def eta_bin(eta):
    return ((eta & 0x3FF) >> 6) ^ 0x8


def rounded_product(subtracted, factor):
    return (subtracted * factor + (1 << (FACTOR_SHIFT - 1))) >> FACTOR_SHIFT


def calibrate(subtracted, factor):
    return min(rounded_product(subtracted, factor), JET_PT_LIMIT)


# a rounded product of exactly 0xFFFF leaves unchanged and is not counted
def clipped(subtracted, factor):
    return rounded_product(subtracted, factor) > JET_PT_LIMIT


@dataclass
class Jet:
    pt: int
    eta: int
    phi: int
    area: int
    count: int
    leading: int
    subtracted: int = 0
    calibrated: int = 0
    clipped: bool = False

    def beat(self):
        return (self.calibrated
                | (self.eta & 0x3FF) << 16
                | (self.phi & 0x3FF) << 26
                | self.area << 36
                | self.count << 42
                | self.leading << 48)


@dataclass
class Step:
    kind: str
    selected: int
    winner: int
    loser: int
    repairs: int
    cycles: int


@dataclass
class Entry:
    active: bool = False
    pt: int = 0
    eta: int = 0
    phi: int = 0
    scale: int = 0
    beam: int = 0
    mask: int = 0
    nn_idx: int = 0
    nn_dist: int = NO_DISTANCE
    count: int = 0
    leading: int = 0


@dataclass
class EventResult:
    candidates: list
    dropped: int
    patch_sums: list
    density: int
    jets: list = field(default_factory=list)
    steps: list = field(default_factory=list)
    cycles: int = 0

    @property
    def repairs(self):
        return sum(step.repairs for step in self.steps)

    @property
    def saturated(self):
        return sum(jet.clipped for jet in self.jets)

    def jet_beats(self):
        beats = []
        for number, jet in enumerate(self.jets):
            beats.append((jet.beat(), number == len(self.jets) - 1))
        return beats


# cycle budget

def fill_cycles(count, lanes):
    groups = math.ceil(count / 4)
    diagonal = groups
    off_diagonal = groups * (groups - 1) // 2
    return off_diagonal * math.ceil(16 / lanes) + diagonal * math.ceil(6 / lanes) + FILL_LATENCY


def load_cycles(count):
    return count + LOAD_LATENCY


# a step without repairs keeps its base cost, since r + 8 would make a plain jet step 8 cycles
def step_cycles(base, repairs):
    if repairs == 0:
        return base
    return max(base, repairs + REPAIR_OVERHEAD)


def merge_cycles(repairs, lanes):
    return step_cycles(MERGE_FIXED + math.ceil(SLOTS / lanes), repairs)


def jet_cycles(repairs):
    return step_cycles(JET_CYCLES, repairs)


def saturated_count(results, start=0):
    return (start + sum(result.saturated for result in results)) % COUNTER_MODULUS


# event flow

def split_events(beats):
    events = []
    current = []
    for data, last in beats:
        current.append(data)
        if last:
            events.append(current)
            current = []
    if current:
        raise ValueError("candidate stream ends inside an event")
    return events


class Engine:
    def __init__(self, table, lanes=DEFAULT_LANES, factors=None):
        if len(table) != 256:
            raise ValueError("table must have 256 entries")
        self.table = list(table)
        self.lanes = lanes
        self.factors = [FACTOR_UNITY] * FACTOR_BINS if factors is None else list(factors)
        if len(self.factors) != FACTOR_BINS or any(not 0 <= f < 1 << FACTOR_BITS for f in self.factors):
            raise ValueError("need sixteen 12-bit factors")

    def run(self, beats):
        return [self.event(words) for words in split_events(beats)]

    def event(self, words):
        candidates = [Candidate.from_beat(word) for word in words[:SLOTS]]
        dropped = len(words) - len(candidates)

        patch_sums = [0] * 32
        for candidate in candidates:
            patch_sums[patch_of(candidate.eta, candidate.phi)] += candidate.pt
        density = sorted(patch_sums)[15]

        result = EventResult(candidates, dropped, patch_sums, density)
        self.cluster(result)

        for jet in result.jets:
            footprint = density * jet.area
            assert footprint < 1 << 27
            jet.subtracted = max(jet.pt - footprint, 0)
            factor = self.factors[eta_bin(jet.eta)]
            jet.calibrated = calibrate(jet.subtracted, factor)
            jet.clipped = clipped(jet.subtracted, factor)

        count = len(candidates)
        loop = sum(step.cycles for step in result.steps)
        result.cycles = fill_cycles(count, self.lanes) + load_cycles(count) + loop + OUTPUT_CYCLES
        return result

    def cluster(self, result):
        candidates = result.candidates
        count = len(candidates)

        # ingress lookup of the pair scale
        scales = [pair_scale(self.table[table_index(c.pt)]) for c in candidates]

        # fill, with entries past the event left at 0xFFFF, which the row minimum masks anyway
        matrix = [[NO_DISTANCE] * SLOTS for _ in range(SLOTS)]
        for r in range(count):
            for c in range(count):
                if r != c:
                    a = candidates[r]
                    b = candidates[c]
                    matrix[r][c] = pair_distance(a.eta, a.phi, scales[r], b.eta, b.phi, scales[c])

        # working-set load
        entries = [Entry() for _ in range(SLOTS)]
        for slot, candidate in enumerate(candidates):
            entry = entries[slot]
            entry.active = True
            entry.pt = candidate.pt
            entry.eta = candidate.eta
            entry.phi = candidate.phi
            entry.scale = scales[slot]
            entry.beam = beam_code(self.table[table_index(candidate.pt)])
            entry.mask = 1 << patch_of(candidate.eta, candidate.phi)
            entry.count = 1
            entry.leading = candidate.pt
        for slot in range(count):
            entries[slot].nn_dist, entries[slot].nn_idx = self.row_minimum(matrix, entries, slot)

        # merge loop
        while any(entry.active for entry in entries):
            i = self.select(entries)
            chosen = entries[i]
            if chosen.nn_dist <= chosen.beam and chosen.nn_dist != NO_DISTANCE:
                result.steps.append(self.merge(matrix, entries, i, chosen.nn_idx))
            else:
                result.jets.append(Jet(chosen.pt, chosen.eta, chosen.phi, bin(chosen.mask).count("1"),
                                       chosen.count, chosen.leading))
                result.steps.append(self.jet(matrix, entries, i))

    @staticmethod
    def row_minimum(matrix, entries, x):
        keys = []
        for c in range(SLOTS):
            if entries[c].active and c != x:
                keys.append((matrix[x][c], c))
            else:
                keys.append((NO_DISTANCE, c))
        return min(keys)

    @staticmethod
    def select(entries):
        keys = []
        for x, entry in enumerate(entries):
            if entry.active:
                keys.append((min(entry.nn_dist, entry.beam), x))
        return min(keys)[1]

    def merge(self, matrix, entries, i, j):
        if entries[i].pt > entries[j].pt or (entries[i].pt == entries[j].pt and i < j):
            w, l = i, j
        else:
            w, l = j, i
        winner = entries[w]
        loser = entries[l]

        # recombination
        loser.active = False
        winner.pt += loser.pt
        assert winner.pt < 1 << PT_BITS
        winner.mask |= loser.mask
        winner.count += loser.count
        winner.leading = max(winner.leading, loser.leading)
        entry = self.table[table_index(winner.pt)]
        winner.scale = pair_scale(entry)
        winner.beam = beam_code(entry)

        # refresh of row and column w
        others = [x for x in range(SLOTS) if entries[x].active and x != w]
        for x in others:
            other = entries[x]
            distance = pair_distance(other.eta, other.phi, other.scale, winner.eta, winner.phi, winner.scale)
            matrix[w][x] = distance
            matrix[x][w] = distance
        winner.nn_dist, winner.nn_idx = self.row_minimum(matrix, entries, w)

        # neighbour update
        repairs = 0
        for x in others:
            other = entries[x]
            if other.nn_idx == l:
                other.nn_dist, other.nn_idx = self.row_minimum(matrix, entries, x)
                repairs += 1
            elif other.nn_idx == w:
                other.nn_dist = matrix[x][w]
            elif (matrix[x][w], w) < (other.nn_dist, other.nn_idx):
                other.nn_dist, other.nn_idx = matrix[x][w], w

        return Step("merge", i, w, l, repairs, merge_cycles(repairs, self.lanes))

    def jet(self, matrix, entries, i):
        entries[i].active = False
        repairs = 0
        for x in range(SLOTS):
            other = entries[x]
            if other.active and other.nn_idx == i:
                other.nn_dist, other.nn_idx = self.row_minimum(matrix, entries, x)
                repairs += 1
        return Step("jet", i, i, i, repairs, jet_cycles(repairs))


# hex files

def read_hex(path):
    records = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                records.append(int(text, 16))
    count = records[0]
    if count != len(records) - 1:
        raise ValueError(f"{path}: count {count} but {len(records) - 1} records")
    return records[1:]


def read_beats(path):
    return [(record & ((1 << 64) - 1), bool(record >> 64)) for record in read_hex(path)]


def main():
    parser = argparse.ArgumentParser(description="run the reference model on a candidate file")
    parser.add_argument("candidates", help="candidate beats, as in tests/cases/NAME.cand.hex")
    parser.add_argument("--table", default="tests/cases/table.hex")
    parser.add_argument("--lanes", type=int, default=DEFAULT_LANES)
    parser.add_argument("--factors", help="sixteen response factors, as in tests/cases/NAME.factors.hex")
    arguments = parser.parse_args()

    factors = read_hex(arguments.factors) if arguments.factors else None
    engine = Engine(read_hex(arguments.table), arguments.lanes, factors)
    results = engine.run(read_beats(arguments.candidates))
    for number, result in enumerate(results):
        print(f"event {number}: candidates {len(result.candidates)}, dropped {result.dropped}, "
              f"density {result.density}, jets {len(result.jets)}, repairs {result.repairs}, "
              f"cycles {result.cycles}, saturated {result.saturated}")
        for jet in result.jets:
            print(f"  jet pt {jet.pt} eta {jet.eta} phi {jet.phi} area {jet.area} count {jet.count} "
                  f"leading {jet.leading} subtracted {jet.subtracted} out {jet.calibrated}"
                  + (" clipped" if jet.clipped else ""))
    print(f"saturated {saturated_count(results)}")


if __name__ == "__main__":
    main()
