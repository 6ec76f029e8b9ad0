#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py : stimulus and expected words of the bench runs
# ---------------------------------------------------------------------------

import itertools
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(HERE)), "model"))

import btag_model as bm  # noqa: E402

MAX_RUN_CYCLES   = 4000
MAX_TOTAL_CYCLES = 25000
RESET_CYCLES     = 10
LATENCY          = bm.RECORD_HEADER_DELAY + bm.RECORD_WORDS - 1


# ---------------------------------------------------------------------------
# Port timeline
# ---------------------------------------------------------------------------

class Bench:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.junk_seed = seed ^ 0x5A5A
        self.slots = {}
        self.resets = set(range(RESET_CYCLES))
        self.end = RESET_CYCLES
        self.marks = {}

    def put(self, cycle, port, word):
        if (cycle, port) in self.slots:
            raise ValueError(f"{self.name}: {port} is already driven at cycle {cycle}")
        self.slots[(cycle, port)] = word
        self.end = max(self.end, cycle + 1)

    def busy(self, cycle, port):
        return (cycle, port) in self.slots

    def reset(self, start, length):
        self.resets.update(range(start, start + length))
        self.end = max(self.end, start + length)

    def extend(self, cycles):
        self.end = max(self.end, cycles)

    def stimulus(self):
        junk_source = random.Random(self.junk_seed)
        for cycle in range(self.end):
            row = [0 if cycle in self.resets else 1]
            for port, bits in (("trk0", 64), ("trk1", 64), ("jet", 32)):
                word = self.slots.get((cycle, port))
                junk = junk_source.getrandbits(bits)
                row += [0, junk] if word is None else [1, word]
            yield tuple(row)

    # -----------------------------------------------------------------------
    # Configuration packets
    # -----------------------------------------------------------------------

    def write(self, cycle, stream, space, address, data):
        self.put(cycle, f"trk{stream}", bm.config_word(1, space, address, data))

    def read(self, cycle, stream, space, address):
        self.put(cycle, f"trk{stream}", bm.config_word(0, space, address))

    def tree_write(self, cycle, stream, row_index, row, payload=10, skip=()):
        words = row_packet(row_index, row, payload)
        for number, word in enumerate(words):
            if number not in skip:
                self.put(cycle + number, f"trk{stream}", word)
        return cycle + payload

    # -----------------------------------------------------------------------
    # Track lists and seeds
    # -----------------------------------------------------------------------

    def layout(self, count, cycles=None, last_stream=None):
        """Slots (cycle offset, stream) of a list, the last at offset 0."""
        if count == 0:
            return [(0, self.rng.randrange(2) if last_stream is None else last_stream)]
        low = (count + 1) // 2
        if cycles is None:
            cycles = self.rng.randint(low, min(count, low + 6))
        length = clamp(cycles, low, count)
        while True:
            per_cycle = [1] * length
            for cycle in self.rng.sample(range(length), count - length):
                per_cycle[cycle] = 2
            slots = []
            for offset, words in enumerate(per_cycle):
                streams = [0, 1] if words == 2 else [self.rng.randrange(2)]
                slots += [(offset - length + 1, stream) for stream in streams]
            if last_stream is None or (per_cycle[-1] == 1 and slots[-1][1] == last_stream):
                return slots

    def send_list(self, end, tag, tracks, slots=None, blanks=0):
        words = [bm.track_word(tag, **track) for track in tracks]
        for _ in range(blanks):
            words.insert(self.rng.randint(1, max(1, len(words) - 1)),
                         bm.track_word(tag, present=0))
        if not words:
            words = [bm.track_word(tag, present=0)]
        words[0] |= 1 << 62
        words[-1] |= 1 << 61
        slots = slots or self.layout(len(words))
        assert len(slots) == len(words)
        for word, (offset, stream) in zip(words, slots):
            self.put(end + offset, f"trk{stream}", word)
        return end + slots[0][0]

    def seed(self, cycle, tag, seed):
        self.put(cycle, "jet", bm.seed_word(tag, seed["pt"], seed["eta"], seed["phi"], seed["z0"]))


class Chain:
    """Runs played one after another, each from its own reset."""

    def __init__(self, name, parts):
        self.name = name
        self.parts = parts
        self.starts = []
        self.marks = {"expect": {}, "rejected": {}}
        keys = parts[0].marks["expect"].keys()
        start = 0
        for part in parts:
            if part.marks["expect"].keys() != keys:
                raise SystemExit(f"{name}: part {part.name} counts {sorted(part.marks['expect'])}, "
                                 f"part {parts[0].name} {sorted(keys)}")
            self.starts.append(start)
            for key, count in part.marks["expect"].items():
                self.marks["expect"][key] = self.marks["expect"].get(key, 0) + count
            for end, count in part.marks.get("rejected", {}).items():
                self.marks["rejected"][start + end] = count
            start += part.end
        self.end = start

    def stimulus(self):
        for part in self.parts:
            yield from part.stimulus()


def row_packet(row_index, row, payload=10):
    words = [bm.config_word(1, bm.SPACE_TREE, row_index, last=0)]
    words += bm.payload_words(row, 10)[:payload]
    words[-1] |= 1 << 61
    if payload > 10:
        words[10] &= ~(1 << 61)
        words += [1 << 63 | (1 << 61 if p == payload - 1 else 0) for p in range(10, payload)]
    return words


# ---------------------------------------------------------------------------
# Physics events
# ---------------------------------------------------------------------------

def clamp(value, low, high):
    return max(low, min(high, value))


def helix(vx, vy, vz, psi, curv, tanl):
    """Reference-point parameters of a helix leaving (vx, vy, vz) in direction psi."""
    k = curv * 2.0 ** -25

    def point(s):
        if k == 0:
            return vx + s * math.cos(psi), vy + s * math.sin(psi)
        return (vx + (math.sin(psi + k * s) - math.sin(psi)) / k,
                vy + (math.cos(psi) - math.cos(psi + k * s)) / k)

    s = -(vx * math.cos(psi) + vy * math.sin(psi))
    for _ in range(30):
        px, py = point(s)
        angle = psi + k * s
        slope = 1 + k * (-px * math.sin(angle) + py * math.cos(angle))
        s -= (px * math.cos(angle) + py * math.sin(angle)) / slope
    px, py = point(s)
    phi = psi + k * s
    d0 = -px * math.sin(phi) + py * math.cos(phi)
    return d0, phi, vz + s * tanl / 512


def physics_jet(rng, count, vertices=None):
    """Tracks of 1 to 3 secondary vertices at 0.2 to 5 mm and prompt tracks."""
    jet_phi = rng.uniform(-0.55, 0.55)
    jet_eta = rng.uniform(-1.3, 1.3)
    jet_tanl = math.sinh(jet_eta)
    pv_z = clamp(rng.gauss(0, 1100), -3500, 3500)

    origins = []
    for _ in range(vertices or rng.choice((1, 2, 3))):
        if count - len(origins) < 2:
            break
        size = rng.randint(2, min(4, count - len(origins)))
        flight = rng.uniform(50, 1250)
        heading = jet_phi + rng.gauss(0, 0.05)
        origins += [(flight * math.cos(heading), flight * math.sin(heading),
                     pv_z + flight * jet_tanl / 8)] * size
    while len(origins) < count:
        origins.append((rng.gauss(0, 2), rng.gauss(0, 2), pv_z))

    tracks = []
    pt_sum = 0
    for vx, vy, vz in origins:
        psi = clamp(jet_phi + rng.gauss(0, 0.1), -0.97, 0.97)
        tanl = clamp(round(math.sinh(jet_eta + rng.gauss(0, 0.08)) * 64), -256, 255)
        pt = 1 + rng.expovariate(1 / 5)
        pt_sum += pt
        curv = clamp(round(rng.choice((-1, 1)) * 153 / pt), -512, 511)
        d0, phi, z0 = helix(vx, vy, vz, psi, curv, tanl)
        tracks.append({"d0":   clamp(round(d0 + rng.gauss(0, 4)), -2048, 2047),
                       "z0":   clamp(round(z0 + rng.gauss(0, 14)), -4096, 4095),
                       "phi":  clamp(round(phi * 2048 + rng.gauss(0, 1)), -2048, 2047),
                       "curv": curv, "tanl": tanl})
    rng.shuffle(tracks)
    seed = {"pt":  clamp(round(pt_sum), 0, 255),
            "eta": clamp(round(jet_eta * 10), -32, 31),
            "phi": clamp(round(jet_phi * 128), -128, 127),
            "z0":  clamp(round(pv_z * 0.032 / 5), -32, 31)}
    return tracks, seed


def random_track(rng):
    return {"d0": rng.randint(-2048, 2047), "z0": rng.randint(-4096, 4095),
            "phi": rng.randint(-2048, 2047), "curv": rng.randint(-512, 511),
            "tanl": rng.randint(-256, 255)}


# ---------------------------------------------------------------------------
# Tables and trees
# ---------------------------------------------------------------------------

