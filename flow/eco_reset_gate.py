# Handshake outputs gated by their reset, in the routed database
# Usage: openroad -no_init -python -exit flow/eco_reset_gate.py
# Environment: ECO_BASE_DB, ECO_NETLIST, ECO_PREVIOUS_NETLIST,
# ECO_RENAMED_NETLIST, ECO_EDITS, ECO_REPORT.
#
# The patched RTL drives each handshake output from its register through
# a gate that its reset synchronizer's output forces low. In the
# patched netlist each such port is found by the synchronizer flop in the
# cone of its driving gate. In the database the register keeps its scan
# flop, its synchronous reset and its place in the chain; only the path to
# the port changes. From the port back, the output buffer and every
# buffer that feeds nothing but the port stay; the inverter in front of
# them (the flop drives QN) becomes a NOR2 of the flop's QN and the reset,
# or, where the cell in front of them also feeds the core, a NOR2 beside it
# takes over the port's buffers alone. So the port keeps one gate behind its
# register, and the core still reads the register itself.
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import Netlist, pair_numbered, write_renamed  # noqa: E402

PREFIX = "eco2_"
GATE = {1: "NOR2x1_ASAP7_75t_L", 2: "NOR2x2_ASAP7_75t_L"}
INVERTER = "INVx1_ASAP7_75t_L"
BUFFER = "BUFx4_ASAP7_75t_L"
# A NOR2's rising edge is slow on a long wire; beyond this reach from the
# gate, a buffer beside it drives the port's buffers.
REACH = 20000
SYNCHRONIZER = "rst_sync.release_chain[1]"
report_lines = []


def say(line):
    print(f"eco_reset_gate: {line}")
    report_lines.append(line)


def write_report():
    with open(os.environ["ECO_REPORT"], "w") as handle:
        handle.write("\n".join(report_lines) + "\n")


def fail(line):
    say(f"FAIL {line}")
    write_report()
    sys.exit(1)


def passes(kind):
    return re.match(r"(BUF|HB\d|INV)", kind) is not None


def inverts(kind):
    return kind.startswith("INV")


# Patched netlist
netlist = Netlist(os.environ["ECO_NETLIST"])
drivers = {}
for name, (kind, pins, _) in netlist.cells.items():
    for pin, bits in pins.items():
        for bit in bits:
            if pin in ("Y", "QN", "H", "L", "GCLK") or pin.startswith("rd_out"):
                drivers[bit] = (name, pin)


def netlist_source(bit):
    """First cell behind a bit that is no buffer or inverter"""
    while bit in drivers:
        name, _ = drivers[bit]
        kind = netlist.cells[name][0]
        if not passes(kind):
            return name
        bit = netlist.cells[name][1]["A"][0]
    return None


targets = {}
for port, (direction, bit) in sorted(netlist.port_bits.items()):
    if direction != "output":
        continue
    gate = netlist_source(bit)
    if gate is None or netlist.cells[gate][0].startswith(("DFF", "SDF")):
        continue
    inputs = [bits[0] for pin, bits in netlist.cells[gate][1].items() if pin != "Y"]
    sources = [netlist_source(bit) for bit in inputs]
    synchronizers = [source for source in sources if source is not None and SYNCHRONIZER in source]
    if not synchronizers:
        continue
    registers = [source for source in sources if source is not None and SYNCHRONIZER not in source
                 and netlist.cells[source][0].startswith(("DFF", "SDF"))]
    if len(synchronizers) != 1 or len(registers) != 1 or len(inputs) != 2:
        fail(f"{port}: its gate {gate} ({netlist.cells[gate][0]}) takes {sources}, not one register and one reset")
    targets[port] = {"register": registers[0], "synchronizer": synchronizers[0].split(".")[0]}
if not targets:
    fail("no output port is gated by a reset synchronizer")
say(f"{len(targets)} outputs gated by their reset in {os.environ['ECO_NETLIST']}: {' '.join(targets)}")

# Database
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ECO_BASE_DB"])
block = db.getChip().getBlock()
masters = {master.getName(): master for library in db.getLibs() for master in library.getMasters()}
for kind in list(GATE.values()) + [INVERTER, BUFFER]:
    if kind not in masters:
        fail(f"no master {kind}")
edits = []


