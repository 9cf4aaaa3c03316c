# Handshake registers onto the asynchronous reset, in the routed database
# Usage: openroad -no_init -python -exit flow/eco_async_reset.py
# Environment: ECO_BASE_DB, ECO_NETLIST, ECO_PREVIOUS_NETLIST,
# ECO_RENAMED_NETLIST, ECO_EDITS, ECO_REPORT.
#
# The patched RTL gives the registers behind the handshake outputs an
# asynchronous reset from their reset synchronizer. In the netlist of that
# RTL each such register is a DFFASRHQN whose reset pin traces back to a
# rem_reset_sync. Here each port that such a register drives is traced back
# to its scan flop in the database, and that flop is rebuilt as a
# DFFASRHQNx1 under the patched netlist's name, with the same clock, data
# and output nets. The data cone keeps its synchronous reset term, which
# the asynchronous reset makes redundant. The scan chain closes over the
# flop through a buffer in its place, and a local inverter on the nearest net of the synchronizer's
# buffer tree drives the reset pin. Where the flop stores the inverse of
# the port, its set pin takes that role.
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import Netlist, pair_numbered, write_renamed  # noqa: E402

PREFIX = "eco2_"
FLOP = "DFFASRHQNx1_ASAP7_75t_L"
INVERTER = "INVx1_ASAP7_75t_L"
TIE = "TIEHIx1_ASAP7_75t_L"
BUFFER = "BUFx2_ASAP7_75t_L"
report_lines = []


def say(line):
    print(f"eco_async_reset: {line}")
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
loads = {}
for name, (kind, pins, _) in netlist.cells.items():
    for pin, bits in pins.items():
        for bit in bits:
            if pin in ("Y", "QN", "H", "L", "GCLK") or pin.startswith("rd_out"):
                drivers[bit] = (name, pin)
            else:
                loads.setdefault(bit, []).append((name, pin))


def netlist_source(bit):
    """Register and inversion count behind a bit, through buffers and inverters"""
    inversions = 0
    while bit in drivers:
        name, pin = drivers[bit]
        kind = netlist.cells[name][0]
        if not passes(kind):
            return name, pin, inversions
        inversions += inverts(kind)
        bit = netlist.cells[name][1]["A"][0]
    return None, bit, inversions


output_ports = {}
for port, (direction, bit) in netlist.port_bits.items():
    if direction == "output":
        output_ports.setdefault(bit, []).append(port)


def netlist_ports(bit, inversions=0, found=None):
    """Output ports that a bit reaches through buffers and inverters"""
    found = [] if found is None else found
    found.extend((port, inversions) for port in output_ports.get(bit, []))
    for name, pin in loads.get(bit, []):
        kind = netlist.cells[name][0]
        if passes(kind):
            netlist_ports(netlist.cells[name][1]["Y"][0], inversions + inverts(kind), found)
    return found


targets = {}
for name, (kind, pins, _) in sorted(netlist.cells.items()):
    if not kind.startswith("DFFASRHQN") or "rst_sync." in name:
        continue
    sources = {pin: netlist_source(pins[pin][0]) for pin in ("RESETN", "SETN")}
    synchronizer = [(pin, source) for pin, source in sources.items()
                    if source[0] is not None and "rst_sync.release_chain[1]" in source[0]]
    held = [pin for pin, source in sources.items()
            if source[1] == "const:1" or (source[0] is not None and netlist.cells[source[0]][0].startswith("TIEHI"))]
    if len(synchronizer) != 1 or len(held) != 1:
        fail(f"{name}: its reset does not come from one reset synchronizer ({sources})")
    pin, (sync, _, inversions) = synchronizer[0]
    if inversions % 2 != 1:
        fail(f"{name}: {pin} is asserted with the reset released")
    ports = netlist_ports(pins["QN"][0])
    if len(ports) != 1:
        fail(f"{name} drives {len(ports)} output ports, not one")
    targets[ports[0][0]] = {"register": name, "synchronizer": sync.split(".")[0]}
if not targets:
    fail("no register outside the reset synchronizers takes an asynchronous reset")
say(f"{len(targets)} registers on the asynchronous reset in {os.environ['ECO_NETLIST']}: {' '.join(sorted(targets))}")

