# ---------------------------------------------------------------------------
# test_model.py : self-checks of the btag_slice reference model
# ---------------------------------------------------------------------------

import math
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import btag_model as bm  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
RUNS = ("workload", "reset_mid", "reset_release", "config", "contract", "degenerate",
        "spacing", "idle", "overflow", "reset_write")
ECO_RUNS = ("z0_registers", "z0_cut", "z0_rate")
ECO_CHANGED = {"config": "z0_registers"}


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def check_direction(angle, radians, tolerance=3):
    sn, cs = bm.direction(angle)
    want_sn = 2047 * math.sin(radians)
    want_cs = 2047 * math.cos(radians)
    assert abs(sn - want_sn) <= tolerance and abs(cs - want_cs) <= tolerance, \
        f"direction({angle}) = ({sn}, {cs}), wanted about ({want_sn:.1f}, {want_cs:.1f})"


def straight_track(vx, vy, heading):
    d0 = -vx * math.sin(heading) + vy * math.cos(heading)
    return {"d0": round(d0), "z0": 0, "phi": round(heading * 2048), "curv": 0, "tanl": 0}


def check_vertex(vertex, headings, found_vertex=None, tolerance=4):
    tables = ([16] * 16, [3] * 16)
    track1, track2 = (bm.load_track(straight_track(*vertex, heading), *tables)
                      for heading in headings)
    fit = bm.fit_pair(track1, track2, cut_dmin=16)
    found = found_vertex or (fit["vx"], fit["vy"])
    assert fit["nov"] == 0, f"tracks at {headings} rad flagged parallel"
    assert abs(found[0] - vertex[0]) <= tolerance and abs(found[1] - vertex[1]) <= tolerance, \
        f"fit gives {found}, tracks come from {vertex}"


def check_score(inputs, walks, leaves_by_hand):
    nodes = [(0, 100)] * 15
    nodes[0] = (1, 500)
    nodes[2] = (0, 49)
    nodes[5] = (3, 7)
    nodes[12] = (12, 0)
    rows = []
    for t in range(bm.TREES):
        leaves = [((t * 37 + 11 * l) % 4095) - 2047 for l in range(16)]
        rows.append(bm.tree_row(nodes, leaves, spare=0xFFFFF))
    score, found = bm.score_jet(rows, inputs)
    leaf_numbers = [walk["leaf"] for walk in found]
    assert leaf_numbers == walks, f"walks reach leaves {sorted(set(leaf_numbers))}, not {walks[0]}"
    assert score == sum(leaves_by_hand), f"score {score}, leaves chosen by hand sum to {sum(leaves_by_hand)}"


def check_pair_order(sigs, order):
    found = bm.select_pairs(sigs)
    assert found == order, f"pair order {found}, wanted {order}"


def check_port_timing(read_cycles, dropped):
    """A jet's record and reads in the cycles given, against the port rules."""
    cycles = [(0,) + (0,) * 6] * 10
    for index in range(16):
        cycles.append((1, 1, bm.config_word(1, 1, index, 20), 1, bm.config_word(1, 1, 16 + index, 2), 0, 0))
    row = bm.tree_row([(0, 0)] * 15, [1] * 16)
    for t in range(bm.TREES):
        cycles.append((1, 1, bm.config_word(1, 2, t, last=0), 0, 0, 0, 0))
        cycles += [(1, 1, word, 0, 0, 0, 0) for word in bm.payload_words(row)]
    cycles.append((1, 1, bm.config_word(1, 0, bm.CONTROL, 1), 0, 0, 0, 0))
    start = len(cycles)
    tracks = [bm.track_word(5, d0=40 * t, phi=60 * t, curv=9, first=t == 0, last=t == 3)
              for t in range(4)]
    cycles += [(1, 1, word, 0, 0, 0, 0) for word in tracks]
    end = len(cycles) - 1
    while len(cycles) < end + 140:
        cycle = len(cycles) - start
        read = bm.config_word(0, 0, bm.CONTROL) if cycle in read_cycles else 0
        cycles.append((1, 1 if read else 0, read, 0, 0, 0, 0))
    model = bm.run_stimulus(cycles)

    record = [(cycle, word) for cycle, word in model.outputs if word >> 30 in (0, 1)]
    assert [cycle - end for cycle, _ in record] == [130, 131, 132, 133, 134], \
        f"record words at T + {[cycle - end for cycle, _ in record]}"
    flags = 1 << bm.FLAG_SEED_MISSING | (1 << bm.FLAG_READ_DROP if dropped else 0)
    assert record[0][1] & 0x1FF == flags, f"header flags {record[0][1] & 0x1FF:#05x}, wanted {flags:#05x}"
    sent = [cycle - start for cycle, word in model.outputs if word >> 30 == bm.KIND_READBACK]
    kept = [cycle for cycle in sorted(read_cycles) if cycle not in dropped]
    wanted = []
    for cycle in kept:
        slot = max(cycle + 8, wanted[-1] + 1 if wanted else 0)
        while slot + start in {c for c, _ in record}:
            slot += 1
        wanted.append(slot)
    assert sent == wanted, f"readback words at {sent}, wanted {wanted}"
    assert model.counters[bm.READ_DROPS] == len(dropped), \
        f"READ_DROPS {model.counters[bm.READ_DROPS]}, wanted {len(dropped)}"


