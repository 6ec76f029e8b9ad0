#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cone_patch.py : changed register cones, ECO netlist to base
# ---------------------------------------------------------------------------

# A net of an ECO cone that z3 proves equal to a base net, or to its
# complement, is taken from the base. Candidates come from simulating both
# netlists on the same random register states, ports and macro outputs.

import argparse
import gzip
import random
import re
import subprocess
import sys

WIDTH = 16384
RARE = 16


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            cell = None
            pin = None
            for line in file:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = {"pins": {}, "sequential": False}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pin = {"direction": None, "function": None}
                    cell["pins"][match.group(2)] = pin
                    continue
                if re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                    cell["sequential"] = True
                    continue
                if pin is None:
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin["direction"] is None:
                    pin["direction"] = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin["function"] is None:
                    pin["function"] = match.group(1)
    return cells


def parse_function(text, inputs):
    """Liberty expression to a tree of ('and'|'or'|'xor', a, b), ('not', a),
    ('pin', index) and ('const', bit)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!'*&+|^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = ("not", primary())
        elif token == "(":
            value = expression()
            take()
        elif token in ("0", "1"):
            value = ("const", int(token))
        else:
            if token not in inputs:
                raise ValueError("unknown pin %s in %s" % (token, text))
            value = ("pin", inputs.index(token))
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def product():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = ("and", value, primary())
        return value

    def xor():
        value = product()
        while peek() == "^":
            take()
            value = ("xor", value, product())
        return value

    def expression():
        value = xor()
        while peek() in ("+", "|"):
            take()
            value = ("or", value, xor())
        return value

    return expression()


def python_text(tree):
    kind = tree[0]
    if kind == "pin":
        return "v[%d]" % tree[1]
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return "(~%s & M)" % python_text(tree[1])
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s %s %s)" % (python_text(tree[1]), operator, python_text(tree[2]))


def smt_text(tree, arguments):
    kind = tree[0]
    if kind == "pin":
        return arguments[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return "(not %s)" % smt_text(tree[1], arguments)
    return "(%s %s %s)" % (kind, smt_text(tree[1], arguments), smt_text(tree[2], arguments))


# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        parts = re.findall(r"\\\S+\s|[^,{}\s]+", text[1:-1])
        return [net_name(part) for part in parts][::-1]
    return [net_name(text)]


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    inputs = []
    outputs = []
    cells = {}
    aliases = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if match:
            kind, _, high, low, name = match.groups()
            names = [name] if high is None else [
                "%s[%d]" % (name, bit) for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            (inputs if kind == "input" else outputs).extend(names)
            continue
        if statement.startswith(("wire", "module", "endmodule", "reg")):
            continue
        match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
        if match:
            aliases.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = re.match(r"([A-Za-z]\w*)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            raise ValueError("%s: unparsed statement: %s" % (path, statement[:120]))
        master, name, body = match.groups()
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+\s)*)\)", body):
            if connection.strip():
                pins[pin] = split_bits(connection)
        cells[net_name(name)] = (master, pins)
    return inputs, outputs, cells, aliases


def matches(name, pattern):
    """Glob with '*' alone, so that brackets in names are literal."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