# Database
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ECO_BASE_DB"])
block = db.getChip().getBlock()
masters = {master.getName(): master for library in db.getLibs() for master in library.getMasters()}
for kind in (FLOP, INVERTER, TIE, BUFFER):
    if kind not in masters:
        fail(f"no master {kind}")
edits = []


def quoted(name):
    return "{" + name + "}"


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def find_instance(name):
    return block.findInst(database_name(name)) or block.findInst(name)


def output_term(instance):
    terms = [iterm for iterm in instance.getITerms() if iterm.isOutputSignal()]
    return terms[0] if len(terms) == 1 else None


def input_term(instance):
    terms = [iterm for iterm in instance.getITerms() if iterm.isInputSignal()]
    return terms[0] if len(terms) == 1 else None


def database_source(net):
    """Driving flop and inversion count behind a net, through buffers and inverters"""
    inversions = 0
    while True:
        driver = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(driver) != 1:
            return None, inversions
        instance = driver[0].getInst()
        kind = instance.getMaster().getName()
        if not passes(kind):
            return driver[0], inversions
        inversions += inverts(kind)
        net = input_term(instance).getNet()


def scan_only(iterm):
    """A load that leads only to scan inputs and scan outputs"""
    instance = iterm.getInst()
    kind = instance.getMaster().getName()
    if iterm.getMTerm().getName() == "SI":
        return True
    if not passes(kind):
        return False
    net = output_term(instance).getNet()
    ends = [load for load in net.getITerms() if load.isInputSignal()]
    outputs = [bterm.getName() for bterm in net.getBTerms()]
    if any(not name.startswith("scan_out") for name in outputs):
        return False
    return len(ends) + len(outputs) > 0 and all(scan_only(load) for load in ends)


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