def prologue(cuts=()):
    """Reset, both track tables, 24 tree rows of leaf 1 and the cuts given, with run still 0."""
    cycles = [(0,) + (0,) * 6] * 10
    for index in range(16):
        cycles.append((1, 1, bm.config_word(1, 1, index, 20), 1, bm.config_word(1, 1, 16 + index, 2), 0, 0))
    row = bm.tree_row([(0, 0)] * 15, [1] * 16)
    for t in range(bm.TREES):
        cycles.append((1, 1, bm.config_word(1, 2, t, last=0), 0, 0, 0, 0))
        cycles += [(1, 1, word, 0, 0, 0, 0) for word in bm.payload_words(row)]
    for address, value in cuts:
        cycles.append((1, 1, bm.config_word(1, 0, address, value), 0, 0, 0, 0))
    return cycles


def config_cycle(write, address, data=0):
    return (1, 1, bm.config_word(write, 0, address, data), 0, 0, 0, 0)


def readbacks(model, address):
    return [word & 0xFFFF for _, word in model.outputs
            if word >> 30 == bm.KIND_READBACK and (word >> 16) & 0x3FFF == address]


def z0_tracks(z0s):
    """Straight tracks from (400, -300) with the z0 fields given, loaded with flat tables."""
    tables = ([16] * 16, [3] * 16)
    headings = [0.3 - 0.6 * t / max(1, len(z0s) - 1) for t in range(len(z0s))]
    tracks = []
    for heading, z0 in zip(headings, z0s):
        track = straight_track(400, -300, heading)
        track["z0"] = z0
        tracks.append(bm.load_track(track, *tables))
    return tracks


def check_z0_pair(z0_1, z0_2, window, rejected):
    cuts = {bm.CUT_CHI2: 0x7FFF, bm.CUT_DMIN: 16, bm.CUT_RMIN: 30}
    tracks = z0_tracks([z0_1, z0_2])
    fits, ranked = bm.jet_fits(tracks, cuts, window)
    base_fits, base_ranked = bm.jet_fits(tracks, cuts)
    assert len(base_ranked) == 1, f"pair ({z0_1}, {z0_2}) has no vertex without the cut"
    assert fits[0]["rejected"] == rejected, \
        f"pair ({z0_1}, {z0_2}) at window {window}: rejected {fits[0]['rejected']}, wanted {rejected}"
    assert len(ranked) == (0 if rejected else 1), f"pair ({z0_1}, {z0_2}) ranked {len(ranked)}"
    if not rejected:
        assert (fits[0]["vx"], fits[0]["vy"], fits[0]["chi2"]) == \
            (base_fits[0]["vx"], base_fits[0]["vy"], base_fits[0]["chi2"]), "kept pair fitted differently"


def check_all_rejected(z0s, window):
    """A jet whose every pair is rejected: no vertex, and the base revision has some."""
    cycles = prologue([(bm.CUT_CHI2, 0x7FFF), (bm.Z0_WINDOW, window)])
    cycles.append(config_cycle(1, bm.CONTROL, 1))
    tracks = [bm.track_word(7, d0=40 * t, z0=z0, phi=300 - 60 * t, curv=9, first=t == 0,
                            last=t == len(z0s) - 1) for t, z0 in enumerate(z0s)]
    end = len(cycles) + len(tracks) - 1
    cycles += [(1, 1, word, 0, 0, 0, 0) for word in tracks]
    cycles += [(1,) + (0,) * 6] * 140
    eco = bm.run_stimulus(cycles, eco=True)
    base = bm.run_stimulus(cycles)
    record = [word for cycle, word in eco.outputs if cycle >= end + 130 and word >> 30 in (0, 1)]
    base_record = [word for cycle, word in base.outputs if cycle >= end + 130 and word >> 30 in (0, 1)]
    assert len(record) == 5, f"{len(record)} record words"
    assert record[1:4] == [0x40000000] * 3, f"body words {[hex(word) for word in record[1:4]]}"
    assert record[4] & 0x7FFF == 0 and record[4] >> 15 == base_record[4] >> 15, \
        f"body word 3 is {record[4]:#010x}, base {base_record[4]:#010x}"
    flags = record[0] & 0x1FF
    assert flags == 1 << bm.FLAG_NO_VERTEX | 1 << bm.FLAG_SEED_MISSING, f"header flags {flags:#05x}"
    assert base_record[4] & 0x7FFF > 0, "the base revision finds no vertex either"
    assert eco.records[0]["fitted"] == 0 and base.records[0]["fitted"] == base.records[0]["pairs"]