def quoted(name):
    return "{" + name + "}"


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def output_term(instance):
    terms = [iterm for iterm in instance.getITerms() if iterm.isOutputSignal()]
    return terms[0] if len(terms) == 1 else None


def input_term(instance):
    terms = [iterm for iterm in instance.getITerms() if iterm.isInputSignal()]
    return terms[0] if len(terms) == 1 else None


def driver_of(net):
    found = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return found[0] if len(found) == 1 else None


def fanout(net):
    return len([iterm for iterm in net.getITerms() if iterm.isInputSignal()]) + len(net.getBTerms())


def strength(kind):
    found = re.search(r"x(\d+)", kind)
    return int(found.group(1)) if found else 1


def tree_nets(root):
    """Nets of a reset synchronizer's buffer tree, with their inversion count from its output"""
    found = []
    pending = [(root, 0)]
    while pending:
        net, inversions = pending.pop()
        found.append((net, inversions))
        for load in net.getITerms():
            kind = load.getInst().getMaster().getName()
            if load.isInputSignal() and passes(kind):
                pending.append((output_term(load.getInst()).getNet(), inversions + inverts(kind)))
    return found


def distance(net, x, y):
    best = None
    for iterm in net.getITerms():
        found, px, py = iterm.getAvgXY()
        if not found:
            box = iterm.getInst().getBBox()
            px, py = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        gap = abs(px - x) + abs(py - y)
        best = gap if best is None else min(best, gap)
    return best


# The synchronizer flop's QN is the reset, high while asserted.
trees = {}
for sync in sorted({target["synchronizer"] for target in targets.values()}):
    flop = block.findInst(database_name(f"{sync}.release_chain[1]$_DFF_PN0_"))
    if flop is None:
        fail(f"no flop {sync}.release_chain[1] in the database")
    trees[sync] = tree_nets(flop.findITerm("QN").getNet())
    say(f"{sync}: {len(trees[sync])} nets in the reset tree")

