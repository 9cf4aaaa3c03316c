# Functional ECO: the patched RTL's changed logic into the routed database
# Usage: openroad -no_init -python -exit flow/eco_import.py
# Environment: ECO_BASE_DB, ECO_BASE_NETLIST, ECO_NETLIST, ECO_RENAMED_NETLIST,
# ECO_EDITS, ECO_REPORT, PLATFORM_DIR.
#
# The base netlist (S) and the patched one (N) come from the same
# synthesis, but ABC structures the whole flat design anew for a small
# change, so gates are matched by function, not by name: both netlists
# are simulated on the same biased random patterns from their common
# leaves (ports, named registers, macros), and a net of N whose values
# equal those of a net of S reuses that net's counterpart in the
# database. A register whose next state differs, a new register and a
# clock gate whose enable differs are the endpoints; the gates of N
# between them and reused nets are created, the endpoints are joined to
# them, and what no longer drives anything is swept. Sign-off's
# equivalence check then proves the result against N.
import os
import re
import sys
import glob
import collections

import odb

sys.setrecursionlimit(100000)

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import Bdd, Netlist, Structure, Signatures, digest, liberty_functions  # noqa: E402

PREFIX = "eco1_"
report_lines = []


def say(line):
    print(f"eco_import: {line}")
    report_lines.append(line)


def fail(line):
    say(f"FAIL {line}")
    with open(os.environ["ECO_REPORT"], "w") as handle:
        handle.write("\n".join(report_lines) + "\n")
    sys.exit(1)


db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ECO_BASE_DB"])
block = db.getChip().getBlock()
masters = {}
for library in db.getLibs():
    for master in library.getMasters():
        masters[master.getName()] = master


def database_name(name):
    """The database escapes brackets in names from the netlist"""
    return name.replace("[", "\\[").replace("]", "\\]")


def find_instance(name):
    return block.findInst(database_name(name)) or block.findInst(name)


# Every edit is made on this session's copy, which the later steps read,
# and written as a command for the ECO session, which makes it again
# with the incremental global route watching (flow/eco_edit.tcl).
edits = []


def quoted(name):
    return "{" + name + "}"


def make_instance(master, name):
    instance = odb.dbInst_create(block, master, name)
    if instance is None:
        fail(f"cannot create {name}")
    edits.append(f"eco_instance {master.getName()} {quoted(name)}")
    return instance


def make_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        fail(f"cannot create net {name}")
    edits.append(f"eco_net {quoted(name)}")
    return net


def connect(iterm, net):
    iterm.connect(net)
    edits.append(f"eco_connect {quoted(iterm.getInst().getName())} {iterm.getMTerm().getName()} {quoted(net.getName())}")


def disconnect(iterm):
    edits.append(f"eco_disconnect {quoted(iterm.getInst().getName())} {iterm.getMTerm().getName()} {quoted(iterm.getNet().getName())}")
    iterm.disconnect()


def remove_instance(instance):
    edits.append(f"eco_remove {quoted(instance.getName())}")
    odb.dbInst_destroy(instance)


def remove_net(net):
    edits.append(f"eco_remove_net {quoted(net.getName())}")
    odb.dbNet_destroy(net)


def outputs_of(kind):
    master = masters.get(kind)
    if master is None:
        fail(f"no master {kind} in the database")
    # Bus pins of the macros are single bits in the database
    return {re.sub(r"\[\d+\]$", "", mterm.getName()) for mterm in master.getMTerms() if mterm.getIoType() == "OUTPUT"}


cache = {}


def outputs_cached(kind):
    if kind not in cache:
        cache[kind] = outputs_of(kind)
    return cache[kind]


def sequential(kind):
    return kind.startswith(("DFF", "SDF", "ICG")) or masters[kind].isBlock()


def register(kind):
    return kind.startswith(("DFF", "SDF"))


# Netlists and their values
libraries = [path for path in glob.glob(os.path.join(os.environ["PLATFORM_DIR"], "lib/NLDM/asap7sc7p5t_*_SS_*.lib*"))
             if ("_LVT_" in path or "_SLVT_" in path) and "DFFHQN" not in path]
functions = liberty_functions(libraries)


base = Netlist(os.environ["ECO_BASE_NETLIST"])
patched = Netlist(os.environ["ECO_NETLIST"])
say(f"base netlist {len(base.cells)} cells, patched {len(patched.cells)} cells")


def registers_of(netlist):
    return {name for name, (kind, pins, src) in netlist.cells.items() if register(kind)}


# Registers that keep their name are common leaves of both netlists.
common = {name for name in registers_of(base) & registers_of(patched) if not name.startswith("_")}


def analyse(netlist):
    structure = Structure(netlist, outputs_cached, sequential, None)
    structure.register_leaves(lambda name, kind, pins, src: name if name in common or masters[kind].isBlock() else None)
    structure.propagate()
    return structure


base_structure = analyse(base)
patched_structure = analyse(patched)


def register_outputs(netlist, name):
    kind, pins, src = netlist.cells[name]
    return [bit for pin in outputs_cached(kind) for bit in pins.get(pin, [])]