def track_tables(rng):
    invsig = []
    zcode = []
    for index in range(16):
        curv_bin, tanl_bin = index >> 2, index & 3
        base = 60 / (1 + 0.6 * curv_bin) / (1 + 0.15 * tanl_bin)
        invsig.append(clamp(round(base) + rng.randint(-3, 3), 1, 255))
        zcode.append(clamp(curv_bin // 2 + tanl_bin // 2 + rng.randint(0, 2), 0, 15))
    return invsig, zcode


INPUT_RANGE = [32767] * 8 + [255, 63, 63, 16]


def make_trees(rng, inputs, leaf_range=(-2048, 2047)):
    """Thresholds drawn from the jets' own inputs, so that walks vary."""
    rows = []
    for _ in range(bm.TREES):
        nodes = []
        for _ in range(15):
            roll = rng.random()
            if roll < 0.06:
                nodes.append((rng.randint(12, 15), rng.choice((0, rng.getrandbits(16)))))
                continue
            select = rng.randrange(12)
            values = sorted({x[select] for x in inputs})
            if roll < 0.10 or not values:
                threshold = rng.choice((0, 0xFFFF, rng.randint(0, INPUT_RANGE[select])))
            elif roll < 0.70:
                threshold = rng.choice(values)
            else:
                low = rng.choice(values)
                threshold = clamp(low + rng.randint(-3, 40), 0, 0xFFFF)
            nodes.append((select, threshold))
        leaves = [rng.randint(*leaf_range) for _ in range(16)]
        leaves[rng.randrange(16)] = rng.choice(leaf_range)
        rows.append(bm.tree_row(nodes, leaves, rng.getrandbits(20)))
    return rows


def correction_edges():
    """Angles whose direction correction product sits less than f above a floor step."""
    edges = []
    for angle in range(-2048, 2048):
        k, f = angle >> 6, angle & 63
        products = (bm.SIN_TABLE[k] * f, bm.COS_TABLE[k] * f)
        if any(product % 2048 < f for product in products):
            edges.append(angle)
    return edges


def provisional_trees():
    return [bm.tree_row([(0, 0)] * 15, [0] * 16) for _ in range(bm.TREES)]


DEFAULT_CUTS = {bm.CUT_CHI2: 300, bm.CUT_DMIN: 12, bm.CUT_RMIN: 30,
                bm.CUT_DISP: 150, bm.SIGMA_L: 24}

# The workload opens the vertex cuts, so that feature 6 of each record counts
# every pair that entered the fit. With CUT_DMIN at 1 only a pair with dd = 0
# has no vertex, and a jet that holds one is drawn again.
WORKLOAD_CUTS = dict(DEFAULT_CUTS)
WORKLOAD_CUTS.update({bm.CUT_CHI2: 0x7FFF, bm.CUT_DMIN: 1, bm.CUT_RMIN: 0})


def setup(bench, trees, cuts=None, run=1, tables=None):
    """Tables, tree rows 0 to 23, cuts and run bit from cycle 10."""
    cycle = RESET_CYCLES
    invsig, zcode = tables or track_tables(bench.rng)
    bench.marks["invsig"], bench.marks["zcode"] = invsig, zcode
    for index in range(16):
        bench.write(cycle, 0, bm.SPACE_TRACK, index, invsig[index])
        bench.write(cycle, 1, bm.SPACE_TRACK, 16 + index, zcode[index])
        cycle += 1

    # Rows alternate between the streams; a trk1 header can share the cycle of
    # a trk0 last payload word, never the other way round.
    for row_index, row in enumerate(trees):
        stream = row_index & 1
        last = bench.tree_write(cycle, stream, row_index, row)
        cycle = last if stream == 0 else last + 1

    settings = list((cuts or DEFAULT_CUTS).items()) + [(bm.CONTROL, run)]
    for number, (address, value) in enumerate(settings):
        bench.write(cycle + number // 2, number & 1, bm.SPACE_CONTROL, address, value)
    return cycle + (len(settings) + 1) // 2 + 1


def free_seed_cycle(bench, end, offsets):
    for offset in offsets:
        if not bench.busy(end + offset, "jet"):
            return end + offset
    raise ValueError(f"{bench.name}: no free seed cycle near {end}")


def jet(bench, end, tag, tracks, seed, offset=None, **options):
    bench.send_list(end, tag, tracks, **options)
    if offset is not None:
        bench.seed(end + offset, tag, seed)
    return end


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

def every_pair_counts(bench, tracks):
    loaded = [bm.load_track(track, bench.marks["invsig"], bench.marks["zcode"]) for track in tracks]
    _, ranked = bm.jet_fits(loaded, WORKLOAD_CUTS)
    return len(ranked) == bm.MAX_PAIRS


def run_workload(trees):
    bench = Bench("workload", 101)
    start = setup(bench, trees, cuts=WORKLOAD_CUTS)
    first_end = start + 40
    ends = []
    for n in range(60):
        end = first_end + 24 * n
        tracks, seed = physics_jet(bench.rng, 16)
        while not every_pair_counts(bench, tracks):
            tracks, seed = physics_jet(bench.rng, 16)
        bench.send_list(end, n & 0xF, tracks, slots=bench.layout(16))
        offsets = list(range(-24, 25))
        bench.rng.shuffle(offsets)
        bench.seed(free_seed_cycle(bench, end, offsets), n & 0xF, seed)
        ends.append(end)
    cycle = ends[-1] + LATENCY + 2
    for number, address in enumerate(list(range(bm.FRAME_DROPS, bm.SEEDS_MISSING + 1))
                                      + [bm.STATUS]):
        bench.read(cycle + 2 * number, number & 1, bm.SPACE_CONTROL, address)
    bench.extend(cycle + 30)
    bench.marks["expect"] = {"records": 60, "status": 0, "broken": 0}
    return bench


def run_reset_mid(trees):
    bench = Bench("reset_mid", 202)
    rng = bench.rng
    control = bm.SPACE_CONTROL
    for cycle in range(RESET_CYCLES):
        bench.put(cycle, "trk0", bm.track_word(1, first=1, last=1, **random_track(rng)))
        bench.put(cycle, "trk1", bm.config_word(1, control, bm.CONTROL, 1))
        bench.put(cycle, "jet", bm.seed_word(1, 9, 1, 1, 1))
    start = setup(bench, trees)

    # Jets whose records leave, then a reset in mid-list that loses the rest
    end = start + 30
    for n in range(6):
        tracks, seed = physics_jet(rng, rng.randint(6, 16))
        jet(bench, end, n, tracks, seed, offset=rng.randint(-10, 10),
            slots=bench.layout(len(tracks), 8))
        end += 24
    end += LATENCY - 24 * 4
    for n in range(2):
        tracks, seed = physics_jet(rng, 16)
        jet(bench, end, 6 + n, tracks, seed, offset=-20)
        end += 24
    tracks, seed = physics_jet(rng, 16)
    list_start = bench.send_list(end, 8, tracks, slots=bench.layout(16, 10))
    reset_at = list_start + 4
    bench.reset(reset_at, 8)

    # First cycle after it: run set on trk0 and a list opened on trk1
    after = reset_at + 8
    bench.write(after, 0, control, bm.CONTROL, 1)
    tracks, seed = physics_jet(rng, 9)
    end = jet(bench, after + 6, 9, tracks, seed, offset=-3,
              slots=[(-6, 1)] + bench.layout(8, 6))

    # Seeds queued before a reset match nothing after it
    bench.seed(end + 10, 10, seed)
    bench.seed(end + 11, 11, seed)
    reset_at = end + 14
    bench.reset(reset_at, 8)
    after = reset_at + 8
    bench.write(after, 0, control, bm.CONTROL, 1)
    bench.read(after, 1, control, bm.STATUS)
    for n, tag in enumerate((10, 11)):
        tracks, seed = physics_jet(rng, 5)
        jet(bench, after + 8 + 24 * n, tag, tracks, seed, slots=bench.layout(5, 3))
    end = after + 8 + 24 * 2
    tracks, seed = physics_jet(rng, 12)
    jet(bench, end, 12, tracks, seed, offset=5)

    # Reset from the second body word of a record
    header = end + bm.RECORD_HEADER_DELAY
    for cycle in range(end + 4, header - 8, 6):
        bench.read(cycle, cycle & 1, control, bm.CONTROL)
    reset_at = header + 2
    bench.reset(reset_at, 8)
    after = reset_at + 8
    bench.read(after, 0, control, bm.STATUS)
    bench.read(after, 1, bm.SPACE_TREE, 5 << 5)

    # Reset in a tree-row packet: row 5 keeps its old contents
    cycle = after + 12
    bench.tree_write(cycle, 1, 5, make_trees(rng, [])[0])
    reset_at = cycle + 5
    bench.reset(reset_at, 8)
    after = reset_at + 8
    for chunk in range(4):
        bench.read(after + chunk, chunk & 1, bm.SPACE_TREE, 5 << 5 | chunk)

    # Reset in the cycle before a header; the cut written before it returns to its default
    cycle = after + 8
    bench.write(cycle, 0, control, bm.CUT_CHI2, 2000)
    bench.write(cycle, 1, control, bm.CONTROL, 1)
    end = cycle + 20
    for n in range(3):
        tracks, seed = physics_jet(rng, 16)
        jet(bench, end + 24 * n, 13 + n, tracks, seed, offset=rng.randint(-20, 20))
    reset_at = end + bm.RECORD_HEADER_DELAY - 1
    bench.reset(reset_at, 8)
    after = reset_at + 8
    bench.write(after, 0, control, bm.CONTROL, 1)
    tracks, seed = physics_jet(rng, 16)
    bench.send_list(after + 8, 0, tracks, slots=[(-8, 1)] + bench.layout(15, 8))
    bench.seed(after, 0, seed)
    end = after + 8
    for n in range(1, 3):
        tracks, seed = physics_jet(rng, 14)
        jet(bench, end + 24 * n, n, tracks, seed, offset=rng.randint(-5, 5))

    # A longer reset with traffic on every port while it lasts
    reset_at = end + 24 * 2 + LATENCY + 10
    for cycle in range(reset_at, reset_at + 37):
        bench.put(cycle, "trk0", bm.track_word(3, first=cycle & 1, last=1, **random_track(rng)))
        bench.put(cycle, "trk1", bm.config_word(1, control, bm.CONTROL, 1))
        bench.put(cycle, "jet", bm.seed_word(3))
    bench.reset(reset_at, 37)
    after = reset_at + 37
    bench.put(after, "trk0", bm.track_word(3, d0=5))
    bench.read(after, 1, control, bm.FRAME_DROPS)
    bench.write(after + 1, 0, control, bm.CONTROL, 1)
    for n in range(2):
        tracks, seed = physics_jet(rng, 10)
        jet(bench, after + 12 + 24 * n, 3 + n, tracks, seed, offset=0)

    # Resets that land in each stage of a jet, from pair issue to the rise of
    # idle. The first list after a reset always goes to lane 0.
    cycle = after + 12 + 24 + LATENCY + 12
    for delay in RESET_DELAYS + [None]:
        bench.reset(cycle, 8)
        after = cycle + 8
        bench.write(after, 0, control, bm.CONTROL, 1)
        bench.read(after, 1, control, bm.STATUS)
        tracks, seed = physics_jet(rng, rng.randint(7, 16))
        end = jet(bench, after + 9, 13 + (delay is None), tracks, seed,
                  offset=rng.randint(-5, 5), slots=[(-8, 1)] + bench.layout(len(tracks) - 1, 8))
        cycle = end + (delay if delay is not None else LATENCY + 12)

    # A reset while the significance sort holds most of a list, which the
    # reset loses, then a two-track jet whose record leaves: its single pair
    # must come from its own two tracks. The list's 16 words take 10 cycles
    # and the reset starts with its ninth cycle; the reset reaches the units
    # two cycles later, after the words of the list's first cycles have
    # reached the sort and before the list's end has.
    tracks, _ = physics_jet(rng, 16)
    list_start = bench.send_list(cycle + 10, 6, tracks, slots=bench.layout(16, 10))
    reset_at = list_start + 8
    bench.reset(reset_at, 8)
    after = reset_at + 8
    bench.write(after, 0, control, bm.CONTROL, 1)
    tracks, seed = physics_jet(rng, 2)
    end = jet(bench, after + 4, 7, tracks, seed, offset=2, slots=bench.layout(2, 2))
    bench.extend(end + LATENCY + 12)
    bench.marks["expect"] = {"records": 23, "status": 0, "broken": 0}
    return bench


# Cycles from a list's last word to the first reset cycle. The reset reaches
# the units two cycles later, so these meet lane 0 issuing pairs (14, 40,
# 59), the feature unit (88), the tree walk (103, 123) and the header
# pipeline (128). From 130 to 133 the port keeps two to five words of the
# record, and 134 to 136 meet the cycles that carry its end to idle.
RESET_DELAYS = [14, 40, 59, 88, 103, 123, 128, 130, 131, 132, 133, 134, 135, 136]


def run_reset_release(trees):
    bench = Bench("reset_release", 303)
    rng = bench.rng
    control = bm.SPACE_CONTROL
    cycle = setup(bench, trees, run=0)
    bench.tree_write(cycle, 0, 40, make_trees(rng, [])[0])
    cycle += 12

    # Release in every cycle of a 14-word list over 10 cycles
    tracks, _ = physics_jet(rng, 14)
    slots = bench.layout(14, 10)
    for release in range(10):
        start = cycle + 10
        bench.reset(start + release - 8, 8)
        bench.send_list(start + 9, release, tracks, slots=slots)
        bench.read(start + 11, 0, control, bm.FRAME_DROPS)
        bench.write(start + 12, 1, control, bm.FRAME_DROPS, 0)
        cycle = start + 20
        if release in (3, 9):
            bench.write(cycle, 0, control, bm.CONTROL, 1)
            more, seed = physics_jet(rng, 8)
            jet(bench, cycle + 5, release, more, seed, offset=2,
                slots=[(-5, 1)] + bench.layout(7, 5))
            cycle += 5 + LATENCY + 2

    # Release in every cycle of a tree-row packet
    for release in range(11):
        start = cycle + 10
        bench.reset(start + release - 8, 8)
        bench.tree_write(start, release & 1, 40, make_trees(rng, [])[0])
        bench.read(start + 11, 0, bm.SPACE_TREE, 40 << 5 | release)
        bench.read(start + 12, 1, control, bm.FRAME_DROPS)
        bench.write(start + 13, 0, control, bm.FRAME_DROPS, 0)
        bench.read(start + 13, 1, bm.SPACE_TREE, 40 << 5 | 31)
        cycle = start + 24

    # Recovery after the last release: a jet and its record
    bench.write(cycle, 0, control, bm.CONTROL, 1)
    tracks, seed = physics_jet(rng, 16)
    jet(bench, cycle + 10, 5, tracks, seed, offset=-4, slots=bench.layout(16, 8))
    bench.extend(cycle + 10 + LATENCY + 12)
    bench.marks["expect"] = {"records": 3, "status": 0, "broken": 0}
    return bench


def run_reset_write(trees):
    bench = Bench("reset_write", 1010)
    rng = bench.rng
    row_index = 40
    contents = []
    cycle = setup(bench, trees, run=0)

    def fresh_row(old):
        while True:
            row = rng.getrandbits(512)
            if all((row ^ old) >> (16 * chunk) & 0xFFFF for chunk in range(32)):
                return row

    def fresh_entry(old, mask):
        while True:
            value = rng.getrandbits(16) & mask
            if value != old:
                return value

    def read_back(cycle, space, entries):
        for number, (address, value) in enumerate(entries):
            bench.read(cycle + 2 * number, number & 1, space, address)
            contents.append((space << 12 | address, value))
        return cycle + 2 * len(entries)

    def row_chunks(row):
        return [(row_index << 5 | chunk, row >> (16 * chunk) & 0xFFFF) for chunk in range(32)]

    # Old contents of the row
    row = fresh_row(0)
    cycle = bench.tree_write(cycle, 0, row_index, row) + 1
    cycle = read_back(cycle, bm.SPACE_TREE, row_chunks(row)) + 16

    # Reset from each of the 8 cycles after a tree-row packet's last word
    for stream in range(2):
        for delay in range(1, 9):
            row = fresh_row(row)
            last = bench.tree_write(cycle, stream, row_index, row)
            bench.reset(last + delay, 8)
            cycle = read_back(last + delay + 8, bm.SPACE_TREE, row_chunks(row)) + 16

    # The same after 16 cycles of track-table writes on both streams. The
    # order of the entries is drawn again each time, so the pair written in
    # the last cycle moves.
    invsig = list(bench.marks["invsig"])
    zcode = list(bench.marks["zcode"])
    for delay in range(1, 9):
        invsig = [fresh_entry(old, 0xFF) for old in invsig]
        zcode = [fresh_entry(old, 0xF) for old in zcode]
        order = rng.sample(range(16), 16)
        for number, index in enumerate(order):
            bench.write(cycle + number, 0, bm.SPACE_TRACK, index, invsig[index])
            bench.write(cycle + number, 1, bm.SPACE_TRACK, 16 + index, zcode[index])
        last = cycle + 15
        bench.reset(last + delay, 8)
        entries = []
        for index in order[::-1]:
            entries += [(index, invsig[index]), (16 + index, zcode[index])]
        cycle = read_back(last + delay + 8, bm.SPACE_TRACK, entries) + 16

    bench.extend(cycle)
    bench.marks["contents"] = contents
    bench.marks["expect"] = {"records": 0, "status": 0, "broken": 0, "readback": len(contents)}
    return bench


def run_config(trees):
    bench = Bench("config", 404)
    rng = bench.rng
    control = bm.SPACE_CONTROL
    cuts = {bm.CUT_CHI2: 500, bm.CUT_DMIN: 20, bm.CUT_RMIN: 40, bm.CUT_DISP: 120,
            bm.SIGMA_L: 30}
    cycle = setup(bench, trees, cuts=cuts, run=0)

    # A read waits five cycles in the readback queue, so reads two cycles
    # apart never fill it.
    def reads(cycle, accesses, stream=0):
        for number, (space, address) in enumerate(accesses):
            bench.read(cycle + 2 * number, stream, space, address)
        return cycle + 2 * len(accesses)

    # Every defined control address and some reserved ones
    reserved = [0x09, 0x0F, 0x16, 0x7F, 0xFF, 0x100, 0x110, 0xF00, 0xFFF]
    registers = list(range(0x00, 0x09)) + list(range(0x10, 0x16))
    cycle = reads(cycle, [(control, address) for address in registers + reserved])

    # Writes, width masks and read-only registers, each read back in its own cycle
    writes = [(bm.CUT_CHI2, 0xFFFF), (bm.CUT_DMIN, 0xFFFF), (bm.CUT_RMIN, 0xFFFF),
              (bm.CUT_DISP, 0xFFFF), (bm.SIGMA_L, 0xFFFF), (bm.Z0_WINDOW, 0xFFFF),
              (bm.STATUS, 0xFFFF), (0x100, 0x0001), (0x09, 0xFFFF), (0xFF, 0x1234),
              (0x110, 0x0001)]
    for number, (address, data) in enumerate(writes):
        bench.write(cycle + 2 * number, 0, control, address, data)
        bench.read(cycle + 2 * number, 1, control, address)
    cycle = reads(cycle + 2 * len(writes) + 2, [(control, bm.CONTROL), (control, bm.STATUS)])
    for number, data in enumerate((0xFFFF, 0xFFFE, 0x0003, 0x0000)):
        bench.write(cycle + 4 * number, 0, control, bm.CONTROL, data)
        bench.read(cycle + 4 * number, 1, control, bm.CONTROL)
        bench.read(cycle + 4 * number + 2, 0, control, bm.STATUS)
    cycle += 17
    for address, value in cuts.items():
        bench.write(cycle, 0, control, address, value)
        cycle += 1

    # Space 3
    bench.write(cycle, 0, bm.SPACE_SPARE, 0x000, 0xFFFF)
    bench.read(cycle, 1, bm.SPACE_SPARE, 0x000)
    bench.read(cycle + 2, 0, bm.SPACE_SPARE, 0xFFF)
    cycle += 4

    # Track tables, masks and out-of-range addresses
    cycle = reads(cycle, [(bm.SPACE_TRACK, address) for address in range(32)])
    invsig, zcode = bench.marks["invsig"], bench.marks["zcode"]
    bench.write(cycle, 0, bm.SPACE_TRACK, 0x05, 0xFF00 | invsig[5])
    bench.write(cycle, 1, bm.SPACE_TRACK, 0x15, 0xFFF0 | zcode[5])
    bench.write(cycle + 1, 0, bm.SPACE_TRACK, 0x25, 0x00FF)
    bench.write(cycle + 1, 1, bm.SPACE_TRACK, 0xFE5, 0x000F)
    cycle = reads(cycle + 2, [(bm.SPACE_TRACK, address)
                              for address in (0x05, 0x15, 0x25, 0x35, 0x800, 0xFFF)])

    # Tree rows: every chunk of two rows, out-of-range reads and an ignored write
    cycle = reads(cycle, [(bm.SPACE_TREE, row << 5 | chunk)
                          for row in (0, 23) for chunk in range(32)])
    cycle = reads(cycle, [(bm.SPACE_TREE, 0x800 | 3 << 5), (bm.SPACE_TREE, 0xFFF)])
    bench.tree_write(cycle, 1, 0x40 | 3, make_trees(rng, [])[0])
    cycle = reads(cycle + 12, [(bm.SPACE_TREE, 3 << 5 | chunk) for chunk in (0, 15, 31)])

    # Refusals with run set and idle high
    bench.write(cycle, 0, control, bm.CONTROL, 1)
    cycle += 1
    refused = [(control, bm.CUT_CHI2), (control, bm.SIGMA_L), (control, bm.Z0_WINDOW),
               (bm.SPACE_TRACK, 0x03), (bm.SPACE_TRACK, 0x13), (bm.SPACE_TREE, 7 << 5 | 4)]
    for number, (space, address) in enumerate(refused):
        bench.write(cycle + number, 0, space, address, 0x0055)
        bench.read(cycle + number, 1, space, address)
    cycle += len(refused)
    cycle = reads(cycle, [(control, bm.CONTROL), (control, bm.STATUS), (control, bm.CFG_REFUSED),
                          (control, 0x100 | bm.CUT_CHI2), (bm.SPACE_SPARE, 0x010)])
    bench.tree_write(cycle, 0, 7, make_trees(rng, [])[0])
    cycle = reads(cycle + 11, [(control, bm.CFG_REFUSED), (control, bm.STATUS),
                               (bm.SPACE_SPARE, 0x123), (control, 0x0A)])
    bench.write(cycle, 0, control, bm.CFG_REFUSED, 0)
    bench.read(cycle, 1, control, bm.CFG_REFUSED)
    cycle += 6

    # Counter events: framing drops, a packet with payload, a missing seed, a
    # too-close list and a refused cut
    bench.put(cycle, "trk0", bm.track_word(2, d0=7))
    bench.put(cycle, "trk1", bm.config_word(0, control, 0, first=0))
    bench.put(cycle + 1, "trk1", bm.config_word(0, control, bm.CONTROL, last=0))
    bench.put(cycle + 2, "trk1", bm.config_word(0, control, 0, first=0, last=1))
    end = cycle + 10
    tracks, seed = physics_jet(rng, 6)
    jet(bench, end, 1, tracks, seed)
    bench.seed(end - 30, 1, seed)
    more, _ = physics_jet(rng, 4)
    jet(bench, end + 20, 2, more, seed)
    bench.write(end + 21, 0, control, bm.CUT_DMIN, 3)
    cycle = end + LATENCY + 2
    counters = list(range(bm.FRAME_DROPS, bm.SEEDS_MISSING + 1))
    for number, address in enumerate(counters):
        bench.read(cycle + 4 * number, 0, control, address)
        bench.write(cycle + 4 * number, 1, control, address, 0xFFFF)
        bench.read(cycle + 4 * number + 2, 0, control, address)
    cycle += 4 * len(counters) + 2

    # Readback queue full while a record leaves
    end = cycle + 10
    tracks, seed = physics_jet(rng, 16)
    jet(bench, end, 3, tracks, seed, offset=-2)
    tracks, _ = physics_jet(rng, 3)
    bench.send_list(end + 15, 4, tracks, slots=bench.layout(3, 2))
    header = end + bm.RECORD_HEADER_DELAY
    burst = [(control, bm.CONTROL), (control, 0x0B), (bm.SPACE_SPARE, 1),
             (control, bm.FRAME_DROPS), (control, bm.LIST_DISCARDS), (bm.SPACE_SPARE, 2),
             (control, 0x0C), (control, bm.PACKET_DISCARDS), (control, bm.CONTROL),
             (bm.SPACE_SPARE, 3)]
    for number, (space, address) in enumerate(burst):
        bench.read(header - 8 + number // 2, number & 1, space, address)
    cycle = header + 12
    bench.read(cycle, 0, control, bm.READ_DROPS)
    bench.write(cycle + 1, 0, control, bm.READ_DROPS, 0)
    bench.read(cycle + 2, 0, control, bm.READ_DROPS)
    cycle += 14

    # Run cleared in mid-traffic: table and cut accesses in every cycle until idle
    end = cycle + 12
    ends = []
    for n in range(5):
        tracks, seed = physics_jet(rng, rng.randint(8, 16))
        jet(bench, end + 24 * n, 5 + n, tracks, seed, offset=rng.randint(-20, 20),
            slots=bench.layout(len(tracks), last_stream=0))
        ends.append(end + 24 * n)
    stop = ends[-1]
    bench.write(stop, 1, control, bm.CONTROL, 0)
    idle_edge = ends[-1] + LATENCY
    guarded_writes = [(control, bm.CUT_CHI2, 700), (bm.SPACE_TRACK, 0x02, 35),
                      (control, bm.SIGMA_L, 28), (bm.SPACE_TRACK, 0x12, 4),
                      (control, bm.CUT_RMIN, 20), (control, bm.CUT_DISP, 90),
                      (control, bm.CUT_DMIN, 10), (bm.SPACE_TRACK, 0x06, 30)]
    guarded_reads = [(control, bm.CUT_CHI2), (bm.SPACE_TRACK, 0x02), (bm.SPACE_TREE, 9 << 5 | 2),
                     (control, bm.CUT_DMIN), (bm.SPACE_TRACK, 0x12), (bm.SPACE_TREE, 23 << 5 | 9)]
    row_attempt = stop + 40
    number = 0
    for cycle in range(stop + 1, idle_edge + 4):
        if row_attempt <= cycle <= row_attempt + 10:
            if cycle == row_attempt:
                bench.tree_write(cycle, 0, 20, make_trees(rng, [])[0])
            continue
        if cycle == idle_edge:
            bench.read(cycle, 0, control, bm.CONTROL)
            continue
        if cycle < idle_edge:
            space, address, data = guarded_writes[number % len(guarded_writes)]
            bench.write(cycle, 0, space, address, data)
        space, address = guarded_reads[number % len(guarded_reads)]
        bench.read(cycle, 1, space, address)
        number += 1
    cycle = idle_edge + 5
    for number, (space, address, data) in enumerate(guarded_writes):
        bench.write(cycle + number, 0, space, address, data)
    bench.tree_write(cycle + len(guarded_writes), 1, 20, trees[20] ^ 0xFFFF)
    cycle = reads(cycle + len(guarded_writes) + 14,
                  [(control, bm.CFG_REFUSED), (control, bm.CUT_CHI2),
                   (bm.SPACE_TRACK, 0x02), (bm.SPACE_TREE, 20 << 5)])

    # Jets with the new cuts and tables
    bench.write(cycle, 0, control, bm.CONTROL, 1)
    end = cycle + 14
    for n in range(2):
        tracks, seed = physics_jet(rng, 12)
        jet(bench, end + 24 * n, 10 + n, tracks, seed, offset=3)
    bench.extend(end + 24 + LATENCY + 12)
    bench.marks["expect"] = {"records": 9, "status": 2, "broken": 0, "readback": 192}
    return bench


def run_contract(trees):
    bench = Bench("contract", 505)
    rng = bench.rng
    control = bm.SPACE_CONTROL
    cycle = setup(bench, trees, run=0)
    plain = bm.payload_words(0)[0] & ~(1 << 61)

    # Seeds while run is 0; lists with their tags end 28 to 40 cycles later
    for n in range(3):
        bench.seed(cycle + n, 12 + n, {"pt": 40, "eta": 2, "phi": 5, "z0": 1})
    bench.write(cycle + 3, 0, control, bm.CONTROL, 1)
    for n in range(3):
        tracks, _ = physics_jet(rng, 6)
        jet(bench, cycle + 28 + 30 * n + n * 6, 12 + n, tracks, None)
    end = cycle + 28 + 30 * 2 + 12

    def good(end, tag, count=10, offset=2):
        tracks, seed = physics_jet(rng, count)
        jet(bench, end, tag, tracks, seed, offset=offset)
        return end

    # Words outside a frame
    cycle = end + 4
    bench.put(cycle, "trk0", bm.track_word(1, d0=3))
    bench.put(cycle, "trk1", plain)
    bench.put(cycle + 1, "trk1", bm.track_word(1, last=1))
    end = good(end + 24, 1)

    # First word inside a list: the new list takes the old list's later words
    tracks, seed = physics_jet(rng, 9)
    words = [bm.track_word(2, first=(t == 0), last=(t == 8), **track)
             for t, track in enumerate(tracks)]
    end += 24
    for t, word in enumerate(words):
        bench.put(end - 8 + t, "trk0", word)
    bench.put(end - 5, "trk1", bm.track_word(2, first=1, **tracks[0]))
    bench.seed(end + 3, 2, seed)
    end = good(end + 24, 3)

    # First word inside a packet, and track words inside one on both streams
    cycle = end + 4
    packet = row_packet(30, make_trees(rng, [])[0])
    for number, word in enumerate(packet):
        bench.put(cycle + number + (number >= 4), "trk0", word)
    bench.put(cycle + 4, "trk0", bm.config_word(0, control, bm.CONTROL))
    cycle += 14
    packet = row_packet(30, make_trees(rng, [])[0])
    for number, word in enumerate(packet):
        bench.put(cycle + number, "trk1", word if number != 6 else bm.track_word(4, d0=9))
    bench.put(cycle + 3, "trk0", bm.track_word(4, d0=9))
    end = good(cycle + 30, 4)

    # Headers on both streams in one cycle, payloads interleaved
    cycle = end + 4
    bench.tree_write(cycle, 0, 31, make_trees(rng, [])[0])
    bench.tree_write(cycle, 1, 31, make_trees(rng, [])[0])
    end = good(cycle + 24, 5)

    # Configuration word inside a list; the list's later words are then dropped
    tracks, seed = physics_jet(rng, 10)
    end += 24
    for t, track in enumerate(tracks):
        bench.put(end - 9 + t, "trk0", bm.track_word(6, first=(t == 0), last=(t == 9), **track))
    bench.put(end - 5, "trk1", bm.config_word(0, control, bm.STATUS, first=0, last=0))
    bench.seed(end - 4, 6, seed)
    end = good(end + 24, 7)

    # A 17th track; the list's last word comes two words later
    tracks, seed = physics_jet(rng, 16)
    extra = [random_track(rng) for _ in range(3)]
    bench.send_list(end + 24, 8, tracks + extra, slots=bench.layout(19, 10))
    bench.seed(end + 24, 8, seed)
    end = good(end + 48, 9)

    # Lists closer than 24 cycles to the last accepted one
    for gap, tag, count in ((23, 10, 4), (30, 11, 4), (35, 12, 0), (54, 13, 3), (56, 14, 3)):
        tracks, seed = physics_jet(rng, count)
        jet(bench, end + gap, tag, tracks, seed, offset=-1, slots=bench.layout(count, 2))
    end = good(end + 78, 15)

    # Row packets with 9 and 11 payload words, and a register write with payload
    cycle = end + 4
    bench.tree_write(cycle, 0, 31, make_trees(rng, [])[0], payload=9)
    bench.tree_write(cycle + 10, 1, 31, make_trees(rng, [])[0], payload=11)
    cycle += 23
    bench.put(cycle, "trk0", bm.config_word(1, control, bm.CONTROL, 0, last=0))
    bench.put(cycle + 1, "trk0", plain | 1 << 61)
    end = good(cycle + 24, 0)

    # Seeds: missing, late, early, on both window edges, extra and unmatched
    seeds = []
    for tag, offset in ((1, None), (2, 25), (3, -25), (4, 24), (5, -24), (6, 0), (7, 3)):
        tracks, seed = physics_jet(rng, 7)
        end += 24
        jet(bench, end, tag, tracks, seed, offset=offset)
        seeds.append(seed)
    bench.seed(end - 24 + 5, 6, seeds[5])
    bench.seed(end + 4, 9, seeds[6])
    end = good(end + 24, 8, offset=None)

    # Seed queue overflow: six unmatched seeds in a row
    cycle = end + 40
    for n in range(6):
        bench.seed(cycle + n, 10 + n % 2, {"pt": n, "eta": 0, "phi": 0, "z0": 0})
    end = good(cycle + 60, 9, offset=1)
    end = good(end + 24, 10, offset=-1)

    # Lane-1 write queue at eight words: 16 tracks in 8 cycles on both
    # streams, discarded as too close, and the next list opened in the cycle
    # after on the same lane
    full = bench.layout(16, 8)
    end = good(end + 24, 11)
    tracks, seed = physics_jet(rng, 16)
    close_end = end + 10
    bench.send_list(close_end, 12, tracks, slots=full)
    tracks, seed = physics_jet(rng, 10)
    end = jet(bench, close_end + 16, 13, tracks, seed, offset=1,
              slots=[(-15, 0)] + bench.layout(9, 5))
    lane_one = [end]

    # The same queue at eight words with a 17th track in the next cycle
    end = good(end + 24, 14)
    tracks, _ = physics_jet(rng, 17)
    extra_end = end + 30
    bench.send_list(extra_end, 15, tracks, slots=[(offset - 1, stream) for offset, stream in full]
                    + [(0, 0)])
    tracks, seed = physics_jet(rng, 8)
    end = jet(bench, extra_end + 6, 0, tracks, seed, offset=-2,
              slots=[(-5, 1)] + bench.layout(7, 5))
    lane_one.append(end)
    bench.marks["lane_one"] = lane_one

    # Both headers in one cycle with run cleared, so the trk1 row is written
    cycle = end + LATENCY + 4
    bench.write(cycle, 0, control, bm.CONTROL, 0)
    cycle += 2
    bench.tree_write(cycle, 0, 31, make_trees(rng, [])[0])
    bench.tree_write(cycle, 1, 31, make_trees(rng, [])[0])
    cycle += 12
    for number, chunk in enumerate(range(0, 32, 3)):
        bench.read(cycle + 2 * number, 0, bm.SPACE_TREE, 31 << 5 | chunk)
    cycle += 26
    for number, address in enumerate(range(bm.FRAME_DROPS, bm.SEEDS_MISSING + 1)):
        bench.read(cycle + 2 * number, 1, control, address)
    bench.extend(cycle + 30)
    bench.marks["expect"] = {"records": 28, "status": 8, "broken": 2}
    return bench


def degenerate_lists(rng):
    base = {"d0": 300, "z0": 100, "phi": 200, "curv": 40, "tanl": 20}
    lists = [("empty", []), ("one track", [dict(base)])]
    lists.append(("parallel", [dict(base), dict(base, d0=-260, z0=130)]))
    lists.append(("identical", [dict(base)] * 2))
    lists.append(("identical three", [dict(base, phi=-300)] * 3))
    lists.append(("tied significance", [dict(base, d0=d0, phi=phi) for d0, phi in
                                        ((200, 0), (-200, 300), (200, -300), (-200, 600),
                                         (200, 900), (100, 100))]))
    extremes = []
    for d0 in (-2048, 2047):
        for phi in (-2048, 2047):
            extremes.append({"d0": d0, "z0": rng.choice((-4096, 4095)), "phi": phi,
                             "curv": rng.choice((-512, 511)), "tanl": rng.choice((-256, 255))})
    extremes += [{"d0": 0, "z0": 0, "phi": 0, "curv": 0, "tanl": 0},
                 {"d0": -1, "z0": -1, "phi": -1, "curv": -1, "tanl": -1},
                 {"d0": 2047, "z0": 4095, "phi": 2047, "curv": 511, "tanl": 255},
                 {"d0": -2048, "z0": -4096, "phi": -2048, "curv": -512, "tanl": -256}]
    lists.append(("extremes", extremes))
    lists.append(("random fields", [random_track(rng) for _ in range(16)]))
    for count in range(2, 17):
        tracks, _ = physics_jet(rng, count)
        lists.append((f"{count} tracks", tracks))
    lists.append(("16 tied", [dict(base, d0=(-1) ** t * 500, phi=40 * t - 300)
                              for t in range(16)]))
    return lists


def run_degenerate(trees):
    bench = Bench("degenerate", 606)
    rng = bench.rng
    end = setup(bench, trees) + 30
    names = []
    for n, (name, tracks) in enumerate(degenerate_lists(rng)):
        seed = {"pt": rng.randint(0, 255), "eta": rng.randint(-32, 31),
                "phi": rng.randint(-128, 127), "z0": rng.randint(-32, 31)}
        blanks = 2 if name in ("3 tracks", "9 tracks") else 0
        bench.send_list(end, n & 0xF, tracks, blanks=blanks)
        offsets = list(range(-24, 25))
        rng.shuffle(offsets)
        bench.seed(free_seed_cycle(bench, end, offsets), n & 0xF, seed)
        names.append(name)
        end += 24

    # Every track on a step of the direction correction, jets on both lanes
    edges = correction_edges()
    for n in range(len(names), len(names) + 24):
        tracks, seed = physics_jet(rng, rng.randint(3, 8), vertices=1)
        for track in tracks:
            track["phi"] = min(edges, key=lambda angle: abs(angle - track["phi"]))
        jet(bench, end, n & 0xF, tracks, seed, offset=rng.randint(-20, 20))
        names.append(f"direction edge {n}")
        end += 24
    bench.extend(end + LATENCY + 10)
    bench.marks["expect"] = {"records": len(names), "status": 0, "broken": 0}
    return bench


def run_spacing(trees):
    bench = Bench("spacing", 707)
    rng = bench.rng
    end = setup(bench, trees) + 20
    for n in range(14):
        tracks, seed = physics_jet(rng, rng.randint(6, 16))
        bench.send_list(end, n, tracks)
        bench.seed(free_seed_cycle(bench, end, (-24, 24, -12, 12, 0, 1)), n, seed)
        end += 24

    # Empty lists on both lanes, then full ones
    end += 40
    for n, count in enumerate((0, 0, 16, 16, 0, 16)):
        tracks, seed = physics_jet(rng, count)
        jet(bench, end, 14 + n, tracks, seed, offset=-n)
        end += 24

    # First list directly after a reset
    reset_at = end + LATENCY + 4
    bench.reset(reset_at, 8)
    after = reset_at + 8
    bench.write(after, 0, bm.SPACE_CONTROL, bm.CONTROL, 1)
    tracks, seed = physics_jet(rng, 16)
    bench.send_list(after + 8, 3, tracks, slots=[(-8, 1)] + bench.layout(15, 8))
    bench.seed(after + 2, 3, seed)
    tracks, seed = physics_jet(rng, 16)
    jet(bench, after + 32, 4, tracks, seed, offset=-20)
    bench.extend(after + 32 + LATENCY + 10)
    bench.marks["expect"] = {"records": 22, "status": 0, "broken": 0}
    return bench


def run_idle(trees):
    bench = Bench("idle", 808)
    rng = bench.rng
    control = bm.SPACE_CONTROL
    end = setup(bench, trees) + 20

    # Run cleared in the cycle of a list's last word
    for n in range(3):
        tracks, seed = physics_jet(rng, 12)
        jet(bench, end + 24 * n, n, tracks, seed, offset=n,
            slots=bench.layout(12, 7, last_stream=0))
    last_end = end + 48
    bench.write(last_end, 1, control, bm.CONTROL, 0)
    idle_edge = last_end + LATENCY

    # Table writes and STATUS reads before and after idle rises
    for cycle in range(last_end + 2, idle_edge + 6):
        if cycle == idle_edge or (cycle < idle_edge - 6 and cycle % 9):
            continue
        bench.write(cycle, 0, bm.SPACE_TRACK, 0x07, 10 + cycle % 50)
        bench.read(cycle, 1, control, bm.STATUS)
    cycle = idle_edge + 8
    bench.read(cycle, 0, control, bm.CFG_REFUSED)
    bench.read(cycle + 1, 0, bm.SPACE_TRACK, 0x07)
    cycle += 4

    # A taken list with 17 tracks leaves idle high once it is discarded
    bench.write(cycle, 0, control, bm.CONTROL, 1)
    tracks, _ = physics_jet(rng, 16)
    bench.send_list(cycle + 12, 9, tracks + [random_track(rng)], slots=bench.layout(17, 10))
    cycle += 13
    bench.write(cycle, 0, control, bm.CONTROL, 0)
    bench.read(cycle, 1, control, bm.STATUS)
    bench.write(cycle + 1, 0, bm.SPACE_TRACK, 0x08, 41)
    bench.read(cycle + 1, 1, bm.SPACE_TRACK, 0x08)

    # A taken list broken by a packet also leaves idle high
    cycle += 4
    bench.write(cycle, 0, control, bm.CONTROL, 1)
    tracks, _ = physics_jet(rng, 8)
    for t, track in enumerate(tracks):
        bench.put(cycle + 2 + t, "trk0", bm.track_word(10, first=(t == 0), last=(t == 7), **track))
    bench.write(cycle + 5, 1, control, bm.CONTROL, 0)
    bench.write(cycle + 6, 1, control, bm.CUT_CHI2, 900)
    bench.read(cycle + 7, 1, control, bm.CUT_CHI2)
    bench.read(cycle + 8, 1, control, bm.STATUS)
    cycle += 14
    bench.read(cycle, 0, control, bm.LIST_DISCARDS)
    bench.read(cycle + 1, 0, control, bm.FRAME_DROPS)

    # Jets after the changes
    cycle += 4
    bench.write(cycle, 0, control, bm.CONTROL, 1)
    end = cycle + 16
    for n in range(3):
        tracks, seed = physics_jet(rng, 14)
        jet(bench, end + 24 * n, 12 + n, tracks, seed, offset=-5)
    bench.extend(end + 48 + LATENCY + 10)
    bench.marks["expect"] = {"records": 6, "status": 2, "broken": 1}
    return bench


def run_overflow(trees):
    bench = Bench("overflow", 909)
    rng = bench.rng
    cycle = setup(bench, trees)
    end = cycle + 20
    for n, count in enumerate((12, 5, 12, 5, 9, 14, 3, 16)):
        tracks, seed = physics_jet(rng, count)
        jet(bench, end, n, tracks, seed, offset=rng.randint(-20, 20))
        end += 24
    bench.extend(end + LATENCY + 10)
    bench.marks["expect"] = {"records": 8, "status": 0, "broken": 0}
    return bench


def overflow_trees(rng, records):
    """Leaf 2047 on the walk of jet 0 and -2048 on the walk of jet 1 in every tree."""
    high, low = records[0]["inputs"], records[1]["inputs"]
    assert high[11] > low[11]
    rows = make_trees(rng, [record["inputs"] for record in records])
    fixed = []
    for row in rows:
        nodes, leaves = bm.decode_row(row)
        nodes[0] = (11, low[11])
        row = bm.tree_row(nodes, leaves, row >> 492)
        leaves[bm.tree_walk(row, high)["leaf"]] = 2047
        leaves[bm.tree_walk(row, low)["leaf"]] = -2048
        fixed.append(bm.tree_row(nodes, leaves, row >> 492))
    return fixed


# ---------------------------------------------------------------------------
# ECO revision runs
# ---------------------------------------------------------------------------

Z0_LOW, Z0_HIGH = -4096, 4095

# Every chi2 passes, so each rejected pair shows in feature 6.
WIDE_CUTS = dict(DEFAULT_CUTS)
WIDE_CUTS[bm.CUT_CHI2] = 0x7FFF


def vertex_jet(rng, z0s):
    """Tracks of one displaced vertex, in list order, with the given z0 fields."""
    flight = rng.uniform(150, 900)
    heading = rng.uniform(-0.3, 0.3)
    vx, vy = flight * math.cos(heading), flight * math.sin(heading)
    count = len(z0s)
    spread = 1.1 if count > 2 else rng.uniform(0.3, 0.9)
    tracks = []
    for t, z0 in enumerate(z0s):
        psi = heading - spread / 2 + spread * t / max(1, count - 1) + rng.uniform(-0.01, 0.01)
        curv = rng.randint(-60, 60)
        tanl = rng.randint(-40, 40)
        d0, phi, _ = helix(vx, vy, 0, psi, curv, tanl)
        tracks.append({"d0": clamp(round(d0), -2048, 2047), "z0": z0,
                       "phi": clamp(round(phi * 2048), -2048, 2047),
                       "curv": curv, "tanl": tanl})
    seed = {"pt": rng.randint(10, 200), "eta": rng.randint(-12, 12),
            "phi": clamp(round(heading * 128), -128, 127),
            "z0": clamp(round(z0s[0] * 0.032 / 5), -32, 31)}
    return tracks, seed


def boundary_lists(rng, window):
    """Two-track lists at the window and one above it, in both orders."""
    low = rng.randint(Z0_LOW, Z0_HIGH - window - 1)
    return [((low, low + window), 0), ((low + window, low), 0),
            ((low, low + window + 1), 1), ((low + window + 1, low), 1)]


def extreme_lists(window):
    """Two-track lists at the ends of the s13 range."""
    if window == 0:
        return [((Z0_LOW, Z0_LOW), 0), ((Z0_HIGH, Z0_HIGH), 0),
                ((Z0_HIGH, Z0_LOW), 1), ((Z0_LOW, Z0_LOW + 1), 1)]
    return [((Z0_LOW, Z0_HIGH), 1), ((Z0_HIGH, Z0_LOW), 1),
            ((Z0_LOW, Z0_LOW + window), 0), ((Z0_HIGH, Z0_HIGH - window), 0),
            ((Z0_LOW + window + 1, Z0_LOW), 1), ((Z0_HIGH - window - 1, Z0_HIGH), 1),
            ((Z0_LOW, 0), 1), ((Z0_HIGH, -1), 1), ((0, Z0_HIGH), 1), ((-1, Z0_LOW), 1)]


def rejected_list(rng, window):
    """16 tracks whose z0 fields all lie more than the window apart."""
    step = window + 1 if window else rng.randint(1, 3)
    low = rng.randint(Z0_LOW, Z0_HIGH - 15 * step)
    z0s = [low + step * t for t in range(16)]
    rng.shuffle(z0s)
    return tuple(z0s), 16


def mixed_list(rng, window):
    """16 tracks spread over about twice the window, with both boundary distances."""
    low = rng.randint(Z0_LOW, Z0_HIGH - 2 * window - 2)
    z0s = [low, low + window, low + window + 1]
    z0s += [low + rng.randint(0, 2 * window + 2) for _ in range(13)]
    rng.shuffle(z0s)
    return tuple(z0s), None


def cut_jets(bench, end, tag, lists):
    """One jet every 24 cycles; returns the end of the last one and the next tag."""
    for z0s, rejected in lists:
        tracks, seed = vertex_jet(bench.rng, z0s)
        bench.send_list(end, tag & 0xF, tracks)
        offsets = list(range(-24, 25))
        bench.rng.shuffle(offsets)
        bench.seed(free_seed_cycle(bench, end, offsets), tag & 0xF, seed)
        if rejected is not None:
            bench.marks["rejected"][end] = rejected
        tag += 1
        end += 24
    return end - 24, tag


def new_window(bench, last_end, window, cuts=()):
    """Clear run after the last list, write the window once idle, read it back, set run."""
    control = bm.SPACE_CONTROL
    bench.write(last_end + 1, 0, control, bm.CONTROL, 0)
    cycle = last_end + LATENCY + 4
    bench.write(cycle, 0, control, bm.Z0_WINDOW, window)
    bench.read(cycle, 1, control, bm.Z0_WINDOW)
    for number, (address, value) in enumerate(cuts):
        bench.write(cycle + 1 + number, 1, control, address, value)
    bench.write(cycle + 1, 0, control, bm.CONTROL, 1)
    return cycle + 12 + len(cuts)


def run_z0_cut(trees):
    bench = Bench("z0_cut", 1101)
    rng = bench.rng
    bench.marks["rejected"] = {}
    cycle = setup(bench, trees, cuts=WIDE_CUTS, run=0)
    bench.read(cycle, 0, bm.SPACE_CONTROL, bm.Z0_WINDOW)
    bench.write(cycle + 1, 0, bm.SPACE_CONTROL, bm.CONTROL, 1)
    end, tag = cycle + 12, 0
    phases = 0
    for window in (None, 0, 1, 37, 127, 128, 254, 255):
        if window is not None:
            end = new_window(bench, end, window)
        limit = 0xFF if window is None else window
        lists = boundary_lists(rng, limit) + [mixed_list(rng, limit)]
        if window in (None, 0):
            lists += extreme_lists(limit) + [rejected_list(rng, limit)]
        if window in (254, 128):
            lists.append(rejected_list(rng, limit))
        end, tag = cut_jets(bench, end, tag, lists)
        phases += 1
    bench.extend(end + LATENCY + 10)
    bench.marks["expect"] = {"records": tag, "status": 0, "broken": 0, "readback": phases}
    return bench


def run_z0_window(trees):
    bench = Bench("z0_window", 1202)
    rng = bench.rng
    control = bm.SPACE_CONTROL
    bench.marks["rejected"] = {}
    cycle = setup(bench, trees, cuts=WIDE_CUTS, run=0)
    reads = 0

    # Reset value, width mask and port order of a write and a read in one cycle
    bench.read(cycle, 0, control, bm.Z0_WINDOW)
    cycle += 4
    for data in (0x0000, 0x0001, 0xFFFF, 0x1234, 0xFF80, 0x00FE):
        bench.write(cycle, 0, control, bm.Z0_WINDOW, data)
        bench.read(cycle, 1, control, bm.Z0_WINDOW)
        bench.read(cycle + 2, 0, control, bm.Z0_WINDOW)
        cycle += 4
    bench.write(cycle, 1, control, bm.Z0_WINDOW, 0x0040)
    bench.read(cycle, 0, control, bm.Z0_WINDOW)
    bench.read(cycle + 2, 1, control, bm.Z0_WINDOW)
    cycle += 4

    # Address 0x115 is reserved and never reaches the window
    bench.write(cycle, 0, control, 0x100 | bm.Z0_WINDOW, 0x0011)
    bench.read(cycle + 1, 0, control, 0x100 | bm.Z0_WINDOW)
    bench.read(cycle + 3, 1, control, bm.Z0_WINDOW)
    bench.read(cycle + 5, 0, bm.SPACE_SPARE, bm.Z0_WINDOW)
    cycle += 8
    reads += 1 + 6 * 2 + 2 + 3

    # Refused while run = 1: the write in the cycle that sets run is already refused
    bench.write(cycle, 0, control, bm.CONTROL, 1)
    bench.write(cycle, 1, control, bm.Z0_WINDOW, 0x0010)
    bench.write(cycle + 2, 0, control, bm.Z0_WINDOW, 0x0011)
    bench.read(cycle + 2, 1, control, bm.Z0_WINDOW)
    bench.read(cycle + 4, 0, control, bm.CFG_REFUSED)
    reads += 1
    end, tag = cut_jets(bench, cycle + 14, 0, boundary_lists(rng, 0x40))

    # Refused while run = 0 and idle = 0: every cycle until idle rises
    end, tag = cut_jets(bench, end + 24, tag, boundary_lists(rng, 0x40) + [mixed_list(rng, 0x40)])
    bench.write(end + 1, 0, control, bm.CONTROL, 0)
    idle_edge = end + LATENCY
    for cycle in range(end + 2, idle_edge):
        bench.write(cycle, 0, control, bm.Z0_WINDOW, (0x00, 0x10, 0x3F, 0xFF)[cycle % 4])
        if cycle % 8 == 0:
            bench.read(cycle, 1, control, bm.Z0_WINDOW)

    # Accepted in the first cycle after idle rises
    bench.write(idle_edge + 1, 0, control, bm.Z0_WINDOW, 0x0005)
    bench.read(idle_edge + 1, 1, control, bm.Z0_WINDOW)
    bench.read(idle_edge + 3, 0, control, bm.CFG_REFUSED)
    bench.write(idle_edge + 4, 0, control, bm.CONTROL, 1)
    reads += 2
    end, tag = cut_jets(bench, idle_edge + 16, tag,
                        boundary_lists(rng, 0x05) + [rejected_list(rng, 0x05)])

    # A reset returns the window to 0xFF and the cuts to their defaults
    bench.write(end + 1, 0, control, bm.CONTROL, 0)
    cycle = end + LATENCY + 4
    bench.write(cycle, 0, control, bm.Z0_WINDOW, 0x0007)
    bench.read(cycle, 1, control, bm.Z0_WINDOW)
    reads += 1
    bench.reset(cycle + 14, 8)
    after = cycle + 22
    bench.read(after, 0, control, bm.Z0_WINDOW)
    bench.read(after, 1, control, bm.CUT_CHI2)
    for number, (address, value) in enumerate(WIDE_CUTS.items()):
        bench.write(after + 1 + number, 0, control, address, value)
    bench.write(after + 1 + len(WIDE_CUTS), 0, control, bm.CONTROL, 1)
    reads += 2
    end, tag = cut_jets(bench, after + 16, tag,
                        boundary_lists(rng, 0xFF) + [mixed_list(rng, 0xFF)])
    bench.extend(end + LATENCY + 10)
    bench.marks["expect"] = {"records": tag, "status": 0, "broken": 0, "readback": reads}
    return bench


def run_z0_rate(trees):
    bench = Bench("z0_rate", 1303)
    rng = bench.rng
    cuts = dict(DEFAULT_CUTS)
    cuts[bm.Z0_WINDOW] = 20
    start = setup(bench, trees, cuts=cuts)
    first_end = start + 40
    for n in range(48):
        end = first_end + 24 * n
        tracks, seed = physics_jet(rng, 16)
        if n % 6 == 5:
            low = clamp(min(track["z0"] for track in tracks), Z0_LOW, Z0_HIGH - 15 * 21)
            z0s = [low + 21 * t for t in range(16)]
            rng.shuffle(z0s)
            for track, z0 in zip(tracks, z0s):
                track["z0"] = z0
        elif n % 3 == 1:
            for track in rng.sample(tracks, 4):
                track["z0"] = clamp(track["z0"] + rng.choice((-21, -20, 20, 21)), Z0_LOW, Z0_HIGH)
        bench.send_list(end, n & 0xF, tracks, slots=bench.layout(16))
        offsets = list(range(-24, 25))
        rng.shuffle(offsets)
        bench.seed(free_seed_cycle(bench, end, offsets), n & 0xF, seed)
    cycle = end + LATENCY + 2
    bench.write(cycle, 0, bm.SPACE_CONTROL, bm.CONTROL, 0)
    bench.read(cycle + 4, 1, bm.SPACE_CONTROL, bm.Z0_WINDOW)
    bench.read(cycle + 6, 0, bm.SPACE_CONTROL, bm.CFG_REFUSED)
    bench.extend(cycle + 30)
    bench.marks["expect"] = {"records": 48, "status": 0, "broken": 0, "readback": 2}
    return bench


# Base runs whose expected words change in the ECO revision at the reset
# window. The ECO revision's bench plays each of them as the first part of
# one of its own runs.
ECO_CHANGED = ("config",)

RUNS = [("workload", run_workload), ("reset_mid", run_reset_mid),
        ("reset_release", run_reset_release), ("config", run_config),
        ("contract", run_contract), ("degenerate", run_degenerate),
        ("spacing", run_spacing), ("idle", run_idle), ("overflow", run_overflow),
        ("reset_write", run_reset_write)]

# ECO revision runs and their parts. A part named after a base run is that
# run's stimulus. The sign-off command allows twelve runs a bench, so the
# configuration run and the window's own cases share one run.
ECO_PARTS = {"z0_cut": run_z0_cut, "z0_window": run_z0_window, "z0_rate": run_z0_rate}

ECO_RUNS = [("z0_registers", ("config", "z0_window")), ("z0_cut", ("z0_cut",)),
            ("z0_rate", ("z0_rate",))]


# ---------------------------------------------------------------------------
# Model runs and files
# ---------------------------------------------------------------------------

def simulate(bench, eco=False):
    model = bm.Slice(eco)
    for inputs in bench.stimulus():
        model.step(*inputs)
    return model


def build(name, function, eco=False):
    first = simulate(function(provisional_trees()), eco)
    done = [record for record in first.records if "inputs" in record]
    rng = random.Random(name)
    if name == "overflow":
        trees = overflow_trees(rng, done)
    else:
        trees = make_trees(rng, [record["inputs"] for record in done])
    bench = function(trees)
    model = simulate(bench, eco)
    free_order(name, model)
    check(bench, model)
    if eco:
        check_cut(bench, model, simulate(bench))
    return bench, model


def build_eco(name, parts, played):
    """An ECO revision run, its parts built alone and then played in order."""
    benches = [played[part] if part in played else build(part, ECO_PARTS[part], eco=True)[0]
               for part in parts]
    if len(benches) == 1:
        return benches[0], simulate(benches[0], eco=True)
    bench = Chain(name, benches)
    model = simulate(bench, eco=True)
    free_order(name, model)
    check(bench, model)
    check_cut(bench, model, simulate(bench))

    # Each part must give the words that it gives alone, so that no case is
    # lost to the state that an earlier part leaves behind.
    alone = []
    for start, part in zip(bench.starts, benches):
        alone += [(start + cycle, word) for cycle, word in simulate(part, eco=True).outputs]
    if model.outputs != alone:
        pairs = itertools.zip_longest(model.outputs, alone)
        number = next(n for n, (mine, theirs) in enumerate(pairs) if mine != theirs)
        raise SystemExit(f"{name}: the parts give other words together than alone, "
                         f"from word {number}")
    return bench, model


def free_order(name, model):
    problems = model.order_free()
    if problems:
        raise SystemExit(f"{name}: expected words depend on a free order: {problems[:5]}")


def check(bench, model):
    """The run still holds the cases it was written for."""
    kinds = [word >> 30 for _, word in model.outputs]
    found = {"records": kinds.count(bm.KIND_HEADER), "status": kinds.count(bm.KIND_STATUS),
             "broken": sum(1 for _, text in model.trace if text.startswith("list opened"))}
    if "readback" in bench.marks["expect"]:
        found["readback"] = kinds.count(bm.KIND_READBACK)
    if found != bench.marks["expect"]:
        raise SystemExit(f"{bench.name}: found {found}, written for {bench.marks['expect']}")
    if "contents" in bench.marks:
        sent = [((word >> 16) & 0x3FFF, word & 0xFFFF) for _, word in model.outputs
                if word >> 30 == bm.KIND_READBACK]
        wrong = [(number, read, written) for number, (read, written)
                 in enumerate(zip(sent, bench.marks["contents"])) if read != written]
        if wrong:
            number, read, written = wrong[0]
            raise SystemExit(f"{bench.name}: readback {number} is {read[0]:#06x} = {read[1]:#06x}, "
                             f"the contents written are {written[0]:#06x} = {written[1]:#06x} "
                             f"({len(wrong)} words differ)")
    done = [record for record in model.records if "header_cycle" in record]
    if bench.name == "workload":
        assert all(record["flags"] == 0 and record["pairs"] == record["fitted"] == 16
                   for record in done)
        assert all(record["features"][6] == 16 for record in done)
        assert {b["T"] - a["T"] for a, b in zip(done, done[1:])} == {24}
        assert {record["header_cycle"] + 4 - record["T"] for record in done} == {LATENCY}
    if "lane_one" in bench.marks:
        lanes = {record["T"]: record["n"] & 1 for record in done}
        assert all(lanes.get(end) == 1 for end in bench.marks["lane_one"]), "lane-1 lists moved"
    if bench.name == "overflow":
        headers = [bm.header_fields(word) for _, word in model.outputs if word >> 30 == 0]
        assert [header["score"] for header in headers[:2]] == [49128, -49152]


def rejected_pairs(record):
    return sum(1 for fit in record["fits"] if fit["rejected"])


def check_cut(bench, model, base):
    """Each jet rejects the pairs it was written for, and the base revision differs."""
    done = {record["T"]: record for record in model.records if "header_cycle" in record}
    base_done = {record["T"]: record for record in base.records if "header_cycle" in record}
    assert done.keys() == base_done.keys(), f"{bench.name}: jets differ between revisions"
    for end, count in bench.marks.get("rejected", {}).items():
        found = rejected_pairs(done[end])
        assert found == count, f"{bench.name}: jet ending at {end} rejects {found}, written for {count}"
    changed = [end for end in done if done[end]["header"] != base_done[end]["header"]
               or done[end]["body"] != base_done[end]["body"]]
    if bench.name == "z0_rate":
        assert len(changed) >= len(done) // 2, f"{bench.name}: only {len(changed)} records differ"
        return
    for end, record in done.items():
        lost = base_done[end]["features"][6] - record["features"][6]
        assert lost == rejected_pairs(record), \
            f"{bench.name}: jet ending at {end} rejects {rejected_pairs(record)}, feature 6 shows {lost}"


def write_files(bench, model):
    name = bench.name
    stimulus = list(bench.stimulus())
    with open(os.path.join(HERE, f"{name}.stim.hex"), "w") as out:
        out.write(f"{len(stimulus):041X}\n")
        for rst_n, v0, d0, v1, d1, vj, dj in stimulus:
            control = rst_n << 3 | v0 << 2 | v1 << 1 | vj
            out.write(f"{control:01X}{d0:016X}{d1:016X}{dj:08X}\n")
    with open(os.path.join(HERE, f"{name}.exp.hex"), "w") as out:
        for cycle, word in model.outputs:
            out.write(f"{cycle:08X}{word:08X}\n")
        out.write("FFFFFFFF00000000\n")
    return len(stimulus)


def summary(name, bench, model, cycles):
    kinds = [0, 0, 0, 0]
    for _, word in model.outputs:
        kinds[word >> 30] += 1
    done = [record for record in model.records if "header_cycle" in record]
    print(f"{name:14s} cycles {cycles:5d}  records {len(done):3d}  "
          f"readback {kinds[bm.KIND_READBACK]:3d}  status {kinds[bm.KIND_STATUS]:3d}")
    if name == "workload":
        ends = [record["T"] for record in done]
        spacing = {b - a for a, b in zip(ends, ends[1:])}
        latency = {record["header_cycle"] + bm.RECORD_WORDS - 1 - record["T"] for record in done}
        pairs = [record["fitted"] for record in done]
        print(f"    cycles per jet {sorted(spacing)}  decision latency {sorted(latency)}  "
              f"spread {max(latency) - min(latency)}  pairs per jet {sorted(set(pairs))}")
        print(f"    fitted pairs per jet: {' '.join(str(count) for count in pairs)}")
        print(f"    passing vertices per jet: "
              f"{' '.join(str(record['features'][6]) for record in done)}")
        print(f"    flags: {sorted({record['flags'] for record in done})}")
        distance = max(abs(record["tracks"][fit["i"]]["z0"] - record["tracks"][fit["j"]]["z0"])
                       for record in done for fit in record["fits"])
        print(f"    largest z0 distance of a fitted pair: {distance}")
    if model.eco:
        fitted = [record["fitted"] for record in done]
        print(f"    rejected pairs {sum(rejected_pairs(record) for record in done)}  "
              f"jets with every pair rejected "
              f"{sum(1 for record in done if record['fits'] and record['fitted'] == 0)}  "
              f"fitted pairs per jet {min(fitted)} to {max(fitted)}")


def limit_cycles(name, cycles):
    if cycles > MAX_RUN_CYCLES:
        raise SystemExit(f"{name}: {cycles} cycles exceed {MAX_RUN_CYCLES}")


def main():
    base_total = 0
    eco_total = 0
    changed = []
    played = {}

    # Base runs, each also replayed on the ECO revision at the reset window
    for name, function in RUNS:
        bench, model = build(name, function)
        played[name] = bench
        cycles = write_files(bench, model)
        limit_cycles(name, cycles)
        base_total += cycles
        summary(name, bench, model, cycles)
        eco_model = simulate(bench, eco=True)
        check(bench, eco_model)
        rejected = sum(rejected_pairs(record) for record in eco_model.records
                       if "header_cycle" in record)
        same = eco_model.outputs == model.outputs
        print(f"    ECO revision: {'same' if same else 'other'} words, {rejected} rejected pairs")
        if same:
            eco_total += cycles
        else:
            changed.append(name)
    if tuple(changed) != ECO_CHANGED:
        raise SystemExit(f"base runs that change in the ECO revision: {changed}, "
                         f"listed {list(ECO_CHANGED)}")
    lead = [parts[0] for _, parts in ECO_RUNS if parts[0] in played]
    if sorted(lead) != sorted(ECO_CHANGED):
        raise SystemExit(f"base runs that lead an ECO run: {lead}, listed {list(ECO_CHANGED)}")

    # ECO revision runs
    for name, parts in ECO_RUNS:
        bench, model = build_eco(name, parts, played)
        cycles = write_files(bench, model)
        limit_cycles(name, cycles)
        eco_total += cycles
        summary(name, bench, model, cycles)

    print(f"total cycles {base_total} base, {eco_total} ECO")
    for revision, total in (("base", base_total), ("ECO", eco_total)):
        if total > MAX_TOTAL_CYCLES:
            raise SystemExit(f"{revision} runs total {total} cycles, over {MAX_TOTAL_CYCLES}")


if __name__ == "__main__":
    main()
