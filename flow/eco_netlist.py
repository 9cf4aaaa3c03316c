# Gate-level netlists of Yosys and their structural comparison, for the
# functional ECO (flow/eco_import.py)
import hashlib
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    """One flat module: cells with their pin connections, bit by bit."""

    def __init__(self, path):
        self.ports = {}      # name -> (direction, msb, lsb)
        self.widths = {}     # wire -> (msb, lsb)
        self.cells = {}      # name -> (type, {pin: [bits]}, src)
        self.alias = {}
        text = open(path).read()
        start = text.index("module ")
        body = text[start:text.index("endmodule", start)]
        header, body = body.split(";", 1)
        src = ""
        for statement in self._statements(body):
            attribute = re.match(r"\(\*\s*src\s*=\s*\"([^\"]*)\"", statement)
            statement = re.sub(r"\(\*.*?\*\)", "", statement, flags=re.S).strip()
            if attribute:
                src = attribute.group(1)
            if not statement:
                continue
            self._statement(statement, src)
            src = ""
        self._resolve()

    @staticmethod
    def _statements(body):
        # Attributes may hold ';' only inside strings, which yosys never writes
        for part in body.split(";"):
            yield part

    def _statement(self, statement, src):
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire", "reg"):
            match = re.match(r"(input|output|inout|wire|reg)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"netlist: unread declaration: {statement[:80]}")
            kind, msb, lsb, name = match.groups()
            name = name.lstrip("\\")
            bounds = (int(msb), int(lsb)) if msb is not None else None
            if bounds:
                self.widths[name] = bounds
            if kind in ("input", "output", "inout"):
                self.ports[name] = (kind, bounds)
            return
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            left_bits, right_bits = self._bits(left), self._bits(right)
            if len(left_bits) != len(right_bits):
                raise ValueError(f"netlist: assign widths differ: {statement[:80]}")
            for target, value in zip(left_bits, right_bits):
                self.alias.setdefault(target, value)
            return
        match = re.match(r"(\\\S+|\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"netlist: unread statement: {statement[:80]}")
        kind, name, pins = match.groups()
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
            connections[pin] = self._bits(expression)
        self.cells[name.lstrip("\\")] = (kind, connections, src)

    def _bits(self, expression):
        tokens = TOKEN.findall(expression)
        bits = []
        position = 0

        def primary():
            nonlocal position
            token = tokens[position]
            position += 1
            if token == "{":
                found = []
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    found.extend(primary())
                position += 1
                return found
            if "'" in token:
                width, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]]
                digits = value[1:].replace("_", "")
                if re.search(r"[xXzZ]", digits):
                    raise ValueError(f"netlist: unknown constant {token}")
                number = int(digits, base)
                return [f"const:{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
            name = token.lstrip("\\")
            if position < len(tokens) and tokens[position] == "[":
                index = int(tokens[position + 1])
                if tokens[position + 2] == ":":
                    low = int(tokens[position + 3])
                    position += 5
                    step = -1 if index >= low else 1
                    return [f"{name}[{bit}]" for bit in range(index, low + step, step)]
                position += 3
                return [f"{name}[{index}]"]
            if name in self.widths:
                msb, lsb = self.widths[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            return [name]

        while position < len(tokens):
            bits.extend(primary())
        return bits

    def _resolve(self):
        def root(bit):
            seen = []
            while bit in self.alias and bit not in seen:
                seen.append(bit)
                bit = self.alias[bit]
            return bit

        self.cells = {name: (kind, {pin: [root(bit) for bit in bits] for pin, bits in pins.items()}, src)
                      for name, (kind, pins, src) in self.cells.items()}
        # Output ports driven through an assign keep their own name as a load
        self.port_bits = {}
        for name, (kind, bounds) in self.ports.items():
            if bounds:
                msb, lsb = bounds
                step = -1 if msb >= lsb else 1
                names = [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            else:
                names = [name]
            for bit in names:
                self.port_bits[bit] = (kind, root(bit))


def digest(*parts):
    return hashlib.sha1("\x1f".join(parts).encode()).hexdigest()[:20]


class Structure:
    """Structural identity of every net, counted from ports, constants,
    named registers and macros, so that two syntheses can be compared
    without their gate and net names."""

    def __init__(self, netlist, outputs_of, sequential, clock_gate):
        self.netlist = netlist
        self.driver = {}                 # bit -> (cell, pin)
        self.loads = {}                  # bit -> [(cell, pin)]
        for name, (kind, pins, src) in netlist.cells.items():
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    if pin in outputs_of(kind):
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, index))
        self.outputs_of = outputs_of
        self.sequential = sequential
        self.clock_gate = clock_gate
        self.identity = {}
        self.inverse = {}
        for bit, (kind, root) in netlist.port_bits.items():
            if kind == "input":
                self.identity[root] = digest("port", bit)
        self.identity["const:0"] = digest("const", "0")
        self.identity["const:1"] = digest("const", "1")

    def register_leaves(self, name_of):
        """Outputs of registers and macros, keyed by name_of(cell) or None"""
        for name, (kind, pins, src) in self.netlist.cells.items():
            if not self.sequential(kind):
                continue
            key = name_of(name, kind, pins, src)
            if key is None:
                continue
            for pin in self.outputs_of(kind):
                for index, bit in enumerate(pins.get(pin, [])):
                    self.identity[bit] = digest("seq", key, pin, str(index))

    def propagate(self, gate_key=None):
        """Identity of every gate output whose inputs have one, in rounds"""
        pending = [name for name, (kind, pins, src) in self.netlist.cells.items()
                   if not self.sequential(kind)]
        while True:
            progress = False
            left = []
            for name in pending:
                kind, pins, src = self.netlist.cells[name]
                outputs = self.outputs_of(kind)
                inputs = []
                ready = True
                for pin in sorted(pins):
                    if pin in outputs:
                        continue
                    for bit in pins[pin]:
                        if bit not in self.identity:
                            ready = False
                            break
                        inputs.append(f"{pin}={self.identity[bit]}")
                    if not ready:
                        break
                if not ready:
                    left.append(name)
                    continue
                key = gate_key(name, kind, pins) if gate_key else None
                # Buffers and inverter pairs keep the identity of what
                # they drive from, so that buffering does not count as a
                # change.
                single = [self.identity[bits[0]] for pin, bits in pins.items() if pin not in outputs]
                if key is None and kind.startswith(("BUF", "HB")) and len(single) == 1:
                    for pin in outputs:
                        for bit in pins.get(pin, []):
                            self.identity.setdefault(bit, single[0])
                    progress = True
                    continue
                if key is None and kind.startswith("INV") and len(single) == 1:
                    inverse = self.inverse.get(single[0]) or digest("not", single[0])
                    self.inverse[inverse] = single[0]
                    self.inverse[single[0]] = inverse
                    for pin in outputs:
                        for bit in pins.get(pin, []):
                            self.identity.setdefault(bit, inverse)
                    progress = True
                    continue
                base = key or digest(kind, *inputs)
                for pin in outputs:
                    for index, bit in enumerate(pins.get(pin, [])):
                        self.identity.setdefault(bit, digest(base, pin, str(index)))
                progress = True
            pending = left
            if not progress:
                return pending

    def shape(self, bit, depth):
        """Identity of a bit, or the shape of its cone where it has none"""
        if bit in self.identity:
            return self.identity[bit]
        if depth == 0 or bit not in self.driver:
            return "?"
        name, pin, index = self.driver[bit]
        kind, pins, src = self.netlist.cells[name]
        if self.sequential(kind):
            return digest("seq?", kind, pin)
        inputs = [f"{other}={self.shape(value, depth - 1)}"
                  for other in sorted(pins) if other not in self.outputs_of(kind) for value in pins[other]]
        return digest(kind, pin, str(index), *inputs)

    def resolve_unnamed(self, unnamed):
        """Registers without a name of their own take the shape of their
        input cones; returns those that are still alike"""
        keys = {}
        for name in unnamed:
            kind, pins, src = self.netlist.cells[name]
            inputs = [f"{pin}={self.shape(bit, 8)}"
                      for pin in sorted(pins) if pin not in self.outputs_of(kind) for bit in pins[pin]]
            keys.setdefault(digest(kind, *inputs), []).append(name)
        alike = []
        for key, names in keys.items():
            if len(names) > 1:
                alike.extend(names)
                continue
            kind, pins, src = self.netlist.cells[names[0]]
            for pin in self.outputs_of(kind):
                for index, bit in enumerate(pins.get(pin, [])):
                    self.identity[bit] = digest("seq", key, pin, str(index))
        return alike


def liberty_functions(paths):
    """Output functions of every cell in the Liberty files, as Python
    expressions over the input pin names"""
    import gzip
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


class Signatures:
    """Values of every net under the same random patterns in two
    netlists, from their common leaves"""

    # Groups of patterns by the share of ones at each leaf, so that wide
    # decodes with few ones or few zeros are hit as well
    DENSITIES = (1, 2, 3, 4, -2, -4)

    @classmethod
    def pattern(cls, seed, width):
        import random
        generator = random.Random(seed)
        value = 0
        for density in cls.DENSITIES:
            words = [generator.getrandbits(width) for count in range(abs(density))]
            group = words[0]
            for word in words[1:]:
                group = group & word if density > 0 else group | word
            value = (value << width) | group
        return value

    def __init__(self, netlist, structure, functions, width=1024, leaves=None):
        total = width * len(self.DENSITIES)
        self.mask = (1 << total) - 1
        self.value = {}
        leaves = leaves or {}
        for bit, seed in leaves.items():
            if isinstance(seed, int):
                self.value[bit] = seed & self.mask
            else:
                self.value[bit] = self.pattern(seed, width) if seed else 0
        for bit, identity in structure.identity.items():
            if bit in leaves:
                continue
            if bit in structure.driver:
                name, pin, index = structure.driver[bit]
                kind = netlist.cells[name][0]
                if not structure.sequential(kind) and not kind.startswith(("TIE",)):
                    continue
                if kind.startswith("TIEHI"):
                    self.value[bit] = self.mask
                    continue
                if kind.startswith("TIELO"):
                    self.value[bit] = 0
                    continue
            self.value[bit] = self.pattern(identity, width)
        self.value["const:0"] = 0
        self.value["const:1"] = self.mask
        order = self._order(netlist, structure)
        for name in order:
            kind, pins, src = netlist.cells[name]
            cell = functions.get(kind)
            if cell is None:
                continue
            scope = {}
            ready = True
            for pin, bits in pins.items():
                if pin in cell:
                    continue
                if bits[0] not in self.value:
                    ready = False
                    break
                scope[pin] = self.value[bits[0]]
            if not ready:
                continue
            for pin, expression in cell.items():
                for bit in pins.get(pin, []):
                    self.value[bit] = eval(expression, {}, scope) & self.mask

    @staticmethod
    def _order(netlist, structure):
        done = set()
        order = []
        for name, (kind, pins, src) in netlist.cells.items():
            if structure.sequential(kind):
                continue
            stack = [(name, False)]
            while stack:
                current, expanded = stack.pop()
                if current in done:
                    continue
                if expanded:
                    done.add(current)
                    order.append(current)
                    continue
                stack.append((current, True))
                ckind, cpins, csrc = netlist.cells[current]
                for pin, bits in cpins.items():
                    if pin in structure.outputs_of(ckind):
                        continue
                    for bit in bits:
                        driver = structure.driver.get(bit)
                        if driver and driver[0] not in done and not structure.sequential(netlist.cells[driver[0]][0]):
                            stack.append((driver[0], False))
        return order


class Bdd:
    """Reduced ordered decision diagrams in one shared table, enough to
    compare small cones (clock-gate enables, register inputs) of two
    netlists exactly where random values cannot tell them apart."""

    class TooLarge(Exception):
        pass

    def __init__(self, limit):
        self.nodes = [None, None]          # 0 and 1 are the constants
        self.table = {}
        self.memo = {}
        self.limit = limit

    def node(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        found = self.table.get(key)
        if found is None:
            if len(self.nodes) > self.limit:
                raise Bdd.TooLarge()
            found = len(self.nodes)
            self.nodes.append(key)
            self.table[key] = found
        return found

    def variable(self, level):
        return self.node(level, 0, 1)

    def level(self, index):
        return self.nodes[index][0] if index > 1 else 1 << 30

    def apply(self, operator, left, right):
        if operator == "and":
            if left == 0 or right == 0:
                return 0
            if left == 1:
                return right
            if right == 1 or left == right:
                return left
        elif operator == "or":
            if left == 1 or right == 1:
                return 1
            if left == 0:
                return right
            if right == 0 or left == right:
                return left
        elif operator == "xor":
            if left == 0:
                return right
            if right == 0:
                return left
            if left == right:
                return 0
        if left > right:
            left, right = right, left
        key = (operator, left, right)
        if key in self.memo:
            return self.memo[key]
        level = min(self.level(left), self.level(right))
        left_low, left_high = self.cofactors(left, level)
        right_low, right_high = self.cofactors(right, level)
        result = self.node(level, self.apply(operator, left_low, right_low), self.apply(operator, left_high, right_high))
        self.memo[key] = result
        return result

    def cofactors(self, index, level):
        if index > 1 and self.nodes[index][0] == level:
            return self.nodes[index][1], self.nodes[index][2]
        return index, index

    def negate(self, index):
        return self.apply("xor", index, 1)

    def evaluate(self, expression, scope):
        """A Liberty function (Python syntax, from liberty_functions) over
        the nodes in scope"""
        manager = self

        class Term:
            def __init__(self, index):
                self.index = index

            def __and__(self, other):
                return Term(manager.apply("and", self.index, other.index))

            def __or__(self, other):
                return Term(manager.apply("or", self.index, other.index))

            def __xor__(self, other):
                return Term(manager.apply("xor", self.index, other.index))

            def __invert__(self):
                return Term(manager.negate(self.index))

        terms = {pin: Term(index) for pin, index in scope.items()}
        terms["__builtins__"] = {}
        expression = expression.replace("1'b1", "ONE").replace("1'b0", "ZERO")
        terms["ONE"], terms["ZERO"] = Term(1), Term(0)
        return eval(expression, terms).index


# Numbered registers
# Synthesis numbers a few registers (_75709_), and the numbers move with
# any change elsewhere. Each numbered register of the patched netlist
# takes the number of the register of the netlist that the database was
# built from with the same cell, clock and leaves in its data cone
# (ports, named registers, clock gates, macros); a register paired so
# names its cone's leaf in the next round.
def _output_pin(pin):
    return pin in ("Y", "QN", "H", "L", "GCLK") or pin.startswith("rd_out")


def _is_numbered(name):
    return re.fullmatch(r"_\d+_", name) is not None


def _numbered(source):
    return sorted((name for name, (kind, _, _) in source.cells.items()
                   if _is_numbered(name) and kind.startswith(("DFF", "SDF"))), key=lambda name: int(name.strip("_")))


def _driver_map(source):
    found = {}
    for name, (kind, pins, _) in source.cells.items():
        for pin, bits in pins.items():
            if _output_pin(pin):
                for bit in bits:
                    found[bit] = (name, pin)
    return found


def _cone_leaves(source, source_drivers, bit, label):
    """Leaves of a bit's combinational cone, each cell leaf under the name that label gives"""
    leaves = set()
    seen = set()
    pending = [bit]
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit not in source_drivers:
            leaves.add(bit)
            continue
        name, pin = source_drivers[bit]
        kind, pins, _ = source.cells[name]
        if kind.startswith(("DFF", "SDF", "ICG", "TIE")) or not kind.endswith(("_L", "_R", "_SL")):
            leaves.add(f"{label(name)}:{pin}")
            continue
        for other, bits in pins.items():
            if not _output_pin(other):
                pending.extend(bits)
    return frozenset(leaves)


def pair_numbered(patched, previous):
    """Numbered registers of patched paired with those of previous; the second
    value lists those of patched without a unique counterpart, or a count
    mismatch as a string."""
    sources = {"patched": patched, "previous": previous}
    maps = {side: _driver_map(source) for side, source in sources.items()}
    loose = {side: _numbered(source) for side, source in sources.items()}
    if len(loose["patched"]) != len(loose["previous"]):
        return {}, f"{len(loose['patched'])} numbered registers against {len(loose['previous'])}"
    paired = {}
    while True:
        keys = {}
        for side, source in sources.items():
            names = set(paired) if side == "patched" else set(paired.values())

            def label(name, side=side, names=names):
                if not _is_numbered(name):
                    return name
                if name in names:
                    return paired[name] if side == "patched" else name
                return "numbered"

            keys[side] = {}
            for name in loose[side]:
                if name in names:
                    continue
                kind, pins, _ = source.cells[name]
                key = (kind, pins["CLK"][0], _cone_leaves(source, maps[side], pins["D"][0], label))
                keys[side].setdefault(key, []).append(name)
        found = 0
        for key, names in keys["patched"].items():
            if len(names) == 1 and len(keys["previous"].get(key, [])) == 1:
                paired[names[0]] = keys["previous"][key][0]
                found += 1
        if not found:
            break
    return paired, [name for name in loose["patched"] if name not in paired]


def write_renamed(source_path, output_path, cells, paired):
    """The netlist at source_path with its paired registers under their
    counterparts' numbers; a cell that already holds such a number moves
    aside under NUMBERpatched."""
    renames = dict(paired)
    for name in cells:
        if name in paired.values() and name not in paired:
            renames[name] = f"{name}patched"
    instance = re.compile(r"^(\s+\S+\s+)(\\\S+ |\S+)(\s*\()", re.M)

    def renamed(match):
        name = match.group(2).strip().lstrip("\\")
        return f"{match.group(1)}\\{renames[name]} {match.group(3)}" if name in renames else match.group(0)

    with open(output_path, "w") as handle:
        handle.write(instance.sub(renamed, open(source_path).read()))