# Exact keys: random values rarely hit a wide decode, such as the write
# enable of one configuration word, so the inputs and clock-gate enables
# of unmatched registers are compared as decision diagrams over the
# common leaves where those stay small.
diagrams = Bdd(4000000)
leaf_order = {}


def leaf_name(netlist, structure, bit, seeds_of):
    if bit in netlist.port_bits and netlist.port_bits[bit][0] == "input":
        return "port:" + bit
    driver = structure.driver.get(bit)
    if driver is None:
        return "const:" + bit
    name, pin, index = driver
    kind = netlist.cells[name][0]
    if name in common or masters[kind].isBlock():
        return f"seq:{name}:{pin}:{index}"
    if register(kind):
        return seeds_of(name) or "zero"
    if kind.startswith("TIE"):
        return "one" if kind.startswith("TIEHI") else "zero"
    return None


def diagram(netlist, structure, bit, seeds_of, memo, budget):
    if bit in memo:
        return memo[bit]
    if len(diagrams.nodes) > budget:
        raise Bdd.TooLarge()
    leaf = leaf_name(netlist, structure, bit, seeds_of)
    if leaf == "zero":
        result = 0
    elif leaf == "one":
        result = 1
    elif leaf is not None:
        if leaf not in leaf_order:
            leaf_order[leaf] = len(leaf_order)
        result = diagrams.variable(leaf_order[leaf])
    else:
        name, pin, index = structure.driver[bit]
        kind, pins, src = netlist.cells[name]
        expression = functions.get(kind, {}).get(pin)
        if expression is None:
            raise Bdd.TooLarge()
        scope = {other: diagram(netlist, structure, bits[0], seeds_of, memo, budget)
                 for other, bits in pins.items() if other not in outputs_cached(kind)}
        result = diagrams.evaluate(expression, scope)
    memo[bit] = result
    return result


def exact(netlist, structure, bit, seeds_of, memo, values):
    try:
        return f"d{diagram(netlist, structure, bit, seeds_of, memo, len(diagrams.nodes) + 200000)}"
    except (Bdd.TooLarge, RecursionError):
        return f"v{values.value.get(bit)}"


def clock_key(netlist, structure, values, bit, seeds_of, memo, depth=0):
    """The enables of the clock gates in front of a clock pin"""
    driver = structure.driver.get(bit)
    if driver is None or depth > 8:
        return bit
    name, pin, index = driver
    kind, pins, src = netlist.cells[name]
    if kind.startswith("ICG"):
        enable = exact(netlist, structure, pins["ENA"][0], seeds_of, memo, values)
        return f"{enable}/{clock_key(netlist, structure, values, pins['CLK'][0], seeds_of, memo, depth + 1)}"
    if kind.startswith(("BUF", "INV")):
        return f"{kind[:3]}/{clock_key(netlist, structure, values, pins['A'][0], seeds_of, memo, depth + 1)}"
    return name


def register_key(netlist, structure, values, name, seeds_of, memo):
    kind, pins, src = netlist.cells[name]
    inputs = [f"{pin}={exact(netlist, structure, bits[0], seeds_of, memo, values)}" for pin, bits in sorted(pins.items())
              if pin not in outputs_cached(kind) and pin != "CLK"]
    return digest(kind[:3], clock_key(netlist, structure, values, pins["CLK"][0], seeds_of, memo), *inputs)


# A name is common only where the register keeps its clock enable as
# well: synthesis can give a name of the base to another register of the
# same array (cfg1[1][5] was word 16 of the base and word 1 after the
# patch).
for attempt in range(4):
    base_values = Signatures(base, base_structure, functions,
                             leaves={bit: "" for name in registers_of(base) - common for bit in register_outputs(base, name)})
    patched_values = Signatures(patched, patched_structure, functions,
                                leaves={bit: "" for name in registers_of(patched) - common
                                        for bit in register_outputs(patched, name)})
    base_memo, patched_memo = {}, {}
    moved = set()
    for name in common:
        base_clock = clock_key(base, base_structure, base_values, base.cells[name][1]["CLK"][0], lambda other: None, base_memo)
        patched_clock = clock_key(patched, patched_structure, patched_values, patched.cells[name][1]["CLK"][0],
                                  lambda other: None, patched_memo)
        if base_clock != patched_clock:
            moved.add(name)
    say(f"names: {len(moved)} registers keep a name but not their clock enable")
    if not moved:
        break
    common -= moved
    base_structure = analyse(base)
    patched_structure = analyse(patched)

