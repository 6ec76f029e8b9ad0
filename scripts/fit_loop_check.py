#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# fit_loop_check.py : register count around the fit lane's loops
# ---------------------------------------------------------------------------

import argparse
import collections
import json
import math
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
WORK = os.path.join(ROOT, "build", "clock", "fit_loop")
LIMIT = 16
SOURCES = ["clock_gate.sv", "sram_128x64.sv", "direction_rom.sv", "direction_table.sv",
           "reciprocal.sv", "fit_lane.sv"]
# Port directions of the clock gate and the bank macro
LIBRARIES = ["asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib", "fakeram7_128x64.lib"]

# Pins that carry a clock, not data
CLOCK_PINS = {"C", "CLK", "clk"}

# A register of the vertex estimate, which names the fit loop
ESTIMATE = "vx_pipe"

# Registers searched for a cycle in a loop without a common stage count
SAMPLE = 32


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
def synthesize(rtl_dir, work):
    if shutil.which("yosys") is None:
        raise CheckError("yosys is not on the path")
    library_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    os.makedirs(work, exist_ok=True)
    lines = []
    for name in LIBRARIES:
        path = os.path.join(library_dir, name)
        if not os.path.isfile(path):
            raise CheckError(f"missing library {path}")
        lines.append(f"read_liberty -lib {path}")
    sources = []
    for name in SOURCES:
        path = os.path.join(rtl_dir, name)
        if not os.path.isfile(path):
            raise CheckError(f"missing source {path}")
        sources.append(path)
    netlist = os.path.join(work, "fit_lane.json")
    lines += [f"read_slang --top fit_lane {' '.join(sources)}",
              "hierarchy -top fit_lane",
              "proc", "flatten", "opt_clean", "memory", "techmap", "opt -fast",
              f"write_json {netlist}"]
    script = os.path.join(work, "fit_lane.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log = os.path.join(work, "yosys.log")
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-l", log, script], env=environment,
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        raise CheckError(f"yosys failed (exit {result.returncode}, see {log}): {result.stderr.strip()[-400:]}")
    return netlist


# ---------------------------------------------------------------------------
# Cell graph
# ---------------------------------------------------------------------------
def kind_of(cell_type):
    if cell_type.startswith("$_") and ("DFF" in cell_type or "DLATCH" in cell_type):
        return "register"
    if cell_type.startswith("fakeram7_"):
        return "register"
    if cell_type.startswith("ICG"):
        return "clock"
    if cell_type == "$check":
        return "sink"
    if re.fullmatch(r"\$_(NOT|BUF|AND|NAND|OR|NOR|XOR|XNOR|ANDNOT|ORNOT|MUX|NMUX|AOI3|OAI3|AOI4|OAI4)_", cell_type):
        return "logic"
    raise CheckError(f"cell type {cell_type} is not classified")


def read_graph(netlist):
    with open(netlist) as handle:
        design = json.load(handle)
    module = design["modules"].get("fit_lane")
    if module is None:
        raise CheckError("fit_lane is not in the netlist")

    names = list(module["cells"])
    kinds = []
    driver = {}
    for index, name in enumerate(names):
        cell = module["cells"][name]
        kinds.append(kind_of(cell["type"]))
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    if isinstance(bit, int):
                        driver[bit] = index

    successors = [set() for _ in names]
    for index, name in enumerate(names):
        cell = module["cells"][name]
        if kinds[index] == "clock":
            continue
        for pin, direction in cell["port_directions"].items():
            if direction != "input" or (kinds[index] == "register" and pin in CLOCK_PINS):
                continue
            for bit in cell["connections"][pin]:
                if isinstance(bit, int) and bit in driver:
                    successors[driver[bit]].add(index)

    # Readable register names from the nets that their outputs drive
    bit_name = {}
    for net, entry in module["netnames"].items():
        if entry.get("hide_name"):
            continue
        for bit in entry["bits"]:
            if isinstance(bit, int):
                bit_name.setdefault(bit, net)
    labels = []
    for index, name in enumerate(names):
        label = name
        if kinds[index] == "register":
            cell = module["cells"][name]
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        if bit in bit_name:
                            label = bit_name[bit]
        labels.append(re.sub(r"\s*\[.*$", "", label).lstrip("\\"))
    return names, kinds, successors, labels


# ---------------------------------------------------------------------------
# Strongly connected components
# ---------------------------------------------------------------------------
def components(successors):
    count = len(successors)
    order = [0] * count
    low = [0] * count
    seen = [False] * count
    on_stack = [False] * count
    stack = []
    found = []
    counter = 1
    for start in range(count):
        if seen[start]:
            continue
        work = [(start, iter(successors[start]))]
        seen[start] = True
        order[start] = low[start] = counter
        counter += 1
        stack.append(start)
        on_stack[start] = True
        while work:
            node, edges = work[-1]
            advanced = False
            for nxt in edges:
                if not seen[nxt]:
                    seen[nxt] = True
                    order[nxt] = low[nxt] = counter
                    counter += 1
                    stack.append(nxt)
                    on_stack[nxt] = True
                    work.append((nxt, iter(successors[nxt])))
                    advanced = True
                    break
                if on_stack[nxt]:
                    low[node] = min(low[node], order[nxt])
            if advanced:
                continue
            work.pop()
            if work:
                parent = work[-1][0]
                low[parent] = min(low[parent], low[node])
            if low[node] == order[node]:
                members = []
                while True:
                    member = stack.pop()
                    on_stack[member] = False
                    members.append(member)
                    if member == node:
                        break
                if len(members) > 1 or node in successors[node]:
                    found.append(members)
    return found


# ---------------------------------------------------------------------------
# Loop length of one component
# ---------------------------------------------------------------------------
# An edge leaving a register weighs one cycle. The period is the greatest
# common divisor of all cycle weights. A loop of stages is regular when its
# shortest cycle equals the period, so that every path around it crosses the
# same number of registers.
def distances(root, members, successors, kinds):
    inside = set(members)
    distance = {root: 0}
    queue = collections.deque([root])
    while queue:
        node = queue.popleft()
        weight = 1 if kinds[node] == "register" else 0
        for nxt in successors[node]:
            if nxt not in inside:
                continue
            candidate = distance[node] + weight
            if nxt not in distance or candidate < distance[nxt]:
                distance[nxt] = candidate
                if weight:
                    queue.append(nxt)
                else:
                    queue.appendleft(nxt)
    return distance


def single_register_cycle(register, inside, successors, kinds):
    seen = set()
    todo = [node for node in successors[register] if node in inside]
    while todo:
        node = todo.pop()
        if node == register:
            return True
        if node in seen or kinds[node] == "register":
            continue
        seen.add(node)
        todo.extend(nxt for nxt in successors[node] if nxt in inside)
    return False


def measure(members, successors, kinds):
    registers = [node for node in members if kinds[node] == "register"]
    if not registers:
        raise CheckError("a combinational loop has no register")
    inside = set(members)
    root = registers[0]
    potential = distances(root, members, successors, kinds)
    period = 0
    for node in members:
        weight = 1 if kinds[node] == "register" else 0
        for nxt in successors[node]:
            if nxt in inside:
                period = math.gcd(period, potential[node] + weight - potential[nxt])
    if period == 0:
        raise CheckError("a loop has no register on one of its cycles")

    # Every cycle passes through each residue class of the potential, so
    # the shortest cycle is found from the smallest class alone. With a
    # period of one that class is every register. Such a loop is regular
    # only with a one-register cycle, and otherwise a sample of registers is
    # searched, so the figure is a cycle found and not the shortest.
    classes = collections.defaultdict(list)
    for node in registers:
        classes[potential[node] % period].append(node)
    sources = min(classes.values(), key=len)
    if period == 1:
        if any(single_register_cycle(node, inside, successors, kinds) for node in registers):
            return len(registers), period, 1
        sources = sources[:SAMPLE]
    shortest = None
    for source in sources:
        reach = distances(source, members, successors, kinds)
        for node in members:
            if source in successors[node] and node in reach:
                weight = reach[node] + (1 if kinds[node] == "register" else 0)
                if weight > 0 and (shortest is None or weight < shortest):
                    shortest = weight
    return len(registers), period, shortest


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------
def check(rtl_dir, work, limit):
    print(f"fit_loop_check: synthesizing fit_lane from {rtl_dir}")
    names, kinds, successors, labels = read_graph(synthesize(rtl_dir, work))
    registers = sum(1 for kind in kinds if kind == "register")
    if registers == 0:
        raise CheckError("the netlist holds no register")
    loops = components(successors)
    print(f"fit_loop_check: {len(names)} cells, {registers} registers, {len(loops)} loops")
    if not loops:
        raise CheckError("fit_lane has no register loop")

    rows = []
    for members in loops:
        count, period, shortest = measure(members, successors, kinds)
        groups = collections.Counter(labels[node] for node in members if kinds[node] == "register")
        rows.append((count, period, shortest, groups))
    rows.sort(key=lambda row: -row[0])

    print(f"  {'registers':>9} {'period':>6} {'shortest':>8}  registers on the loop")
    failures = 0
    for count, period, shortest, groups in rows:
        listed = ", ".join(name for name, _ in groups.most_common(6))
        if len(groups) > 6:
            listed += f" and {len(groups) - 6} more"
        print(f"  {count:>9} {period:>6} {shortest:>8}  {listed}")
        if shortest != period:
            print(f"FAIL fit loop: paths around the loop of {listed} cross different numbers of registers "
                  f"(period {period}, a cycle of {shortest} found)")
            failures += 1
        elif period > limit:
            print(f"FAIL fit loop: {period} cycles around the loop of {listed} (limit {limit})")
            failures += 1

    # The fit loop is the one that carries the vertex estimate
    fit = [row for row in rows if ESTIMATE in row[3]]
    if len(fit) != 1:
        raise CheckError(f"{len(fit)} loops hold {ESTIMATE} registers")
    count, period, shortest, groups = fit[0]
    regular = shortest == period
    if regular:
        print(f"FIGURE fit_loop_cycles {period}")
        print(f"FIGURE fit_loop_registers {count}")
    if failures:
        print(f"FAIL fit loop: {failures} loops miss (limit {limit} cycles)")
        return False, period, regular
    print(f"PASS fit loop: {period} cycles (limit {limit}), {len(rows)} loops regular")
    return True, period, regular


# ---------------------------------------------------------------------------
# Damaged copies
# ---------------------------------------------------------------------------
# Each copy adds one register where the new estimate leaves FIT16 for FIT1.
# The first delays both coordinates, so every path gains a stage. The second
# delays vx only, so the loop's paths no longer agree.
DAMAGE = {
    "extra_stage": [
        ("  assign vx_start   = first_pass ? 14'sd0 : vx_pipe[FIT16];\n"
         "  assign vy_start   = first_pass ? 14'sd0 : vy_pipe[FIT16];\n",
         "  logic signed [13:0] vx_late;\n"
         "  logic signed [13:0] vy_late;\n"
         "  always_ff @(posedge lane_clk) begin\n"
         "    vx_late <= vx_pipe[FIT16];\n"
         "    vy_late <= vy_pipe[FIT16];\n"
         "  end\n"
         "  assign vx_start   = first_pass ? 14'sd0 : vx_late;\n"
         "  assign vy_start   = first_pass ? 14'sd0 : vy_late;\n")],
    "uneven_stage": [
        ("  assign vx_start   = first_pass ? 14'sd0 : vx_pipe[FIT16];\n",
         "  logic signed [13:0] vx_late;\n"
         "  always_ff @(posedge lane_clk) begin\n"
         "    vx_late <= vx_pipe[FIT16];\n"
         "  end\n"
         "  assign vx_start   = first_pass ? 14'sd0 : vx_late;\n")],
}


def damaged_copy(case):
    target = os.path.join(WORK, case, "rtl")
    os.makedirs(target, exist_ok=True)
    for name in SOURCES:
        shutil.copy(os.path.join(ROOT, "rtl", name), target)
    path = os.path.join(target, "fit_lane.sv")
    with open(path) as handle:
        text = handle.read()
    for old, new in DAMAGE[case]:
        if text.count(old) != 1:
            raise CheckError(f"damage {case} finds no unique place in fit_lane.sv")
        text = text.replace(old, new)
    with open(path, "w") as handle:
        handle.write(text)
    return target


# Each run must fail, and with the loop it was built to show: the design's
# own 16 cycles against a limit of 15, then 17 cycles, then no common count.
def self_test():
    runs = [("limit 15", os.path.join(ROOT, "rtl"), os.path.join(WORK, "limit_15"), 15, (16, True)),
            ("extra_stage", damaged_copy("extra_stage"), os.path.join(WORK, "extra_stage"), LIMIT, (17, True)),
            ("uneven_stage", damaged_copy("uneven_stage"), os.path.join(WORK, "uneven_stage"), LIMIT, (1, False))]
    rejected = 0
    for label, rtl_dir, work, limit, expected in runs:
        print(f"fit_loop_check: self-test {label}")
        passed, period, regular = check(rtl_dir, work, limit)
        if not passed and (period, regular) == expected:
            print(f"selftest: {label} rejected")
            rejected += 1
        else:
            print(f"selftest: {label} NOT rejected as expected (period {period}, regular {regular})")
    return rejected == len(runs)


def main():
    parser = argparse.ArgumentParser(description="register count around the fit lane's loops")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--limit", type=int, default=LIMIT)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    try:
        if arguments.self_test:
            passed = self_test()
        else:
            passed = check(os.path.abspath(arguments.rtl), os.path.join(WORK, "design"), arguments.limit)[0]
    except CheckError as error:
        print(f"FAIL fit loop: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