def read_hex(path):
    with open(path) as lines:
        return [int(line, 16) for line in lines if line.strip()]


def check_leading_part(name, part):
    """The ECO run starts with the whole stimulus of the base run."""
    stimulus = read_hex(os.path.join(CASES, f"{name}.stim.hex"))
    lead = read_hex(os.path.join(CASES, f"{part}.stim.hex"))
    assert stimulus[0] > lead[0] and stimulus[1:lead[0] + 1] == lead[1:], \
        f"{name} does not start with the stimulus of {part}"


def check_committed_run(name, stim_path=None, eco=False):
    """The committed expected words are those of the model for the committed stimulus."""
    stimulus = read_hex(stim_path or os.path.join(CASES, f"{name}.stim.hex"))
    expected = read_hex(os.path.join(CASES, f"{name}.exp.hex"))
    assert stimulus[0] == len(stimulus) - 1, f"{name}: cycle count {stimulus[0]} in line 0"
    model = bm.Slice(eco)
    for line in stimulus[1:]:
        control = line >> 160
        model.step(control >> 3 & 1,
                   control >> 2 & 1, line >> 96 & (1 << 64) - 1,
                   control >> 1 & 1, line >> 32 & (1 << 64) - 1,
                   control & 1, line & 0xFFFFFFFF)
    found = [cycle << 32 | word for cycle, word in model.outputs] + [0xFFFFFFFF00000000]
    for line, (mine, theirs) in enumerate(zip(found, expected)):
        assert mine == theirs, f"{name}: line {line} of the file is {theirs:016X}, the model gives {mine:016X}"
    assert len(found) == len(expected), f"{name}: {len(found)} words from the model, {len(expected)} in the file"


# ---------------------------------------------------------------------------
# Tests
# ---------------------------------------------------------------------------

def test_direction_table():
    check_direction(0, 0.0, tolerance=0)
    check_direction(-2048, -1.0)
    check_direction(2047, 2047 / 2048)
    check_direction(1000, 1000 / 2048)


def test_straight_tracks_vertex():
    check_vertex((400, -300), (0.3, -0.2))
    check_vertex((-900, 1200), (0.9, -0.3))
    check_vertex((60, 40), (-0.5, 0.4))


def test_score_sum():
    # x1 = 600 > 500 goes right to node 2, x0 = 50 > 49 right to node 6,
    # x0 > 100 fails so left to node 13, x0 <= 100 left to node 27: leaf 12
    inputs = [50, 600, 0, 0] + [0] * 12
    leaves = [((t * 37 + 11 * 12) % 4095) - 2047 for t in range(bm.TREES)]
    check_score(inputs, [12] * bm.TREES, leaves)
    # x1 = 9 <= 500 left to node 1, x0 = 500 > 100 right to node 4, then
    # node 10 and node 22 with x0 > 100: leaf 7
    inputs = [500, 9] + [0] * 14
    leaves = [((t * 37 + 11 * 7) % 4095) - 2047 for t in range(bm.TREES)]
    check_score(inputs, [7] * bm.TREES, leaves)


def test_pair_order():
    check_pair_order([10, 30, 30, 20],
                     [(1, 2), (1, 3), (2, 3), (0, 1), (0, 2), (0, 3)])
    check_pair_order([5] * 7, [(i, j) for i in range(7) for j in range(i + 1, 7)][:16])
    check_pair_order([0, 0, 9, 0, 0, 0, 0, 0],
                     [(0, 2), (1, 2), (2, 3), (2, 4), (2, 5), (2, 6), (2, 7), (0, 1),
                      (0, 3), (0, 4), (0, 5), (0, 6), (0, 7), (1, 3), (1, 4), (1, 5)])


