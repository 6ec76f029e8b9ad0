# ---------------------------------------------------------------------------
# btag_model.py : bit-exact port-level model of btag_slice
# ---------------------------------------------------------------------------

import math

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

RECORD_HEADER_DELAY = 130
RECORD_WORDS        = 5
QUEUE_DELAY         = 3
SEND_DELAY          = 8
QUEUE_DEPTH         = 4
SEED_QUEUE_DEPTH    = 4
SEED_WINDOW         = 24
SEED_LIFETIME       = 48
LIST_SPACING        = 24
MAX_TRACKS          = 16
MAX_PAIRS           = 16
TREES               = 24
TREE_ROWS           = 64
RESET_MIN           = 8
RESET_REACH         = 2

KIND_HEADER   = 0
KIND_BODY     = 1
KIND_READBACK = 2
KIND_STATUS   = 3

SPACE_CONTROL = 0
SPACE_TRACK   = 1
SPACE_TREE    = 2
SPACE_SPARE   = 3

CONTROL         = 0x00
STATUS          = 0x01
FRAME_DROPS     = 0x02
LIST_DISCARDS   = 0x03
PACKET_DISCARDS = 0x04
CFG_REFUSED     = 0x05
READ_DROPS      = 0x06
SEED_DROPS      = 0x07
SEEDS_MISSING   = 0x08
CUT_CHI2        = 0x10
CUT_DMIN        = 0x11
CUT_RMIN        = 0x12
CUT_DISP        = 0x13
SIGMA_L         = 0x14
Z0_WINDOW       = 0x15

COUNTERS = (FRAME_DROPS, LIST_DISCARDS, PACKET_DISCARDS, CFG_REFUSED,
            READ_DROPS, SEED_DROPS, SEEDS_MISSING)

CUT_WIDTH = {CUT_CHI2: 15, CUT_DMIN: 8, CUT_RMIN: 12, CUT_DISP: 10, SIGMA_L: 8}
CUT_RESET = {CUT_CHI2: 0x0400, CUT_DMIN: 0x0010, CUT_RMIN: 0x0019,
             CUT_DISP: 0x0040, SIGMA_L: 0x0040}

# ECO revision: z0 pair window
Z0_WINDOW_WIDTH = 8
Z0_WINDOW_RESET = 0x00FF

# header flag bits
FLAG_REFUSED      = 8
FLAG_PACKET_DROP  = 7
FLAG_READ_DROP    = 6
FLAG_FRAME_DROP   = 5
FLAG_SEED_DROP    = 4
FLAG_NO_VERTEX    = 3
FLAG_FEW_TRACKS   = 2
FLAG_DISCARD      = 1
FLAG_SEED_MISSING = 0

# an event reaches the first header that leaves four or more cycles after it
FLAG_LAG = 4

COUNTER_FLAG = {FRAME_DROPS: FLAG_FRAME_DROP, LIST_DISCARDS: FLAG_DISCARD,
                PACKET_DISCARDS: FLAG_PACKET_DROP, CFG_REFUSED: FLAG_REFUSED,
                READ_DROPS: FLAG_READ_DROP, SEED_DROPS: FLAG_SEED_DROP}


class ModelError(Exception):
    pass