# Registers whose name changed or that have none are matched by the
# values of their inputs and the enables of their clock gates, with the
# unmatched ones held at zero, in rounds until no more match.
loose_base = sorted(registers_of(base) - common)
loose_patched = sorted(registers_of(patched) - common)
twin = {}
seeds = {}
for round_number in range(6):
    base_values = Signatures(base, base_structure, functions,
                             leaves={bit: seeds.get(("base", name), "") for name in loose_base
                                     for bit in register_outputs(base, name)})
    patched_values = Signatures(patched, patched_structure, functions,
                                leaves={bit: seeds.get(("patched", name), "") for name in loose_patched
                                        for bit in register_outputs(patched, name)})
    base_keys = collections.defaultdict(list)
    memo = {}
    matched_base = set(twin.values())
    for name in loose_base:
        if name not in matched_base:
            base_keys[register_key(base, base_structure, base_values, name,
                                   lambda other: seeds.get(("base", other)), memo)].append(name)
    found = 0
    patched_keys = collections.defaultdict(list)
    memo = {}
    for name in loose_patched:
        if name not in twin:
            patched_keys[register_key(patched, patched_structure, patched_values, name,
                                      lambda other: seeds.get(("patched", other)), memo)].append(name)
    for key, names in patched_keys.items():
        if len(names) == 1 and len(base_keys.get(key, [])) == 1:
            twin[names[0]] = base_keys[key][0]
            seeds[("patched", names[0])] = seeds[("base", base_keys[key][0])] = "twin" + key
            found += 1
    if found == 0:
        break
# What is left pairs by the register's name without the flop type that
# synthesis appends ($_DFFE_PP_, $_SDFFCE_PP0P_), which changes with the
# register's function.
def stem(name):
    return name.split("$", 1)[0] if "$" in name and not name.startswith("_") else None


left_base = collections.defaultdict(list)
for name in loose_base:
    if name not in set(twin.values()) and stem(name):
        left_base[stem(name)].append(name)
for name in loose_patched:
    if name not in twin and stem(name) and len(left_base.get(stem(name), [])) == 1:
        twin[name] = left_base.pop(stem(name))[0]
        seeds[("patched", name)] = seeds[("base", twin[name])] = "stem" + name
new_registers = [name for name in loose_patched if name not in twin]
gone = [name for name in loose_base if name not in twin.values()]
say(f"registers: {len(common)} by name, {len(twin)} by function, {len(new_registers)} new, {len(gone)} of the base unmatched")
if gone:
    fail(f"registers of the base without a counterpart: {gone[:10]}")
for name in new_registers:
    seeds[("patched", name)] = "new" + name
patched_values = Signatures(patched, patched_structure, functions,
                            leaves={bit: seeds[("patched", name)] for name in loose_patched
                                    for bit in register_outputs(patched, name)})
base_values = Signatures(base, base_structure, functions,
                         leaves={bit: seeds[("base", name)] for name in loose_base
                                 for bit in register_outputs(base, name)})


def base_name(name):
    """The base register that a patched register is, or None if new"""
    return name if name in common else twin.get(name)


# Names
# Sign-off pairs registers by name, with the RTL as with the synthesized
# netlist, and synthesis of the patched RTL names the words of cfg1 and
# cfg2 anew (cfg1[1][5] was word 16 of the base and is word 1 after the
# patch). A matched register with a name of its own therefore takes its
# name in the patched netlist in the database, in place. Registers that
# synthesis numbers (_75709_) keep the base's number, and the patched
# netlist is written with those numbers as the ECO's synthesized netlist.
database_renames = {base: name for name, base in twin.items() if name != base and not base.startswith("_")}
renames = {name: base for name, base in twin.items() if name != base and base.startswith("_")}
taken = set(renames.values())
# A base name that a gate of the patched netlist holds moves that gate
# aside.
for name in patched.cells:
    if name in taken and name not in renames:
        renames[name] = f"{name}patched"
for name in new_registers:
    if name in base.cells or name in taken:
        fail(f"new register {name} has the name of a base register")
pattern = re.compile(r"^(\s+\S+\s+)(\\\S+ |\S+)(\s*\()", re.M)


def renamed(match):
    name = match.group(2).strip().lstrip("\\")
    if name not in renames:
        return match.group(0)
    return f"{match.group(1)}\\{renames[name]} {match.group(3)}"


with open(os.environ["ECO_NETLIST"]) as handle:
    text = handle.read()
with open(os.environ["ECO_RENAMED_NETLIST"], "w") as handle:
    handle.write(pattern.sub(renamed, text))
say(f"{len(renames)} numbered registers keep their base numbers in {os.environ['ECO_RENAMED_NETLIST']}")


def value(values, bit):
    if bit not in values.value:
        fail(f"no value for net {bit}")
    return values.value[bit]


# Database counterparts of base nets
def database_net(bit, depth=0):
    """The database net that carries the base netlist's net bit, or None"""
    if bit in base.port_bits and base.port_bits[bit][0] == "input":
        bterm = block.findBTerm(bit)
        if bterm is None:
            return None
        net = bterm.getNet()
        # Past the input buffer, so that the port keeps its one load
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
            output = [iterm for iterm in loads[0].getInst().getITerms() if iterm.isOutputSignal()][0]
            return output.getNet()
        return net
    driver = base_structure.driver.get(bit)
    if driver is None:
        return None
    name, pin, index = driver
    kind = base.cells[name][0]
    instance = find_instance(name)
    if instance is not None and not masters[kind].isBlock():
        iterm = instance.findITerm(pin)
        if iterm is not None and iterm.getNet() is not None:
            return iterm.getNet()
    if kind.startswith("BUF") and depth < 8:
        return database_net(base.cells[name][1]["A"][0], depth + 1)
    return None