removed = []
created = []
for index, port in enumerate(sorted(targets)):
    target = targets[port]
    bterm = block.findBTerm(port)
    if bterm is None:
        fail(f"no port {port} in the database")

    # Buffers that feed the port alone, from the port back
    head = driver_of(bterm.getNet())
    if head is None or not head.getInst().getMaster().getName().startswith(("BUF", "HB")):
        fail(f"{port}: no output buffer")
    while True:
        net = input_term(head.getInst()).getNet()
        before = driver_of(net)
        if before is None:
            fail(f"{port}: {net.getName()} has no single driver")
        kind = before.getInst().getMaster().getName()
        if fanout(net) != 1 or not kind.startswith(("BUF", "HB")):
            break
        head = before

    # The flop behind them, through buffers and one more inversion
    inversions = 0
    source = before
    while passes(source.getInst().getMaster().getName()):
        inversions += inverts(source.getInst().getMaster().getName())
        source = driver_of(input_term(source.getInst()).getNet())
        if source is None:
            fail(f"{port}: the path back from {net.getName()} ends at a net without a single driver")
    flop = source.getInst()
    if not flop.getMaster().getName().startswith(("SDFH", "DFFHQN")) or source.getMTerm().getName() != "QN":
        fail(f"{port}: {flop.getName()} ({flop.getMaster().getName()}) behind the port is no scan flop's QN")
    if inversions != 1:
        fail(f"{port}: {inversions} inversions from {flop.getName()}/QN to {net.getName()}, not one")
    if flop.getName() not in (database_name(target["register"]), target["register"]):
        fail(f"{port}: {flop.getName()} in the database, {target['register']} in the patched netlist")
    qn = flop.findITerm("QN").getNet()
    alone = fanout(net) == 1
    if alone and (not inverts(kind) or input_term(before.getInst()).getNet().getId() != qn.getId()):
        fail(f"{port}: {before.getInst().getName()} ({kind}) feeds the port alone but is no inverter on {flop.getName()}/QN")
    front = before.getInst()
    x, y = front.getLocation()
    gate = f"{PREFIX}gate_{index}"

    # Reset from the nearest tree net, through a local inverter where
    # that net is the inverse of the reset
    reset, polarity = min(trees[target["synchronizer"]], key=lambda entry: distance(entry[0], x, y))
    reset_net = reset.getName()
    if polarity % 2 == 1:
        reset_inverter = f"{PREFIX}reset_inverter_{index}"
        reset_net = f"{PREFIX}reset_{index}"
        edits.append(f"eco_instance {INVERTER} {quoted(reset_inverter)}")
        edits.append(f"eco_net {quoted(reset_net)}")
        edits.append(f"eco_connect {quoted(reset_inverter)} A {quoted(reset.getName())}")
        edits.append(f"eco_connect {quoted(reset_inverter)} Y {quoted(reset_net)}")
        edits.append(f"eco_place {quoted(reset_inverter)} {x} {y}")
        created.append(reset_inverter)

    hx, hy = head.getInst().getLocation()
    reach = abs(hx - x) + abs(hy - y)
    gate_kind = GATE[1 if reach > REACH or strength(kind) < 2 else 2]
    edits.append(f"eco_instance {gate_kind} {quoted(gate)}")
    if alone:
        # The inverter feeds the port alone and gives way to the gate.
        edits.append(f"eco_remove {quoted(front.getName())}")
        removed.append(front.getName())
        port_net = net.getName()
        how = f"in place of {front.getName()} ({kind})"
    else:
        # The cell in front keeps its core loads; the gate drives the port's buffers.
        port_net = f"{PREFIX}port_{index}"
        edits.append(f"eco_net {quoted(port_net)}")
        pin = input_term(head.getInst()).getMTerm().getName()
        edits.append(f"eco_disconnect {quoted(head.getInst().getName())} {pin} {quoted(net.getName())}")
        edits.append(f"eco_connect {quoted(head.getInst().getName())} {pin} {quoted(port_net)}")
        how = f"beside {front.getName()} ({kind}, {fanout(net) - 1} core loads kept)"
    gate_net = port_net
    if reach > REACH:
        buffer = f"{PREFIX}port_buffer_{index}"
        gate_net = f"{PREFIX}gate_{index}_out"
        edits.append(f"eco_instance {BUFFER} {quoted(buffer)}")
        edits.append(f"eco_net {quoted(gate_net)}")
        edits.append(f"eco_connect {quoted(buffer)} A {quoted(gate_net)}")
        edits.append(f"eco_connect {quoted(buffer)} Y {quoted(port_net)}")
        edits.append(f"eco_place {quoted(buffer)} {x} {y}")
        created.append(buffer)
        how += f", through {BUFFER} to {reach / 1000:.0f} um"
    edits.append(f"eco_connect {quoted(gate)} A {quoted(qn.getName())}")
    edits.append(f"eco_connect {quoted(gate)} B {quoted(reset_net)}")
    edits.append(f"eco_connect {quoted(gate)} Y {quoted(gate_net)}")
    edits.append(f"eco_place {quoted(gate)} {x} {y}")
    created.append(gate)
    say(f"{port}: {gate_kind} {how} on {flop.getName()}/QN, driving {head.getInst().getName()}; reset from "
        f"{reset.getName()} at {distance(reset, x, y) / 1000:.1f} um{' through an inverter' if polarity % 2 == 1 else ''}")

say(f"{len(removed)} inverters removed, {len(created)} cells created")

# Numbered registers, paired by flow/eco_netlist.py; the patched netlist
# is written with the database's numbers as the ECO's synthesized netlist.
renames, left = pair_numbered(netlist, Netlist(os.environ["ECO_PREVIOUS_NETLIST"]))
if left:
    fail(f"numbered registers without a unique counterpart in {os.environ['ECO_PREVIOUS_NETLIST']}: {left}")
write_renamed(os.environ["ECO_NETLIST"], os.environ["ECO_RENAMED_NETLIST"], netlist.cells, renames)
say(f"{len(renames)} numbered registers take the database's numbers in {os.environ['ECO_RENAMED_NETLIST']}")
with open(os.environ["ECO_EDITS"], "w") as handle:
    handle.write("# Generated by flow/eco_reset_gate.py from the ECO's base database and patched netlist. Do not edit.\n")
    handle.write("\n".join(edits) + "\n")
with open(f"{os.environ['ECO_REPORT']}.removed", "w") as handle:
    handle.write("\n".join(removed) + "\n")
with open(f"{os.environ['ECO_REPORT']}.names", "w") as handle:
    handle.write("")
with open(f"{os.environ['ECO_REPORT']}.sinks", "w") as handle:
    handle.write("")
write_report()