# ---------------------------------------------------------------------------
# Integer helpers
# ---------------------------------------------------------------------------

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def usat(value, bits):
    return max(0, min((1 << bits) - 1, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

SIN_TABLE = {k: math.floor(2047 * math.sin(k / 32) + 0.5) for k in range(-32, 32)}
COS_TABLE = {k: math.floor(2047 * math.cos(k / 32) + 0.5) for k in range(-32, 32)}
RECIP_TABLE = [(1 << 23) // (2048 + 64 * i + 32) for i in range(32)]
MOMENTUM_TABLE = [(1 << 13) // (16 * i + 8) for i in range(32)]


def direction(angle):
    k = angle >> 6
    f = angle - 64 * k
    sn = sat(SIN_TABLE[k] + ((COS_TABLE[k] * f) >> 11), 12)
    cs = sat(COS_TABLE[k] - ((SIN_TABLE[k] * f) >> 11), 12)
    return sn, cs


def reciprocal(dd, nn):
    mag = abs(dd)
    if not 1 <= mag <= 4095:
        raise ModelError(f"reciprocal of dd = {dd} is outside 1 .. 4095")
    e = 0
    while (mag << e) < 2048:
        e += 1
    m = mag << e
    r0 = RECIP_TABLE[(m >> 6) - 32]
    r1 = r0 + ((r0 * ((1 << 23) - m * r0)) >> 23)
    am = (nn * r1) >> (12 - e)
    a = sat(-am if dd < 0 else am, 16)
    return {"mag": mag, "e": e, "m": m, "r0": r0, "r1": r1, "am": am, "a": a}


# ---------------------------------------------------------------------------
# Word formats
# ---------------------------------------------------------------------------

def track_word(tag, d0=0, z0=0, phi=0, curv=0, tanl=0, first=0, last=0, present=1):
    return ((first & 1) << 62 | (last & 1) << 61 | (tag & 0xF) << 57
            | (present & 1) << 56 | (d0 & 0xFFF) << 44 | (z0 & 0x1FFF) << 31
            | (phi & 0xFFF) << 19 | (curv & 0x3FF) << 9 | (tanl & 0x1FF))


def config_word(write, space, address, data=0, first=1, last=1):
    return (1 << 63 | (first & 1) << 62 | (last & 1) << 61 | (write & 1) << 60
            | (space & 3) << 58 | (address & 0xFFF) << 44 | (data & 0xFFFF))


def payload_words(row, count=10):
    words = []
    for p in range(count):
        chunk = (row >> (56 * p)) & ((1 << 56) - 1)
        words.append(1 << 63 | (1 if p == count - 1 else 0) << 61 | chunk)
    return words


def seed_word(tag, pt=0, eta=0, phi=0, z0=0):
    return ((tag & 0xF) << 28 | (pt & 0xFF) << 20 | (eta & 0x3F) << 14
            | (phi & 0xFF) << 6 | (z0 & 0x3F))


def decode_track(word):
    return {"tag":  field(word, 60, 57),
            "present": field(word, 56, 56),
            "d0":   signed(field(word, 55, 44), 12),
            "z0":   signed(field(word, 43, 31), 13),
            "phi":  signed(field(word, 30, 19), 12),
            "curv": signed(field(word, 18, 9), 10),
            "tanl": signed(field(word, 8, 0), 9)}


def decode_seed(word, arrival=None):
    return {"tag":  field(word, 31, 28),
            "pt":   field(word, 27, 20),
            "eta":  signed(field(word, 19, 14), 6),
            "phi":  signed(field(word, 13, 6), 8),
            "z0":   signed(field(word, 5, 0), 6),
            "arrival": arrival}


NO_SEED = {"tag": 0, "pt": 0, "eta": 0, "phi": 0, "z0": 0, "arrival": None}


def tree_row(nodes, leaves, spare=0):
    row = 0
    for m, (select, threshold) in enumerate(nodes):
        row |= ((select & 0xF) << 16 | (threshold & 0xFFFF)) << (20 * m)
    for l, leaf in enumerate(leaves):
        row |= (leaf & 0xFFF) << (300 + 12 * l)
    return row | (spare & 0xFFFFF) << 492


def decode_row(row):
    nodes = [(field(row, 20 * m + 19, 20 * m + 16), field(row, 20 * m + 15, 20 * m))
             for m in range(15)]
    leaves = [signed(field(row, 300 + 12 * l + 11, 300 + 12 * l), 12) for l in range(16)]
    return nodes, leaves


def header_fields(word):
    return {"kind": field(word, 31, 30), "tag": field(word, 29, 26),
            "score": signed(field(word, 25, 9), 17), "flags": field(word, 8, 0)}


# ---------------------------------------------------------------------------
# Track loading and pair selection
# ---------------------------------------------------------------------------

def load_track(track, invsig, zcode):
    mc = min(511, abs(track["curv"]))
    mt = min(255, abs(track["tanl"]))
    md = min(2047, abs(track["d0"]))
    index = 4 * min(3, mc >> 7) + min(3, mt >> 5)
    if invsig[index] is None or zcode[index] is None:
        raise ModelError(f"track table entry {index} used before it was written")
    sn, cs = direction(track["phi"])
    loaded = dict(track)
    loaded.update({"index": index,
                   "sig": min(1023, (md * invsig[index]) >> 4),
                   "zcode": zcode[index],
                   "sn": sn, "cs": cs,
                   "x0": (-track["d0"] * sn) >> 11,
                   "y0": (track["d0"] * cs) >> 11})
    return loaded


def select_pairs(sigs):
    n = len(sigs)
    pairs = [(i, j) for i in range(n) for j in range(i + 1, n)]
    pairs.sort(key=lambda pair: (-(sigs[pair[0]] + sigs[pair[1]]), pair[0], pair[1]))
    return pairs[:MAX_PAIRS]


# ---------------------------------------------------------------------------
# Vertex fit
# ---------------------------------------------------------------------------

def track_at(track, vx, vy):
    cs, sn = track["cs"], track["sn"]
    s = sat((((vx - track["x0"]) * cs) + ((vy - track["y0"]) * sn)) >> 11, 14)
    th = sat((track["curv"] * s) >> 14, 10)
    ux = sat(cs - ((sn * th) >> 11), 12)
    uy = sat(sn + ((cs * th) >> 11), 12)
    h = (s * th) >> 12
    qx = sat(track["x0"] + (((s * cs) - (h * sn)) >> 11), 15)
    qy = sat(track["y0"] + (((s * sn) + (h * cs)) >> 11), 15)
    zt = sat(track["z0"] + ((s * track["tanl"]) >> 9), 14)
    return {"s": s, "th": th, "ux": ux, "uy": uy, "h": h, "qx": qx, "qy": qy, "zt": zt}


def fit_pass(track1, track2, vx, vy, cut_dmin):
    p1 = track_at(track1, vx, vy)
    p2 = track_at(track2, vx, vy)
    dd = sat(((p1["ux"] * p2["uy"]) - (p1["uy"] * p2["ux"])) >> 11, 13)
    nn = sat((((p2["qx"] - p1["qx"]) * p2["uy"]) - ((p2["qy"] - p1["qy"]) * p2["ux"])) >> 11, 17)
    nov = int(abs(dd) < max(1, cut_dmin))
    result = {"track1": p1, "track2": p2, "dd": dd, "nn": nn, "nov": nov,
              "vx_in": vx, "vy_in": vy}

    if nov:
        result["recip"] = None
        result["vx"], result["vy"] = vx, vy
    else:
        recip = reciprocal(dd, nn)
        result["recip"] = recip
        result["vx"] = sat(p1["qx"] + ((recip["a"] * p1["ux"]) >> 11), 14)
        result["vy"] = sat(p1["qy"] + ((recip["a"] * p1["uy"]) >> 11), 14)

    z1, z2 = track1["zcode"], track2["zcode"]
    wa = (1 << 23) // ((1 << 15) + (1 << (15 + z1 - z2)))
    zv = sat(p2["zt"] + ((wa * (p1["zt"] - p2["zt"])) >> 8), 14)
    chi2 = usat((((p1["zt"] - zv) ** 2) >> z1) + (((p2["zt"] - zv) ** 2) >> z2), 15)
    result.update({"wa": wa, "zv": zv, "chi2": chi2})
    return result


def fit_pair(track1, track2, cut_dmin, passes=3):
    vx, vy = 0, 0
    history = []
    for _ in range(passes):
        step = fit_pass(track1, track2, vx, vy, cut_dmin)
        history.append(step)
        vx, vy = step["vx"], step["vy"]
    last = history[-1]
    return {"passes": history, "vx": vx, "vy": vy, "nov": last["nov"], "chi2": last["chi2"]}


# ---------------------------------------------------------------------------
# Vertex selection and features
# ---------------------------------------------------------------------------

def vertex_mass(track1, track2):
    p1 = MOMENTUM_TABLE[min(31, abs(track1["curv"]) >> 4)]
    p2 = MOMENTUM_TABLE[min(31, abs(track2["curv"]) >> 4)]
    dphi = track1["phi"] - track2["phi"]
    dtl = track1["tanl"] - track2["tanl"]
    a2 = usat(((dphi * dphi) + ((dtl * dtl) << 10)) >> 8, 16)
    return usat((a2 * p1 * p2) >> 20, 15)


def flight_significance(vx, vy, seed_phi, sigma_l):
    sj, cj = direction(16 * seed_phi)
    lxy = ((vx * cj) + (vy * sj)) >> 11
    return usat((max(0, lxy) * sigma_l) >> 6, 15)


def vertex_passes(fit, cuts):
    return (fit["nov"] == 0 and fit["chi2"] <= cuts[CUT_CHI2]
            and abs(fit["vx"]) + abs(fit["vy"]) >= cuts[CUT_RMIN])


def z0_rejected(track1, track2, window):
    return window is not None and abs(track1["z0"] - track2["z0"]) > window


def jet_fits(tracks, cuts, z0_window=None):
    pairs = select_pairs([track["sig"] for track in tracks])
    fits = []
    for k, (i, j) in enumerate(pairs):
        if z0_rejected(tracks[i], tracks[j], z0_window):
            fits.append({"k": k, "i": i, "j": j, "rejected": True, "passes_cuts": False})
            continue
        fit = fit_pair(tracks[i], tracks[j], cuts[CUT_DMIN])
        fit.update({"k": k, "i": i, "j": j, "rejected": False,
                    "passes_cuts": vertex_passes(fit, cuts)})
        fits.append(fit)
    ranked = sorted((fit for fit in fits if fit["passes_cuts"]),
                    key=lambda fit: (fit["chi2"], fit["k"]))
    return fits, ranked


def jet_features(tracks, fits, ranked, cuts, seed):
    features = [0] * 8
    for slot, fit in enumerate(ranked[:2]):
        track1, track2 = tracks[fit["i"]], tracks[fit["j"]]
        features[3 * slot + 0] = vertex_mass(track1, track2)
        features[3 * slot + 1] = flight_significance(fit["vx"], fit["vy"], seed["phi"],
                                                     cuts[SIGMA_L])
        features[3 * slot + 2] = fit["chi2"]
    features[6] = len(ranked)
    features[7] = sum(1 for track in tracks if track["sig"] >= cuts[CUT_DISP])
    return features


def tree_inputs(features, seed, track_count):
    return list(features) + [seed["pt"], seed["eta"] + 32, seed["z0"] + 32,
                             track_count, 0, 0, 0, 0]


# ---------------------------------------------------------------------------
# Tree evaluation
# ---------------------------------------------------------------------------

def tree_walk(row, inputs):
    nodes, leaves = decode_row(row)
    m = 0
    path = []
    for _ in range(4):
        select, threshold = nodes[m]
        left = inputs[select] <= threshold
        path.append((m, select, threshold, inputs[select], left))
        m = 2 * m + 1 if left else 2 * m + 2
    leaf = m - 15
    return {"path": path, "leaf": leaf, "value": leaves[leaf]}


def score_jet(rows, inputs):
    walks = []
    for t in range(TREES):
        if rows[t] is None:
            raise ModelError(f"tree row {t} used before it was written")
        walks.append(tree_walk(rows[t], inputs))
    return sum(walk["value"] for walk in walks), walks


def evaluate_jet(track_words, invsig, zcode, cuts, rows, seed, z0_window=None):
    tracks = [load_track(decode_track(word), invsig, zcode) for word in track_words]
    fits, ranked = jet_fits(tracks, cuts, z0_window)
    features = jet_features(tracks, fits, ranked, cuts, seed)
    inputs = tree_inputs(features, seed, len(tracks))
    score, walks = score_jet(rows, inputs)
    return {"tracks": tracks, "fits": fits, "ranked": ranked, "features": features,
            "inputs": inputs, "score": score, "walks": walks}


def body_words(features):
    return [KIND_BODY << 30 | (features[2 * b + 1] & 0x7FFF) << 15 | (features[2 * b] & 0x7FFF)
            for b in range(4)]


# ---------------------------------------------------------------------------
# Port-level slice
# ---------------------------------------------------------------------------

class Slice:
    """One call of step() per rising edge of clk; returns dec_data or None.

    eco=True models the ECO revision, with the z0 pair cut and Z0_WINDOW.
    """

    def __init__(self, eco=False):
        self.eco = eco
        self.cut_width = dict(CUT_WIDTH)
        self.cut_reset = dict(CUT_RESET)
        if eco:
            self.cut_width[Z0_WINDOW] = Z0_WINDOW_WIDTH
            self.cut_reset[Z0_WINDOW] = Z0_WINDOW_RESET
        self.cycle = 0
        self.invsig = [None] * 16
        self.zcode = [None] * 16
        self.rows = [None] * TREE_ROWS
        self.records = []
        self.outputs = []
        self.accesses = []
        self.headers = []
        self.events = []
        self.conflicts = []
        self.trace = []
        self.reset_start = None
        self.in_reset = False
        self._clear()

    # -----------------------------------------------------------------------
    # Control state
    # -----------------------------------------------------------------------

    def _clear(self):
        self.run = 0
        self.cuts = dict(self.cut_reset)
        self.counters = {address: 0 for address in COUNTERS}
        self.flag_events = []
        self.frame = None
        self.last_accepted = None
        self.accepted = 0
        self.in_flight = []
        self.seed_queue = []
        self.waiting = []
        self.schedule = {}
        self.queue = []
        self.pending = []

    def note(self, cycle, text):
        self.trace.append((cycle, text))

    def _count(self, address, cycle, window=None):
        self.note(cycle, f"count {address:#04x}")
        self.counters[address] = min(0xFFFF, self.counters[address] + 1)
        if address in COUNTER_FLAG:
            self.flag_events.append((cycle, COUNTER_FLAG[address]))
        if window is not None:
            self.events.append((address, window[0], window[1], cycle))

    def _taken_list_open(self):
        frame = self.frame
        return bool(frame and frame["kind"] == "list" and frame["taken"] and not frame["discarded"])

    def idle(self, cycle):
        return int(not self._taken_list_open()
                   and all(last_word < cycle for last_word in self.in_flight))

    def _idle_edge(self, cycle):
        # idle would read 1 if the record word leaving in this cycle counted as sent
        return (not self._taken_list_open() and cycle in self.in_flight
                and all(last_word <= cycle for last_word in self.in_flight))

    # -----------------------------------------------------------------------
    # Clock edge
    # -----------------------------------------------------------------------

    def step(self, rst_n, trk0_valid=0, trk0_data=0, trk1_valid=0, trk1_data=0,
             jet_valid=0, jet_data=0):
        cycle = self.cycle

        if not rst_n:
            if not self.in_reset:
                self.in_reset = True
                self.reset_start = cycle
                self.note(cycle, "reset starts")
            # The reset reaches the output registers two edges after it is
            # sampled, so scheduled words still leave in the first two cycles.
            word = None
            if cycle - self.reset_start < RESET_REACH:
                word = self._emit(cycle)
                self._seed_cycle(cycle, 0, 0)
                self._enqueue(cycle)
            if cycle - self.reset_start == RESET_REACH - 1:
                self._clear()
            self._finish(cycle, word)
            return word

        if self.in_reset:
            length = cycle - self.reset_start
            if length < RESET_MIN:
                raise ModelError(f"reset of {length} cycles ends at cycle {cycle}")
            self.in_reset = False
            self.note(cycle, f"reset ends after {length} cycles")

        word = self._emit(cycle)
        if trk0_valid:
            self._word(cycle, 0, trk0_data)
        if trk1_valid:
            self._word(cycle, 1, trk1_data)
        self._seed_cycle(cycle, jet_valid, jet_data)
        self._enqueue(cycle)
        self._finish(cycle, word)
        return word

    def _finish(self, cycle, word):
        if word is not None:
            self.outputs.append((cycle, word))
        self.in_flight = [last_word for last_word in self.in_flight if last_word >= cycle]
        self.cycle = cycle + 1

    # -----------------------------------------------------------------------
    # Decision stream
    # -----------------------------------------------------------------------

    def _emit(self, cycle):
        if cycle in self.schedule:
            entry = self.schedule.pop(cycle)
            if isinstance(entry, dict):
                return self._header(cycle, entry)
            return entry
        if self.queue and self.queue[0]["eligible"] <= cycle:
            return self.queue.pop(0)["word"]
        return None

    def _header(self, cycle, record):
        if record["tables"] != (self.invsig, self.zcode, self.rows[:TREES], self.cuts):
            raise ModelError(f"tables changed under the jet accepted at {record['T']}")
        seed = record["seed"] if record["seed"] is not None else NO_SEED
        result = evaluate_jet(record["words"], self.invsig, self.zcode, self.cuts,
                              self.rows, seed, self.z0_window())
        record.update(result)

        flags = 0
        for event_cycle, bit in self.flag_events:
            if event_cycle <= cycle - FLAG_LAG:
                flags |= 1 << bit
        self.flag_events = [(event_cycle, bit) for event_cycle, bit in self.flag_events
                            if event_cycle > cycle - FLAG_LAG]
        if result["features"][6] == 0:
            flags |= 1 << FLAG_NO_VERTEX
        if len(result["tracks"]) < 2:
            flags |= 1 << FLAG_FEW_TRACKS
        if record["seed"] is None:
            flags |= 1 << FLAG_SEED_MISSING
        self.headers.append(cycle)

        header = KIND_HEADER << 30 | record["tag"] << 26 | (result["score"] & 0x1FFFF) << 9 | flags
        record.update({"header_cycle": cycle, "flags": flags, "header": header,
                       "body": body_words(result["features"])})
        for b, word in enumerate(record["body"]):
            self.schedule[cycle + 1 + b] = word
        return header

    def _queue_later(self, cycle, word, source):
        self.pending.append({"at": cycle + QUEUE_DELAY, "eligible": cycle + SEND_DELAY,
                             "word": word, "source": source, "cycle": cycle})

    def _enqueue(self, cycle):
        arriving = [entry for entry in self.pending if entry["at"] == cycle]
        self.pending = [entry for entry in self.pending if entry["at"] != cycle]
        for entry in arriving:
            if len(self.queue) >= QUEUE_DEPTH:
                self._count(READ_DROPS, cycle, (entry["cycle"], cycle))
            else:
                self.queue.append(entry)
                self.note(cycle, f"queued {entry['word']:#010x}")

    # -----------------------------------------------------------------------
    # Framing
    # -----------------------------------------------------------------------

    def _word(self, cycle, stream, word):
        kind = field(word, 63, 63)
        first = field(word, 62, 62)
        last = field(word, 61, 61)
        frame = self.frame

        if first:
            if frame is not None:
                self._break(cycle, frame)
            if kind == 0:
                self.frame = {"kind": "list", "taken": self.run, "discarded": False,
                              "tag": field(word, 60, 57), "words": [], "first": cycle}
                self._track(cycle, word)
            else:
                self.frame = {"kind": "packet", "stream": stream, "header": word,
                              "payload": [], "first": cycle}
            if last:
                self._close(cycle)
            return

        if frame is None:
            self._count(FRAME_DROPS, cycle)
            return

        if frame["kind"] == "packet":
            if stream != frame["stream"]:
                self._count(FRAME_DROPS, cycle)
                return
            if kind == 0:
                self._break(cycle, frame)
                return
            frame["payload"].append(word)
        else:
            if kind == 1:
                self._break(cycle, frame)
                return
            self._track(cycle, word)

        if last:
            self._close(cycle)

    def _break(self, cycle, frame):
        self.note(cycle, f"{frame['kind']} opened at {frame['first']} broken")
        self.frame = None
        if frame["kind"] == "packet":
            self._count(PACKET_DISCARDS, cycle)
        elif frame["taken"] and not frame["discarded"]:
            self._discard(cycle, frame, broken=1)

    def _track(self, cycle, word):
        frame = self.frame
        if frame["discarded"] or not field(word, 56, 56):
            return
        if len(frame["words"]) == MAX_TRACKS:
            if frame["taken"]:
                self._discard(cycle, frame, too_many=1)
            frame["discarded"] = True
            return
        frame["words"].append(word)

    def _close(self, cycle):
        frame = self.frame
        self.frame = None
        if frame["kind"] == "packet":
            self._packet(cycle, frame)
            return
        if not frame["taken"] or frame["discarded"]:
            return
        if self.last_accepted is not None and cycle - self.last_accepted < LIST_SPACING:
            self._discard(cycle, frame, too_close=1)
            return
        self._accept(cycle, frame)

    def _discard(self, cycle, frame, broken=0, too_many=0, too_close=0):
        self.note(cycle, f"list tag {frame['tag']} discarded: broken {broken} "
                         f"too_many {too_many} too_close {too_close}")
        frame["discarded"] = True
        self._count(LIST_DISCARDS, cycle)
        status = (KIND_STATUS << 30 | frame["tag"] << 26 | too_many << 25 | too_close << 24
                  | broken << 23 | len(frame["words"]) << 16 | self.counters[LIST_DISCARDS])
        self._queue_later(cycle, status, "status")

    # -----------------------------------------------------------------------
    # Accepted lists and seeds
    # -----------------------------------------------------------------------

    def _accept(self, cycle, frame):
        record = {"n": self.accepted, "T": cycle, "tag": frame["tag"],
                  "first": frame["first"], "words": list(frame["words"]), "seed": None,
                  "tables": (list(self.invsig), list(self.zcode), list(self.rows[:TREES]),
                             dict(self.cuts))}
        tracks = [load_track(decode_track(word), self.invsig, self.zcode)
                  for word in record["words"]]
        pairs = select_pairs([track["sig"] for track in tracks])
        record["pairs"] = len(pairs)
        record["fitted"] = sum(1 for i, j in pairs
                               if not z0_rejected(tracks[i], tracks[j], self.z0_window()))
        self.note(cycle, f"list {self.accepted} tag {frame['tag']} accepted with "
                         f"{len(tracks)} tracks, {record['pairs']} pairs, "
                         f"{record['fitted']} fitted")
        self.accepted += 1
        self.last_accepted = cycle
        self.records.append(record)
        self.waiting.append(record)
        self.in_flight.append(cycle + RECORD_HEADER_DELAY + RECORD_WORDS - 1)
        self.schedule[cycle + RECORD_HEADER_DELAY] = record

    def _match(self, cycle):
        for record in list(self.waiting):
            for seed in self.seed_queue:
                if seed["tag"] == record["tag"] and \
                        record["T"] - SEED_WINDOW <= seed["arrival"] <= record["T"] + SEED_WINDOW:
                    record["seed"] = seed
                    self.note(cycle, f"seed of {seed['arrival']} matches list {record['n']}")
                    self.seed_queue.remove(seed)
                    self.waiting.remove(record)
                    break

    def _seed_cycle(self, cycle, jet_valid, jet_data):
        held_before = len(self.seed_queue)
        self._match(cycle)

        for seed in [seed for seed in self.seed_queue
                     if seed["arrival"] + SEED_LIFETIME < cycle]:
            self.seed_queue.remove(seed)
            self._count(SEED_DROPS, cycle, (seed["arrival"] + SEED_LIFETIME, cycle))

        if jet_valid:
            seed = decode_seed(jet_data, cycle)
            wanted = any(seed["tag"] == record["tag"] and record["T"] - SEED_WINDOW <= cycle
                         for record in self.waiting)
            held = len(self.seed_queue)
            if (held_before >= SEED_QUEUE_DEPTH) != (held >= SEED_QUEUE_DEPTH) or \
                    (held >= SEED_QUEUE_DEPTH and wanted):
                self.conflicts.append((cycle, "seed arrives as the seed queue fills or frees"))
            if held >= SEED_QUEUE_DEPTH:
                self._count(SEED_DROPS, cycle, (cycle, cycle))
            else:
                self.seed_queue.append(seed)
            self._match(cycle)

        for record in [record for record in self.waiting
                       if record["T"] + SEED_WINDOW <= cycle]:
            self.waiting.remove(record)
            self._count(SEEDS_MISSING, cycle,
                        (record["T"] + SEED_WINDOW, record["T"] + RECORD_HEADER_DELAY))

    # -----------------------------------------------------------------------
    # Packets and registers
    # -----------------------------------------------------------------------

    def _packet(self, cycle, frame):
        header = frame["header"]
        write = field(header, 60, 60)
        space = field(header, 59, 58)
        address = field(header, 55, 44)
        data = field(header, 15, 0)
        payload = frame["payload"]
        row_write = write and space == SPACE_TREE
        if len(payload) != (10 if row_write else 0):
            self.note(cycle, f"packet with {len(payload)} payload words discarded")
            self._count(PACKET_DISCARDS, cycle)
            return
        self._access(cycle, write, space, address, data, payload)

    def z0_window(self):
        return self.cuts[Z0_WINDOW] if self.eco else None

    def _guarded(self, space, address):
        if space in (SPACE_TRACK, SPACE_TREE):
            return True
        return space == SPACE_CONTROL and (address in CUT_RESET or address == Z0_WINDOW)

    def _access(self, cycle, write, space, address, data, payload):
        guarded = self._guarded(space, address)
        if guarded:
            if not self.run and self._idle_edge(cycle):
                self.conflicts.append((cycle, "table or cut access in the cycle idle rises"))
            if self.run or not self.idle(cycle):
                self.note(cycle, f"access {write} {space} {address:#05x} refused")
                self._count(CFG_REFUSED, cycle)
                return
        self.note(cycle, f"access {write} {space} {address:#05x} data {data:#06x}")

        if space == SPACE_CONTROL:
            value = self._control(cycle, write, address, data)
        elif space == SPACE_TRACK:
            value = self._track_table(write, address, data)
        elif space == SPACE_TREE:
            value = self._tree_table(write, address, payload)
        else:
            value = 0

        if not write:
            word = KIND_READBACK << 30 | (space << 12 | address) << 16 | value
            self._queue_later(cycle, word, "readback")

    def _control(self, cycle, write, address, data):
        register = address if address >> 8 == 0 else None
        self.accesses.append((cycle, register, write))
        if register == CONTROL:
            if write:
                self.run = data & 1
            return self.run
        if register == STATUS:
            if self._idle_edge(cycle):
                self.conflicts.append((cycle, "STATUS access in the cycle idle rises"))
            return self.idle(cycle) | self.run << 1
        if register in COUNTERS:
            if write:
                self.counters[register] = 0
            return self.counters[register]
        if register in self.cut_reset:
            if write:
                self.cuts[register] = data & ((1 << self.cut_width[register]) - 1)
            return self.cuts[register]
        return 0

    def _track_table(self, write, address, data):
        if address >> 5:
            return 0
        table = self.zcode if address >> 4 else self.invsig
        index = address & 0xF
        if write:
            table[index] = data & (0xF if address >> 4 else 0xFF)
        if table[index] is None:
            raise ModelError(f"track table address {address:#x} read before it was written")
        return table[index]

    def _tree_table(self, write, address, payload):
        if write:
            if address >> 6 == 0:
                row = 0
                for p, word in enumerate(payload):
                    row |= (word & ((1 << 56) - 1)) << (56 * p)
                self.rows[address] = row & ((1 << 512) - 1)
            return 0
        if address >> 11:
            return 0
        row = self.rows[(address >> 5) & 0x3F]
        if row is None:
            raise ModelError(f"tree row {(address >> 5) & 0x3F} read before it was written")
        return (row >> (16 * (address & 0x1F))) & 0xFFFF

    # -----------------------------------------------------------------------
    # Order-free cases
    # -----------------------------------------------------------------------

    def order_free(self):
        """Accesses and headers whose expected value the order-free rules leave open."""
        found = list(self.conflicts)
        for cycle, register, _ in self.accesses:
            for address, low, high, source in self.events:
                if register == address and low <= cycle <= high:
                    found.append((cycle, f"register {address:#04x} accessed in "
                                         f"{low} .. {high} of an event at {source}"))
        # A dropped read is decided at its queue cycle, which is exact; the
        # wider window of its counter covers only counter reads.
        flag_events = [(COUNTER_FLAG[address], high if address == READ_DROPS else low, high, source)
                       for address, low, high, source in self.events if address in COUNTER_FLAG]
        for header in self.headers:
            for flag, low, high, source in flag_events:
                if low + FLAG_LAG - 1 < header <= high + FLAG_LAG - 1:
                    found.append((header, f"header flag {flag} of an event at {source} "
                                          f"may fall in {low} .. {high}"))
        return found


def run_stimulus(cycles, eco=False):
    """cycles: iterable of (rst_n, trk0_valid, trk0_data, trk1_valid, trk1_data, jet_valid, jet_data)."""
    model = Slice(eco)
    for inputs in cycles:
        model.step(*inputs)
    return model