by_value = {}
for bit, number in base_values.value.items():
    by_value.setdefault(number, []).append(bit)

reuse_cache = {}


refused = collections.Counter()


def same_function(base_bit, patched_bit):
    """Equal values are only a hint: a rare decode can agree with another
    net on every pattern, so reuse takes equal structure or equal
    decision diagrams."""
    identity = base_structure.identity.get(base_bit)
    if identity is not None and identity == patched_structure.identity.get(patched_bit):
        return True
    try:
        budget = len(diagrams.nodes) + 300000
        left = diagram(base, base_structure, base_bit, lambda other: seeds.get(("base", other)), base_memo, budget)
        right = diagram(patched, patched_structure, patched_bit, lambda other: seeds.get(("patched", other)), patched_memo, budget)
    except (Bdd.TooLarge, RecursionError):
        refused["too large to prove"] += 1
        return False
    if left != right:
        refused["equal values, other function"] += 1
    return left == right


def reused(bit):
    """A database net with the function of the patched net bit"""
    if bit in reuse_cache:
        return reuse_cache[bit]
    found = None
    for candidate in by_value.get(value(patched_values, bit), []):
        if not same_function(candidate, bit):
            continue
        found = database_net(candidate)
        if found is not None:
            break
    reuse_cache[bit] = found
    return found


# Endpoints
# An input differs where its values differ. Where they agree but the two
# cones are built differently, the decision diagrams decide, since a
# read of one new register address is one pattern in thousands; a cone
# too large for them rests on the values and is counted.
base_memo, patched_memo = {}, {}
unproved = []


def differs(base_bit, patched_bit, label):
    if value(patched_values, patched_bit) != value(base_values, base_bit):
        return True
    if base_structure.identity.get(base_bit) is not None and \
            base_structure.identity.get(base_bit) == patched_structure.identity.get(patched_bit):
        return False
    try:
        budget = len(diagrams.nodes) + 300000
        left = diagram(base, base_structure, base_bit, lambda other: seeds.get(("base", other)), base_memo, budget)
        right = diagram(patched, patched_structure, patched_bit, lambda other: seeds.get(("patched", other)), patched_memo, budget)
        return left != right
    except (Bdd.TooLarge, RecursionError):
        unproved.append(label)
        return False


# A register's next state is its data input where its clock gates are
# open and its own value elsewhere, so that an enable that synthesis
# moves between the gate and the data input is no change.
def enables(netlist, structure, bit, depth=0):
    driver = structure.driver.get(bit)
    if driver is None or depth > 8:
        return []
    name, pin, index = driver
    kind, pins, src = netlist.cells[name]
    if kind.startswith("ICG"):
        return [pins["ENA"][0]] + enables(netlist, structure, pins["CLK"][0], depth + 1)
    if kind.startswith(("BUF", "INV")):
        return enables(netlist, structure, pins["A"][0], depth + 1)
    return []


def next_state(netlist, structure, values, memo, seeds_of, name, data_bit):
    kind, pins, src = netlist.cells[name]
    gates = enables(netlist, structure, pins["CLK"][0])
    own = pins["QN"][0]
    open_value = values.mask
    for bit in gates:
        open_value &= value(values, bit)
    number = (open_value & value(values, data_bit)) | (~open_value & ~value(values, own) & values.mask)
    try:
        budget = len(diagrams.nodes) + 300000
        gate_open = 1
        for bit in gates:
            gate_open = diagrams.apply("and", gate_open, diagram(netlist, structure, bit, seeds_of, memo, budget))
        data = diagram(netlist, structure, data_bit, seeds_of, memo, budget)
        hold = diagrams.negate(diagram(netlist, structure, own, seeds_of, memo, budget))
        exact_state = diagrams.apply("or", diagrams.apply("and", gate_open, data),
                                     diagrams.apply("and", diagrams.negate(gate_open), hold))
    except (Bdd.TooLarge, RecursionError):
        exact_state = None
    return number, exact_state


changed = []
for name, (kind, pins, src) in patched.cells.items():
    if not register(kind) or name in new_registers:
        continue
    twin_name = base_name(name)
    for pin, bits in pins.items():
        if pin in outputs_cached(kind) or pin == "CLK":
            continue
        base_bits = base.cells[twin_name][1].get(pin)
        if pin != "D":
            if any(differs(base_bit, bit, f"{name}/{pin}") for base_bit, bit in zip(base_bits, bits)):
                changed.append((twin_name, pin, bits[0]))
            continue
        if not differs(base_bits[0], bits[0], f"{name}/D"):
            continue
        patched_number, patched_exact = next_state(patched, patched_structure, patched_values, patched_memo,
                                                   lambda other: seeds.get(("patched", other)), name, bits[0])
        base_number, base_exact = next_state(base, base_structure, base_values, base_memo,
                                             lambda other: seeds.get(("base", other)), twin_name, base_bits[0])
        if patched_number != base_number or (patched_exact is not None and base_exact is not None and patched_exact != base_exact):
            changed.append((twin_name, pin, bits[0]))
        elif patched_exact is None or base_exact is None:
            unproved.append(f"{name}/D")