trees = {}
for sync in sorted({target["synchronizer"] for target in targets.values()}):
    flop = find_instance(f"{sync}.release_chain[1]$_DFF_PN0_")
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
    driver, inversions = database_source(bterm.getNet())
    if driver is None or not driver.getInst().getMaster().getName().startswith(("SDFH", "DFFHQN")) \
            or driver.getMTerm().getName() != "QN":
        fail(f"{port}: no scan flop behind the port")
    old = driver.getInst()
    old_name = old.getName()
    nets = {pin: old.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
    x, y = old.getLocation()

    # The flop holds the port's value where the path from QN inverts once
    # more, so reset clears it; otherwise set does.
    assert_pin, hold_pin = ("RESETN", "SETN") if inversions % 2 == 1 else ("SETN", "RESETN")

    # Scan chain over the flop, through a buffer in its place: the scan-in
    # net keeps a load where the flop's pin was, and the wire on to the
    # next scan input keeps a driver of its own, not a functional output.
    bypass = []
    if old.getMaster().getName().startswith("SDFH"):
        scan_in = old.findITerm("SI").getNet()
        if nets["QN"].getBTerms():
            fail(f"{old_name} drives a port directly")
        bypass = [load for load in nets["QN"].getITerms() if load.isInputSignal() and scan_only(load)]
        if len(bypass) != 1:
            fail(f"{old_name}: {len(bypass)} scan loads on its output, not one")
        scan_buffer = f"{PREFIX}scan_buffer_{index}"
        scan_net = f"{PREFIX}scan_{index}"
        edits.append(f"eco_instance {BUFFER} {quoted(scan_buffer)}")
        edits.append(f"eco_net {quoted(scan_net)}")
        edits.append(f"eco_connect {quoted(scan_buffer)} A {quoted(scan_in.getName())}")
        edits.append(f"eco_connect {quoted(scan_buffer)} Y {quoted(scan_net)}")
        edits.append(f"eco_place {quoted(scan_buffer)} {x} {y}")
        created.append(scan_buffer)
        # Made here too, so that a later flop of the same chain sees it
        net = odb.dbNet_create(block, scan_net)
        if net is None:
            fail(f"cannot create net {scan_net}")
        for load in bypass:
            edits.append(f"eco_disconnect {quoted(load.getInst().getName())} {load.getMTerm().getName()} {quoted(nets['QN'].getName())}")
            edits.append(f"eco_connect {quoted(load.getInst().getName())} {load.getMTerm().getName()} {quoted(scan_net)}")
            load.disconnect()
            load.connect(net)

    # The flop rebuilt, its name escaped as the database holds netlist names
    edits.append(f"eco_remove {quoted(old_name)}")
    new_name = database_name(target["register"])
    if new_name != old_name and find_instance(target["register"]) is not None:
        fail(f"{new_name} is already taken")
    edits.append(f"eco_instance {FLOP} {quoted(new_name)}")
    for pin, net in nets.items():
        edits.append(f"eco_connect {quoted(new_name)} {pin} {quoted(net.getName())}")
    edits.append(f"eco_place {quoted(new_name)} {x} {y}")

    # Reset from the nearest tree net, through a local inverter where needed
    net, polarity = min(trees[target["synchronizer"]], key=lambda entry: distance(entry[0], x, y))
    reset_net = net.getName()
    if polarity % 2 == 0:
        inverter = f"{PREFIX}reset_inverter_{index}"
        reset_net = f"{PREFIX}reset_{index}"
        edits.append(f"eco_instance {INVERTER} {quoted(inverter)}")
        edits.append(f"eco_net {quoted(reset_net)}")
        edits.append(f"eco_connect {quoted(inverter)} A {quoted(net.getName())}")
        edits.append(f"eco_connect {quoted(inverter)} Y {quoted(reset_net)}")
        edits.append(f"eco_place {quoted(inverter)} {x} {y}")
        created.append(inverter)
    edits.append(f"eco_connect {quoted(new_name)} {assert_pin} {quoted(reset_net)}")

    # Other asynchronous pin held high
    # The net must not share the cell's name: a SPEF reader takes the
    # net's internal node eco2_tie_0:3 for pin 3 of the cell.
    tie = f"{PREFIX}tie_{index}"
    tie_net = f"{tie}_net"
    edits.append(f"eco_instance {TIE} {quoted(tie)}")
    edits.append(f"eco_net {quoted(tie_net)}")
    edits.append(f"eco_connect {quoted(tie)} H {quoted(tie_net)}")
    edits.append(f"eco_connect {quoted(new_name)} {hold_pin} {quoted(tie_net)}")
    edits.append(f"eco_place {quoted(tie)} {x} {y}")
    created.append(tie)

    removed.append(old_name)
    created.append(new_name)
    say(f"{port}: {old_name} ({old.getMaster().getName()}) to {new_name} ({FLOP}), {assert_pin} from "
        f"{net.getName()} at {distance(net, x, y) / 1000:.1f} um{' through an inverter' if polarity % 2 == 0 else ''}, "
        f"scan chain closed over it through a buffer at {' '.join(load.getInst().getName() + '/' + load.getMTerm().getName() for load in bypass) or 'no chain'}")

say(f"{len(removed)} flops rebuilt, {len(created)} cells created")

# Numbered registers, paired by flow/eco_netlist.py; the patched netlist
# is written with the database's numbers as the ECO's synthesized netlist.
renames, left = pair_numbered(netlist, Netlist(os.environ["ECO_PREVIOUS_NETLIST"]))
if left:
    fail(f"numbered registers without a unique counterpart in {os.environ['ECO_PREVIOUS_NETLIST']}: {left}")
paired_count = len(renames)
write_renamed(os.environ["ECO_NETLIST"], os.environ["ECO_RENAMED_NETLIST"], netlist.cells, renames)
say(f"{paired_count} numbered registers take the database's numbers in {os.environ['ECO_RENAMED_NETLIST']}")
with open(os.environ["ECO_EDITS"], "w") as handle:
    handle.write("# Generated by flow/eco_async_reset.py from the ECO's base database and patched netlist. Do not edit.\n")
    handle.write("\n".join(edits) + "\n")
with open(f"{os.environ['ECO_REPORT']}.removed", "w") as handle:
    handle.write("\n".join(removed) + "\n")
with open(f"{os.environ['ECO_REPORT']}.names", "w") as handle:
    handle.write("")
with open(f"{os.environ['ECO_REPORT']}.sinks", "w") as handle:
    handle.write("\n".join(name for name in created if not name.startswith(PREFIX)) + "\n")
write_report()