class Design:
    def __init__(self, path, liberty, values):
        self.inputs, self.outputs, self.cells, aliases = read_netlist(path)
        self.liberty = liberty
        self.driver = {}
        self.loads = {}
        self.functions = {}
        for name in [name for name, (master, pins) in self.cells.items() if master not in liberty and not pins]:
            del self.cells[name]
        for name, (master, pins) in self.cells.items():
            if master not in liberty:
                raise ValueError("%s: master %s of %s is in no Liberty file" % (path, master, name))
            library = liberty[master]
            for pin, nets in pins.items():
                direction = library["pins"].get(pin, {}).get("direction")
                for bit, net in enumerate(nets):
                    if direction == "output":
                        self.driver[net] = (name, pin, bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        self.alias = {}
        for left, right in aliases:
            self.alias[left] = right
        self.values = values
        self.cache = {}

    def is_register(self, name):
        master = self.cells[name][0]
        return self.liberty[master]["sequential"] and not master.startswith("ICG")

    def source(self, key):
        # Half of the patterns set each source with probability 1/2, a
        # quarter with 1/4 and a quarter with 3/4, so that decodes of
        # mostly-zero and mostly-one values are seen as well.
        if key not in self.values:
            half = WIDTH // 2
            quarter = WIDTH // 4
            even = random.getrandbits(half)
            low = random.getrandbits(quarter) & random.getrandbits(quarter)
            high = random.getrandbits(quarter) | random.getrandbits(quarter)
            self.values[key] = even | (low << half) | (high << (half + quarter))
        return self.values[key]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            library = self.liberty[master]
            text = library["pins"][pin]["function"]
            if text is None or library["sequential"]:
                self.functions[key] = None
            else:
                names = [name for name, data in library["pins"].items() if data["direction"] == "input"]
                tree = parse_function(text, names)
                self.functions[key] = (names, eval("lambda v, M: " + python_text(tree)), tree)
        return self.functions[key]

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def leaf(self, net):
        """Source key of a net that starts a cone, None for a gate output."""
        net = self.resolve(net)
        if re.match(r"1'[bh][01]$", net):
            return "constant:" + net[-1]
        if net not in self.driver:
            return "port:" + net if net in self.inputs else "constant:0"
        name, pin, bit = self.driver[net]
        master = self.cells[name][0]
        if self.function(master, pin) is None:
            if self.is_register(name):
                return "register:" + register_key(name) + ("" if pin == "Q" else "/inverted")
            return "output:%s/%s/%d" % (name, pin, bit)
        return None

    def fanin(self, net):
        name, pin, bit = self.driver[self.resolve(net)]
        master, pins = self.cells[name]
        names, evaluate, tree = self.function(master, pin)
        return [self.resolve(pins.get(input_pin, ["1'b0"])[0]) for input_pin in names], tree

    def support(self, net):
        """Source keys of a net's cone, inversion left out."""
        net = self.resolve(net)
        if not hasattr(self, "supports"):
            self.supports = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            key = self.leaf(current)
            if key is not None:
                self.supports[current] = frozenset([key.replace("/inverted", "")])
                stack.pop()
                continue
            inputs, tree = self.fanin(current)
            missing = [item for item in inputs if item not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            self.supports[current] = frozenset().union(*[self.supports[item] for item in inputs])
            stack.pop()
        return self.supports[net]

    def smt(self, net, prefix, definitions, declared, sources, symbols):
        """SMT-LIB definitions of a net's cone; returns the net's symbol."""
        stack = [self.resolve(net)]
        while stack:
            current = stack[-1]
            if current in symbols:
                stack.pop()
                continue
            key = self.leaf(current)
            if key is not None:
                if key.startswith("constant:"):
                    symbols[current] = "true" if key.endswith("1") else "false"
                else:
                    base_key = key.replace("/inverted", "")
                    if base_key not in sources:
                        sources[base_key] = "s%d" % len(sources)
                    if sources[base_key] not in declared:
                        declared.add(sources[base_key])
                        definitions.append("(declare-const %s Bool)" % sources[base_key])
                    symbol = sources[base_key]
                    symbols[current] = "(not %s)" % symbol if key.endswith("/inverted") else symbol
                stack.pop()
                continue
            inputs, tree = self.fanin(current)
            missing = [item for item in inputs if item not in symbols]
            if missing:
                stack.extend(missing)
                continue
            symbol = "%s%d" % (prefix, len(symbols))
            while symbol in declared:
                symbol += "_"
            declared.add(symbol)
            definitions.append("(define-fun %s () Bool %s)" % (symbol, smt_text(tree, [symbols[item] for item in inputs])))
            symbols[current] = symbol
            stack.pop()
        return symbols[self.resolve(net)]

    def value(self, net):
        stack = [net]
        mask = (1 << WIDTH) - 1
        while stack:
            current = stack[-1]
            if current in self.cache:
                stack.pop()
                continue
            if current in self.alias:
                target = self.alias[current]
                if target in self.cache:
                    self.cache[current] = self.cache[target]
                    stack.pop()
                else:
                    stack.append(target)
                continue
            if re.match(r"1'[bh]0$", current):
                self.cache[current] = 0
                stack.pop()
                continue
            if re.match(r"1'[bh]1$", current):
                self.cache[current] = mask
                stack.pop()
                continue
            if current not in self.driver:
                self.cache[current] = self.source("port:" + current) if current in self.inputs else 0
                stack.pop()
                continue
            name, pin, bit = self.driver[current]
            master, pins = self.cells[name]
            compiled = self.function(master, pin)
            if compiled is None:
                if self.is_register(name):
                    state = self.source("register:" + register_key(name))
                    self.cache[current] = state if pin == "Q" else state ^ mask
                else:
                    self.cache[current] = self.source("output:%s/%s/%d" % (name, pin, bit))
                stack.pop()
                continue
            names, evaluate, tree = compiled
            arguments = [pins.get(input_pin, ["1'b0"])[0] for input_pin in names]
            missing = [argument for argument in arguments if argument not in self.cache]
            if missing:
                stack.extend(missing)
                continue
            self.cache[current] = evaluate([self.cache[argument] for argument in arguments], mask)
            stack.pop()
        return self.cache[net]


class Proof:
    """One z3 query over cones of both netlists."""

    def __init__(self, eco, base, sources, counts):
        self.eco = eco
        self.base = base
        self.sources = sources
        self.counts = counts
        self.definitions = []
        self.declared = set()
        self.symbols = {"e": {}, "b": {}}

    def eco_net(self, net):
        return self.eco.smt(net, "e", self.definitions, self.declared, self.sources, self.symbols["e"])

    def base_net(self, net):
        return self.base.smt(net, "b", self.definitions, self.declared, self.sources, self.symbols["b"])

    def unsat(self, assertion):
        text = "\n".join(self.definitions + ["(assert %s)" % assertion, "(check-sat)", ""])
        result = subprocess.run(["z3", "-T:60", "-in"], input=text, capture_output=True, text=True)
        answer = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "none"
        self.counts[answer] = self.counts.get(answer, 0) + 1
        if answer not in ("sat", "unsat"):
            print("cone_patch: z3 gave '%s' on %s" % (answer, assertion[:100]))
        return answer == "unsat"


def prove(eco, eco_net, base, base_net, inverted, sources, counts):
    """True when z3 proves the two nets equal (or complementary)."""
    proof = Proof(eco, base, sources, counts)
    left = proof.eco_net(eco_net)
    right = proof.base_net(base_net)
    return proof.unsat("(%s %s %s)" % ("=" if inverted else "distinct", left, right))


# ---------------------------------------------------------------------------
# Cone copy
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="netlist of the base database")
    parser.add_argument("eco", help="synthesised ECO netlist")
    parser.add_argument("--locations", required=True, help="instance name, x and y of the base, one a line")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--register", action="append", required=True,
                        help="pattern of changed registers, by ECO name")
    parser.add_argument("--guard", action="append", default=[],
                        help="NAME[a:b]=NAME[c:d]:VALUE: registers a to b take the ECO value only where the "
                             "base D inputs of registers c to d equal VALUE, and keep the base D elsewhere")
    parser.add_argument("--prefix", default="eco_z0")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    random.seed(arguments.seed)
    liberty = read_liberty(arguments.liberty)
    values = {}
    base = Design(arguments.base, liberty, values)
    eco = Design(arguments.eco, liberty, values)
    mask = (1 << WIDTH) - 1

    locations = {}
    with open(arguments.locations) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 3:
                locations[re.sub(r"\\(.)", r"\1", fields[0])] = (int(fields[1]), int(fields[2]))

    base_registers = {register_key(name): name for name in base.cells if base.is_register(name)}
    targets = []
    for name in sorted(eco.cells):
        if eco.is_register(name) and any(matches(name, pattern) for pattern in arguments.register):
            targets.append(name)
    for pattern in arguments.register:
        if not any(matches(name, pattern) for name in targets):
            sys.exit("cone_patch: register pattern %s matches nothing in the ECO netlist" % pattern)

    # Values of every base net that a cell drives
    signatures = {}
    for net in base.driver:
        signatures.setdefault(base.value(net), []).append(net)
    print("cone_patch: %d base nets simulated, %d distinct values" % (len(base.driver), len(signatures)))

    new_cells = []
    new_nets = {}
    matched = {}
    inverted = {}
    inverters = {}

    def distance(net, place):
        driver = base.driver.get(net)
        if driver is None or driver[0] not in locations:
            return 1 << 40
        x, y = locations[driver[0]]
        return abs(x - place[0]) + abs(y - place[1])

    def nearest(nets, place):
        return min(nets, key=lambda net: (distance(net, place), net))

    def new_net():
        name = "%s_net_%d" % (arguments.prefix, len(new_nets))
        new_nets[name] = True
        return name

    # A net that reads a new register is copied. Every other net is matched
    # only where z3 proves it equal to the base net. Where the patterns rarely
    # set or clear it, the candidates must also read the same sources, since
    # many base nets then share its value.
    reads_new = {}

    def depends_on_new(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reads_new:
                stack.pop()
                continue
            driver = eco.driver.get(current)
            if driver is None:
                reads_new[current] = False
                stack.pop()
                continue
            name = driver[0]
            if eco.is_register(name):
                reads_new[current] = register_key(name) not in base_registers
                stack.pop()
                continue
            master, pins = eco.cells[name]
            inputs = [nets[0] for pin, nets in pins.items()
                      if liberty[master]["pins"].get(pin, {}).get("direction") == "input"]
            missing = [item for item in inputs if item not in reads_new]
            if missing:
                stack.extend(missing)
                continue
            reads_new[current] = any(reads_new[item] for item in inputs)
            stack.pop()
        return reads_new[net]

    def candidate(net, value, place, inverted_match):
        nets = signatures.get(value ^ mask if inverted_match else value, [])
        if not nets:
            return None
        ones = bin(value).count("1")
        if min(ones, WIDTH - ones) < RARE:
            support = eco.support(net)
            nets = [item for item in nets if base.support(item) == support]
        for item in sorted(nets, key=lambda item: (distance(item, place), item))[:3]:
            if prove(eco, net, base, item, inverted_match, sources, proofs):
                return item
        return None

    def trace(net, place, group):
        if net in cone_nets:
            return cone_nets[net]
        value = eco.value(net)
        if not depends_on_new(net):
            result = candidate(net, value, place, False)
            if result is not None:
                matched[net] = result
            else:
                source = candidate(net, value, place, True)
                if source is not None:
                    if source not in inverters:
                        output = new_net()
                        new_cells.append({"name": "%s_%s_inv_%d" % (arguments.prefix, group, len(new_cells)),
                                          "master": "INVx1_ASAP7_75t_L", "pins": {"A": source, "Y": output},
                                          "group": group})
                        inverters[source] = output
                    result = inverters[source]
                    inverted[net] = source
        if net not in matched and net not in inverted:
            driver = eco.driver.get(net)
            if driver is None:
                sys.exit("cone_patch: ECO net %s has no driver and no match in the base" % net)
            name, pin, bit = driver
            master, pins = eco.cells[name]
            if eco.is_register(name):
                key = register_key(name)
                if key in base_registers:
                    sys.exit("cone_patch: register %s of the base does not match its ECO twin" % key)
                if name not in new_registers:
                    sys.exit("cone_patch: register %s is new but not a changed register" % name)
                result = new_registers[name]["pins"][pin]
            elif master.startswith("BUF"):
                # ECO buffers are not copied: the cone reads the buffer's input
                result = trace(pins["A"][0], place, group)
            elif master.startswith("INV") and trace(pins["A"][0], place, group) in inverters:
                result = inverters[trace(pins["A"][0], place, group)]
            else:
                output = new_net()
                cone_nets[net] = output
                if master.startswith("INV"):
                    inverters[trace(pins["A"][0], place, group)] = output
                cell = {"name": "%s_%s_%d" % (arguments.prefix, group, len(new_cells)), "master": master,
                        "pins": {}, "group": group}
                new_cells.append(cell)
                for input_pin, nets in pins.items():
                    if input_pin == pin:
                        cell["pins"][pin] = output
                    elif liberty[master]["pins"][input_pin]["direction"] == "input":
                        cell["pins"][input_pin] = trace(nets[0], place, group)
                result = output
        cone_nets[net] = result
        return result

    # New registers first, so that cones may read them
    cone_nets = {}
    new_registers = {}
    sources = {}
    proofs = {}
    for name in targets:
        if register_key(name) not in base_registers:
            master, pins = eco.cells[name]
            output_pin = "QN" if "QN" in pins else "Q"
            new_registers[name] = {"name": name, "master": master,
                                   "pins": {output_pin: new_net(), "CLK": pins["CLK"][0]}}

    # -----------------------------------------------------------------------
    # Guarded registers
    # -----------------------------------------------------------------------
    # Where the ECO changes a register's next state only under a condition
    # that other base registers' D inputs show, the register keeps its base
    # D and takes the ECO value through one AO31 gate where the condition
    # holds: D = ones & nonzeros & value | D_base. z3 must prove that the
    # ECO next state equals the base D outside the condition, that the base
    # D is 0 inside it, and that the chosen value net is the ECO next state
    # there.
    guarded = {}
    guard_cells = {}

    def base_d(key):
        if key not in base_registers:
            sys.exit("cone_patch: guard register %s is not in the base" % key)
        return base.cells[base_registers[key]][1]["D"][0]

    def gate(master, group, pins):
        output = new_net()
        pins = dict(pins)
        pins["Y"] = output
        new_cells.append({"name": "%s_%s_%d" % (arguments.prefix, group, len(new_cells)), "master": master,
                          "pins": pins, "group": group})
        return output

    def reduce_literals(nets, group, wide, last):
        """Nets combined by gates of up to five inputs."""
        masters = {2: "%s2x2_ASAP7_75t_L", 3: "%s3x1_ASAP7_75t_L", 4: "%s4x1_ASAP7_75t_L", 5: "%s5x1_ASAP7_75t_L"}
        while len(nets) > 1:
            chunk, nets = nets[:5], nets[5:]
            if not nets and last is not None and len(chunk) <= 3:
                master = {2: "NOR2x1_ASAP7_75t_L", 3: "NOR3x1_ASAP7_75t_L"}[len(chunk)] if last == "NOR" else None
                return gate(master, group, dict(zip("ABC", chunk))), True
            if len(chunk) == 1:
                nets.append(chunk[0])
                continue
            nets.append(gate(masters[len(chunk)] % wide, group, dict(zip("ABCDE", chunk))))
        return nets[0], False

    for text in arguments.guard:
        match = re.match(r"(.+)\[(\d+):(\d+)\]=(.+)\[(\d+):(\d+)\]:(\w+)$", text)
        if not match:
            sys.exit("cone_patch: guard %s is not NAME[a:b]=NAME[c:d]:VALUE" % text)
        name, first, last, field, low, high, value = match.groups()
        value = int(value, 0)
        bits = list(range(int(low), int(high) + 1))
        group = name.split(".")[0]
        field_nets = [base_d("%s[%d]" % (field, bit)) for bit in bits]
        ones = [net for net, bit in zip(field_nets, bits) if value >> (bit - int(low)) & 1]
        zeros = [net for net, bit in zip(field_nets, bits) if not value >> (bit - int(low)) & 1]
        ones_net, _ = reduce_literals(ones, group, "AND", None)
        any_zero, inverted_already = reduce_literals(zeros, group, "OR", "NOR")
        nonzero_net = any_zero if inverted_already else gate("INVx1_ASAP7_75t_L", group, {"A": any_zero})
        for bit in range(int(first), int(last) + 1):
            guarded["%s[%d]" % (name, bit)] = (ones, zeros, ones_net, nonzero_net)
        print("cone_patch: guard %s: %d ones and %d zeros of the base D inputs" % (text, len(ones), len(zeros)))

    def guard_condition(proof, ones, zeros):
        literals = [proof.base_net(net) for net in ones] + ["(not %s)" % proof.base_net(net) for net in zeros]
        return "(and %s)" % " ".join(literals)

    def cone_order(net):
        """ECO nets of a cone that read a new register, nearest first."""
        order = []
        seen = set()
        queue = [eco.resolve(net)]
        while queue:
            current = queue.pop(0)
            if current in seen or not depends_on_new(current):
                continue
            seen.add(current)
            order.append(current)
            if eco.leaf(current) is None:
                queue.extend(eco.fanin(current)[0])
        return order

    def guarded_d(key, eco_d, place, group):
        ones, zeros, ones_net, nonzero_net = guarded[key]
        old = base_d(key)
        proof = Proof(eco, base, sources, proofs)
        condition = guard_condition(proof, ones, zeros)
        eco_symbol = proof.eco_net(eco_d)
        base_symbol = proof.base_net(old)
        if not proof.unsat("(and (not %s) (distinct %s %s))" % (condition, eco_symbol, base_symbol)):
            sys.exit("cone_patch: %s: the ECO next state differs from the base outside the guard" % key)
        if not proof.unsat("(and %s %s)" % (condition, base_symbol)):
            sys.exit("cone_patch: %s: the base D is not 0 under the guard" % key)
        candidates = cone_order(eco_d)
        rank = {net: index for index, net in enumerate(candidates)}
        candidates.sort(key=lambda net: (net not in cone_nets, rank[net]))
        for candidate_net in candidates[:40]:
            for inverted_value in (False, True):
                relation = "=" if inverted_value else "distinct"
                if proof.unsat("(and %s (%s %s %s))" % (condition, relation, eco_symbol, proof.eco_net(candidate_net))):
                    value = trace(candidate_net, place, group)
                    if inverted_value:
                        if value not in inverters:
                            inverters[value] = gate("INVx1_ASAP7_75t_L", group, {"A": value})
                        value = inverters[value]
                    # SLVT, because the base leaves the readback bytes about
                    # 23 ps of setup at SS and the gate stands in that path
                    return gate("AO31x2_ASAP7_75t_SL", group,
                                {"A1": ones_net, "A2": nonzero_net, "A3": value, "B": old})
        sys.exit("cone_patch: %s: no ECO net gives the next state under the guard" % key)

    # New registers are placed later; their cones start from the centre of
    # the existing changed registers of their block.
    group_places = {}
    for name in targets:
        key = register_key(name)
        if key in base_registers and base_registers[key] in locations:
            group_places.setdefault(key.split(".")[0], []).append(locations[base_registers[key]])
    group_places = {group: (sum(x for x, y in items) // len(items), sum(y for x, y in items) // len(items))
                    for group, items in group_places.items()}

    connections = []
    order = sorted(targets, key=lambda name: register_key(name) in base_registers)
    for name in order:
        master, pins = eco.cells[name]
        key = register_key(name)
        group = key.split(".")[0]
        if key in guarded:
            base_name = base_registers[key]
            place = locations.get(base_name, (0, 0))
            new = guarded_d(key, pins["D"][0], place, group)
            connections.append((base_name, "D", new, base_d(key)))
        elif key in base_registers:
            base_name = base_registers[key]
            place = locations.get(base_name, (0, 0))
            old = base.cells[base_name][1]["D"][0]
            new = trace(pins["D"][0], place, group)
            if new != old:
                connections.append((base_name, "D", new, old))
        else:
            place = group_places.get(group, (0, 0))
            new_registers[name]["pins"]["D"] = trace(pins["D"][0], place, group)

    with open(arguments.output, "w") as file:
        for register in new_registers.values():
            file.write("register %s %s %s\n" % (register["name"], register["master"],
                                               " ".join("%s %s" % item for item in sorted(register["pins"].items()))))
        for cell in new_cells:
            file.write("cell %s %s %s %s\n" % (cell["name"], cell["master"], cell["group"],
                                              " ".join("%s %s" % item for item in sorted(cell["pins"].items()))))
        for register, pin, new, old in connections:
            file.write("connect %s %s %s %s\n" % (register, pin, new, old))

    groups = {}
    for cell in new_cells:
        groups[cell["group"]] = groups.get(cell["group"], 0) + 1
    print("cone_patch: %d changed registers, %d of them new; %d reconnected" %
          (len(targets), len(new_registers), len(connections)))
    print("cone_patch: %d cells copied (%s), %d nets matched in the base, %d matched inverted" %
          (len(new_cells), ", ".join("%s %d" % item for item in sorted(groups.items())),
           len(matched), len(inverted)))
    print("cone_patch: z3 answers: %s" % ", ".join("%s %d" % item for item in sorted(proofs.items())))


if __name__ == "__main__":
    main()