say(f"endpoints compared: {len(unproved)} register inputs too large for the diagrams rest on the values")


def gated(netlist, structure, name, rename):
    kind, pins, src = netlist.cells[name]
    return frozenset(rename(load) for load, pin, index in structure.loads.get(pins["GCLK"][0], [])
                     if register(netlist.cells[load][0]) and rename(load) is not None)


base_gates = {gated(base, base_structure, name, lambda load: load): name
              for name, (kind, pins, src) in base.cells.items() if kind.startswith("ICG")}
new_gates = []
gate_twin = {}
for name, (kind, pins, src) in patched.cells.items():
    if not kind.startswith("ICG"):
        continue
    registers = gated(patched, patched_structure, name, base_name)
    if not name.startswith("_") and name in base.cells:
        gate = name
    else:
        gate = base_gates.get(registers) if registers else None
    if gate is None:
        loads = [load for load, pin, index in patched_structure.loads.get(pins["GCLK"][0], [])]
        if loads and all(load in new_registers for load in loads):
            new_gates.append(name)
            continue
        fail(f"clock gate {name} of the patched netlist has no counterpart ({len(registers)} registers)")
    gate_twin[name] = gate
    for pin in ("ENA", "SE"):
        if value(patched_values, pins[pin][0]) != value(base_values, base.cells[gate][1][pin][0]):
            changed.append((gate, pin, pins[pin][0]))
for name, (kind, pins, src) in patched.cells.items():
    if masters[kind].isBlock():
        for pin, bits in pins.items():
            if pin in outputs_cached(kind) or pin == "clk":
                continue
            if [value(patched_values, bit) for bit in bits] != [value(base_values, bit) for bit in base.cells[name][1][pin]]:
                fail(f"macro input {name}/{pin} changes")
for bit, (direction, root) in patched.port_bits.items():
    if direction == "output" and value(patched_values, root) != value(base_values, base.port_bits[bit][1]):
        fail(f"output port {bit} changes")
say(f"endpoints: {len(changed)} changed, {len(new_registers)} new registers, {len(new_gates)} new clock gates")
for name, pin, bit in changed:
    say(f"  changed {name}/{pin}")
for name in new_registers:
    say(f"  new register {name}")

# Hand-written correction (optional): a small module, synthesized alone,
# that takes a changed register's base data net and computes its patched
# next state, in place of the patched netlist's cone. Its ports join
# registers by name (ECO_FIX_MAP). It must give the patched netlist's
# next state on every pattern, and the endpoints that it drives leave the
# list of cones to copy.
fix = None
fix_ports = []      # (fix port bit, kind, patched register)
if os.environ.get("ECO_FIX_NETLIST"):
    fix = Netlist(os.environ["ECO_FIX_NETLIST"])
    by_stem = {}
    for name, (kind, pins, src) in patched.cells.items():
        if register(kind):
            by_stem[name.split("$", 1)[0]] = name
    with open(os.environ["ECO_FIX_MAP"]) as handle:
        rows = [line.split() for line in handle if line.strip() and not line.lstrip().startswith("#")]
    mapped = set()
    for row in rows:
        if len(row) != 3 or row[1] not in ("data", "qn", "d"):
            fail(f"fix map: unread row {' '.join(row)}")
        port, kind, stem_name = row
        if port not in fix.ports:
            fail(f"fix map: {port} is no port of the correction")
        direction, bounds = fix.ports[port]
        if (direction == "output") != (kind == "d"):
            fail(f"fix map: {port} is an {direction}, not of kind {kind}")
        if bounds:
            msb, lsb = bounds
            bits = [(f"{port}[{index}]", f"{stem_name}[{index}]") for index in range(min(msb, lsb), max(msb, lsb) + 1)]
        else:
            bits = [(port, stem_name)]
        for bit, register_stem in bits:
            if register_stem not in by_stem:
                fail(f"fix map: no register {register_stem} in the patched netlist")
            fix_ports.append((bit, kind, by_stem[register_stem]))
        mapped.add(port)
    unmapped = sorted(set(fix.ports) - mapped)
    if unmapped:
        fail(f"fix map: ports without a row: {unmapped}")
    fix_structure = Structure(fix, lambda kind: {pin for pin in functions.get(kind, {})}, lambda kind: False, None)
    fix_structure.register_leaves(lambda name, kind, pins, src: None)
    fix_structure.propagate()
    leaves = {}
    for bit, kind, name in fix_ports:
        if kind == "data":
            twin_name = base_name(name)
            if twin_name is None:
                fail(f"fix map: {name} is new and has no base data net")
            leaves[fix.port_bits[bit][1]] = value(base_values, base.cells[twin_name][1]["D"][0])
        elif kind == "qn":
            leaves[fix.port_bits[bit][1]] = value(patched_values, patched.cells[name][1]["QN"][0])
    fix_values = Signatures(fix, fix_structure, functions, leaves=leaves)
    fixed = set()
    active = 0
    for bit, kind, name in fix_ports:
        if kind != "d":
            continue
        twin_name = base_name(name)
        kind_p, pins_p, src_p = patched.cells[name]
        kind_b, pins_b, src_b = base.cells[twin_name]
        open_p, open_b = patched_values.mask, base_values.mask
        for gate in enables(patched, patched_structure, pins_p["CLK"][0]):
            open_p &= value(patched_values, gate)
        for gate in enables(base, base_structure, pins_b["CLK"][0]):
            open_b &= value(base_values, gate)
        result = value(fix_values, fix.port_bits[bit][1])
        want = (open_p & value(patched_values, pins_p["D"][0])) | (~open_p & ~value(patched_values, pins_p["QN"][0]) & patched_values.mask)
        have = (open_b & result) | (~open_b & ~value(base_values, pins_b["QN"][0]) & base_values.mask)
        if want != have:
            first = ((want ^ have) & -(want ^ have)).bit_length() - 1
            def at(number):
                return (number >> first) & 1
            say(f"fix: first differing pattern {first}: " + " ".join(
                f"{port}={at(value(fix_values, fix.port_bits[port][1]))}" for port in sorted(fix.port_bits)
                if fix.port_bits[port][0] == "input") +
                f" open_p={at(open_p)} open_b={at(open_b)} patched_d={at(value(patched_values, pins_p['D'][0]))}"
                f" base_d={at(value(base_values, pins_b['D'][0]))} fix={at(result)}")
            fail(f"fix: {bit} differs from the patched next state of {name} on {bin(want ^ have).count('1')} patterns")
        active += bin(open_b & (result ^ value(base_values, pins_b["D"][0]))).count("1")
        fixed.add(twin_name)
    if active == 0:
        fail("fix: the patterns never reach a case where the correction changes a register")
    covered = [entry for entry in changed if entry[0] in fixed and entry[1] == "D"]
    changed = [entry for entry in changed if not (entry[0] in fixed and entry[1] == "D")]
    say(f"fix: {len(fix.cells)} cells from {os.environ['ECO_FIX_NETLIST']} give the patched next state of "
        f"{len(fixed)} registers on every pattern ({active} register loads changed); "
        f"{len(covered)} changed endpoints taken, {len(changed)} left to their cones")