def test_port_timing():
    check_port_timing({6, 20}, set())
    # five reads in a row: the fifth finds four waiting and is dropped
    check_port_timing({30, 31, 32, 33, 34}, {34})
    # reads that wait out a record leave after it
    check_port_timing({125, 126}, set())


def test_committed_runs():
    for name in RUNS:
        check_committed_run(name)


def test_committed_eco_runs():
    for name in ECO_RUNS:
        check_committed_run(name, eco=True)


def test_base_runs_on_eco():
    for name in RUNS:
        if name in ECO_CHANGED:
            check_leading_part(ECO_CHANGED[name], name)
        else:
            check_committed_run(name, eco=True)


def test_z0_cut_pairs():
    for window in (0, 1, 37, 255):
        check_z0_pair(100, 100 + window, window, False)
        check_z0_pair(100 + window, 100, window, False)
        check_z0_pair(100, 101 + window, window, True)
        check_z0_pair(101 + window, 100, window, True)
    check_z0_pair(-4096, 4095, 255, True)
    check_z0_pair(4095, -4096, 255, True)
    check_z0_pair(4095, -1, 255, True)
    check_z0_pair(-4096, -3841, 255, False)
    check_z0_pair(4095, 4095, 0, False)


def test_z0_all_rejected():
    check_all_rejected([0, 300, 600, 900], 255)
    check_all_rejected([5, 6], 0)


def test_z0_window_register():
    cycles = prologue()
    cycles.append(config_cycle(0, bm.Z0_WINDOW))
    cycles.append(config_cycle(1, bm.Z0_WINDOW, 0x1234))
    cycles.append(config_cycle(0, bm.Z0_WINDOW))
    cycles.append(config_cycle(1, bm.CONTROL, 1))
    cycles.append(config_cycle(1, bm.Z0_WINDOW, 0x0077))
    cycles.append(config_cycle(0, bm.Z0_WINDOW))
    cycles.append(config_cycle(0, bm.CFG_REFUSED))
    cycles += [(1,) + (0,) * 6] * 20
    eco = bm.run_stimulus(cycles, eco=True)
    base = bm.run_stimulus(cycles)
    assert readbacks(eco, bm.Z0_WINDOW) == [0xFF, 0x34], f"ECO reads {readbacks(eco, bm.Z0_WINDOW)}"
    assert readbacks(base, bm.Z0_WINDOW) == [0, 0], f"base reads {readbacks(base, bm.Z0_WINDOW)}"
    for model in (eco, base):
        assert readbacks(model, bm.CFG_REFUSED) == [2], f"CFG_REFUSED {readbacks(model, bm.CFG_REFUSED)}"


def test_checks_fail_on_wrong_input():
    wrong = [
        lambda: check_direction(2047, -1.0),
        lambda: check_vertex((400, -300), (0.3, -0.2), found_vertex=(412, -300)),
        lambda: check_vertex((400, -300), (0.3, 0.3)),
        lambda: check_score([50, 600] + [0] * 14, [12] * bm.TREES, [0] * bm.TREES),
        lambda: check_score([500, 600] + [0] * 14, [12] * bm.TREES,
                            [((t * 37 + 11 * 12) % 4095) - 2047 for t in range(bm.TREES)]),
        lambda: check_pair_order([10, 30, 30, 20],
                                 [(1, 2), (2, 3), (1, 3), (0, 1), (0, 2), (0, 3)]),
        lambda: check_port_timing({30, 31, 32, 33, 34}, set()),
        lambda: check_committed_run("overflow", os.path.join(CASES, "idle.stim.hex")),
        lambda: check_committed_run("z0_cut"),
        lambda: check_committed_run("z0_registers"),
        lambda: check_leading_part("z0_registers", "idle"),
        lambda: check_leading_part("z0_cut", "config"),
        lambda: check_z0_pair(100, 137, 37, True),
        lambda: check_z0_pair(4095, -4096, 255, False),
        lambda: check_all_rejected([0, 255], 255),
    ]
    for number, case in enumerate(wrong):
        try:
            case()
        except AssertionError:
            continue
        raise AssertionError(f"check {number} passed on a wrong input")


if __name__ == "__main__":
    failures = 0
    for name, test in sorted((name, value) for name, value in globals().items()
                             if name.startswith("test_")):
        try:
            test()
            print(f"PASS {name}")
        except AssertionError as error:
            failures += 1
            print(f"FAIL {name}: {error}")
    print(f"{failures} failed")
    sys.exit(1 if failures else 0)