# Cones of the endpoints
created = {}        # patched cell -> database instance
nets = {}           # patched bit -> database net
counter = collections.Counter()
placed_near = {}


def instance_name(name):
    return database_name(name) if register(patched.cells[name][0]) else PREFIX + name.strip("_")


def new_net(bit):
    net = make_net(f"{PREFIX}net_{len(nets)}")
    nets[bit] = net
    return net


def net_for(bit):
    """The database net that carries the patched net bit, creating its
    driver's cone where no base net has its values"""
    if bit in nets:
        return nets[bit]
    if not (bit in patched_structure.driver and patched_structure.driver[bit][0] in new_registers + new_gates):
        found = reused(bit)
        if found is not None:
            nets[bit] = found
            return found
    driver = patched_structure.driver.get(bit)
    if driver is None:
        fail(f"patched net {bit} has no driver and no counterpart")
    name, pin, index = driver
    kind, pins, src = patched.cells[name]
    if name not in created:
        create(name)
    return nets[bit]


def create(name):
    kind, pins, src = patched.cells[name]
    if register(kind):
        master = masters["SDFHx1_ASAP7_75t_L"]
    elif kind.startswith("ICG"):
        # ICGx4, as the root gates: the new gate drives its registers
        # without a tree, and an ICGx1 on 13 of them gave 99.9 ps of
        # clock slew at TT
        master = masters["ICGx4_ASAP7_75t_L"]
    else:
        master = masters[kind]
    instance = make_instance(master, instance_name(name))
    created[name] = instance
    counter[master.getName()] += 1
    for pin, bits in pins.items():
        if pin in outputs_cached(kind):
            for bit in bits:
                if bit not in nets:
                    new_net(bit)
                connect(instance.findITerm(pin), nets[bit])
    for pin, bits in pins.items():
        if pin in outputs_cached(kind) or pin == "CLK" or (kind.startswith("ICG") and pin == "SE"):
            continue
        connect(instance.findITerm(pin), net_for(bits[0]))
    return instance


for name in new_registers:
    create(name)
for name in new_gates:
    create(name)


def data_head(instance, pin):
    """The input pin that a register's data comes in by: single-load
    buffers in front of it (hold cells) stay in front of it"""
    iterm = instance.findITerm(pin)
    while True:
        net = iterm.getNet()
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        loads = [other for other in net.getITerms() if other.isInputSignal()]
        if len(drivers) == 1 and len(loads) == 1 and drivers[0].getInst().getMaster().getName().startswith(("BUF", "HB")) \
                and not drivers[0].getInst().getName().startswith("clk"):
            iterm = [other for other in drivers[0].getInst().getITerms() if other.isInputSignal()][0]
            continue
        return iterm


def database_register(name):
    """The database instance of a patched register, new or of the base"""
    if name in created:
        return created[name]
    instance = find_instance(base_name(name))
    if instance is None:
        fail(f"no instance {base_name(name)} in the database")
    return instance


# The correction's cells, joined to the registers' nets
if fix is not None:
    fix_nets = {}
    heads = {}
    for bit, kind, name in fix_ports:
        instance = database_register(name)
        if kind == "data":
            heads[name] = data_head(instance, "D")
            fix_nets[fix.port_bits[bit][1]] = heads[name].getNet()
        elif kind == "qn":
            net = instance.findITerm("QN").getNet()
            if net is None:
                fail(f"fix: {name} has no QN net")
            fix_nets[fix.port_bits[bit][1]] = net
    fix_outputs = {fix.port_bits[bit][1] for bit, kind, name in fix_ports if kind == "d"}
    for cell, (kind, pins, src) in fix.cells.items():
        instance = make_instance(masters[kind], f"{PREFIX}fix_{cell.strip('_')}")
        created[f"fix:{cell}"] = instance
        counter[kind] += 1
        for pin, bits in pins.items():
            if pin not in outputs_cached(kind):
                continue
            if bits[0] not in fix_nets:
                fix_nets[bits[0]] = make_net(f"{PREFIX}fix_net_{len(fix_nets)}")
            connect(instance.findITerm(pin), fix_nets[bits[0]])
    for cell, (kind, pins, src) in fix.cells.items():
        instance = created[f"fix:{cell}"]
        for pin, bits in pins.items():
            if pin in outputs_cached(kind):
                continue
            if bits[0] not in fix_nets:
                fail(f"fix: net {bits[0]} of the correction has no driver")
            connect(instance.findITerm(pin), fix_nets[bits[0]])
    for bit, kind, name in fix_ports:
        if kind != "d":
            continue
        iterm = heads.get(name) or data_head(database_register(name), "D")
        disconnect(iterm)
        connect(iterm, fix_nets[fix.port_bits[bit][1]])

# Changed endpoints join their new cones.
freed = []
for name, pin, bit in changed:
    instance = find_instance(name)
    if instance is None:
        fail(f"no instance {name} in the database")
    target = net_for(bit)
    iterm = data_head(instance, pin)
    freed.append(iterm.getNet())
    disconnect(iterm)
    connect(iterm, target)

# Dead logic out
removed = []
pending = list(freed)
while pending:
    net = pending.pop()
    if net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    for driver in drivers:
        instance = driver.getInst()
        kind = instance.getMaster().getName()
        if sequential(kind) or instance.getName().startswith("clk"):
            continue
        outputs = [iterm.getNet() for iterm in instance.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
        if any(other.getBTerms() or any(load.isInputSignal() for load in other.getITerms()) for other in outputs):
            continue
        inputs = [iterm.getNet() for iterm in instance.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        removed.append(instance.getName())
        remove_instance(instance)
        for other in outputs:
            if not other.getITerms() and not other.getBTerms():
                remove_net(other)
        pending.extend(inputs)
say(f"reuse refused: {dict(refused)}")
say(f"cells created: {sum(counter.values())} ({', '.join(f'{count} {kind}' for kind, count in counter.most_common())})")
say(f"cells removed as dead: {len(removed)}")
for name in removed:
    say(f"  removed {name}")

# Places: each new cell at the mean of the cells that share its nets, in
# a few passes, so that new cells follow the ones that they join
def location(instance):
    box = instance.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


placed = set()
new_instances = list(created.values())
for sweep in range(4):
    for instance in new_instances:
        points = []
        for iterm in instance.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            for other in net.getITerms():
                neighbour = other.getInst()
                if neighbour.getName() == instance.getName():
                    continue
                if neighbour.getName() in placed or neighbour not in new_instances:
                    points.append(location(neighbour))
        if points:
            x = sum(point[0] for point in points) // len(points)
            y = sum(point[1] for point in points) // len(points)
            instance.setLocation(x, y)
            instance.setPlacementStatus("PLACED")
            placed.add(instance.getName())
unplaced = [instance.getName() for instance in new_instances if instance.getName() not in placed]
if unplaced:
    fail(f"new cells with no placed neighbour: {unplaced[:10]}")


# Clocks: a new register or gate takes the leaf of its source's subtree
# that lies nearest to it, so that it is clocked with its neighbours.
def clock_buffer(instance):
    return instance.getMaster().getName().startswith(("BUF", "HB", "INV")) and not instance.getMaster().isBlock()


def leaves_below(net):
    found = []
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        drives_sink = False
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            instance = iterm.getInst()
            if clock_buffer(instance):
                stack.extend(other.getNet() for other in instance.getITerms() if other.isOutputSignal() and other.getNet() is not None)
            elif register(instance.getMaster().getName()):
                drives_sink = True
        if drives_sink:
            found.append(current)
    return found


def clock_source(bit):
    """The database net at the top of the subtree that the patched clock
    net bit corresponds to"""
    if bit in nets:
        return nets[bit]
    if bit in patched.port_bits:
        return block.findBTerm(bit).getNet()
    name, pin, index = patched_structure.driver[bit]
    kind = patched.cells[name][0]
    if not kind.startswith("ICG"):
        fail(f"clock {bit} of the patched netlist does not come from a clock gate or the port")
    twin = name if not name.startswith("_") else gate_twin.get(name)
    instance = find_instance(twin) if twin else None
    if instance is None:
        fail(f"no database clock gate for {name}")
    return instance.findITerm("GCLK").getNet()


def distance(net, point):
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
    if not drivers:
        return 1 << 40
    x, y = location(drivers[0])
    return abs(x - point[0]) + abs(y - point[1])


clock_sinks = []
for name in new_gates + new_registers:
    instance = created[name]
    bit = patched.cells[name][1]["CLK"][0]
    source = clock_source(bit)
    clock_sinks.append(instance.getName())
    if bit in nets:
        connect(instance.findITerm("CLK"), source)
        continue
    leaves = leaves_below(source)
    if not leaves:
        fail(f"no clock leaf below {source.getName()} for {name}")
    leaf = min(leaves, key=lambda net: distance(net, location(instance)))
    connect(instance.findITerm("CLK"), leaf)
    say(f"  {instance.getName()} clocked from {leaf.getName()}")

# Test controls: a new gate's SE from the nearest clock gate of the base
base_gate_instances = [instance for instance in block.getInsts()
                       if instance.getMaster().getName().startswith("ICG") and instance not in new_instances]
for name in new_gates:
    instance = created[name]
    nearest = min(base_gate_instances,
                  key=lambda other: abs(location(other)[0] - location(instance)[0]) + abs(location(other)[1] - location(instance)[1]))
    connect(instance.findITerm("SE"), nearest.findITerm("SE").getNet())


# Scan: the new registers go into the chain of the nearest base scan
# flop of the core clock, in order of x, in front of it.
def root_port(net, depth=0):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if net.getBTerms() and not drivers:
        return net.getBTerms()[0].getName()
    if not drivers or depth > 40:
        return None
    instance = drivers[0].getInst()
    source = instance.findITerm("CLK") if instance.getMaster().getName().startswith("ICG") else \
        [iterm for iterm in instance.getITerms() if iterm.isInputSignal()][0]
    return root_port(source.getNet(), depth + 1) if source.getNet() is not None else None


if new_registers:
    chain = sorted((created[name] for name in new_registers), key=lambda instance: location(instance))
    centre = location(chain[0])
    flops = sorted((instance for instance in block.getInsts()
                    if instance.getMaster().getName().startswith("SDF") and instance not in new_instances),
                   key=lambda other: abs(location(other)[0] - centre[0]) + abs(location(other)[1] - centre[1]))
    follower = None
    for candidate in flops[:200]:
        if root_port(candidate.findITerm("CLK").getNet()) == "clk":
            follower = candidate
            break
    if follower is None:
        fail("no scan flop of clk near the new registers")
    scan_in = follower.findITerm("SI").getNet()
    enable = follower.findITerm("SE").getNet()
    for instance in chain:
        connect(instance.findITerm("SI"), scan_in)
        connect(instance.findITerm("SE"), enable)
        scan_in = instance.findITerm("QN").getNet()
    disconnect(follower.findITerm("SI"))
    connect(follower.findITerm("SI"), scan_in)
    say(f"scan: {len(chain)} new registers in front of {follower.getName()}")

# Open inputs would be an error of the import
for instance in new_instances:
    for iterm in instance.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is None and iterm.getSigType() not in ("POWER", "GROUND"):
            fail(f"input {instance.getName()}/{iterm.getMTerm().getName()} left open")

with open(os.environ["ECO_REPORT"], "w") as handle:
    handle.write("\n".join(report_lines) + "\n")
with open(os.environ["ECO_REPORT"] + ".removed", "w") as handle:
    handle.write("".join(f"{name}\n" for name in removed))
with open(os.environ["ECO_REPORT"] + ".names", "w") as handle:
    handle.write("".join(f"{base} {name}\n" for base, name in sorted(database_renames.items())))
with open(os.environ["ECO_REPORT"] + ".sinks", "w") as handle:
    handle.write("".join(f"{name}\n" for name in clock_sinks))
for instance in new_instances:
    x, y = instance.getLocation()
    edits.append(f"eco_place {quoted(instance.getName())} {x} {y}")

# Renames in two steps, since a new name can be the old name of another
# register
for index, base in enumerate(sorted(database_renames)):
    edits.append(f"eco_rename {quoted(database_name(base))} {quoted(f'{PREFIX}rename_{index}')}")
for index, base in enumerate(sorted(database_renames)):
    target = database_name(database_renames[base])
    if find_instance(database_renames[base]) is not None and database_renames[base] not in database_renames:
        fail(f"register {database_renames[base]} would take the name of a base cell that keeps it")
    edits.append(f"eco_rename {quoted(f'{PREFIX}rename_{index}')} {quoted(target)}")
say(f"{len(database_renames)} registers take their names in the patched netlist")
with open(os.environ["ECO_EDITS"], "w") as handle:
    handle.write("# Generated by flow/eco_import.py from the base and patched netlists. Do not edit.\n")
    handle.write("\n".join(edits) + "\n")
say(f"{len(edits)} edits written to {os.environ['ECO_EDITS']}")
