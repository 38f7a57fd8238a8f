# Table 19 edits for release 1.1's final database, written as a Tcl file of odb commands
#
#   openroad -python -exit flow/eco1/eco1_plan.py START.odb SYNTH.v EDITS.tcl
#
# The script finds every start object it needs by its role (named registers, the nets that carry
# RTL names, and the capture select of stage 1), checks what it finds, and fails rather than
# guess. Register names are taken from the resynthesised patched RTL.

import math
import re
import sys

from openroad import Design, Tech

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)
FLOP = "SDFHx1_ASAP7_75t_L"
GATE = "ICGx2_ASAP7_75t_L"
CHAINS = 16
PER_CHAIN = 4

start_path, synth_path, edits_path = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(start_path)
block = design.getBlock()


def escaped(name):
    """odb keeps the brackets of an escaped Verilog name with a backslash"""
    return name.replace("[", "\\[").replace("]", "\\]")


def fail(message):
    print(f"eco1_plan: {message}", file=sys.stderr)
    sys.exit(1)


def inst(name):
    found = block.findInst(escaped(name))
    if found is None:
        fail(f"no instance {name}")
    return found


def pin_net(instance, pin):
    iterm = instance.findITerm(pin)
    net = iterm.getNet() if iterm is not None else None
    if net is None:
        fail(f"{instance.getName()}/{pin} is not connected")
    return net


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def master(iterm):
    return iterm.getInst().getMaster().getName()


def root(net):
    """The net at the start of a chain of buffers ending at this net"""
    while True:
        source = driver(net)
        if source is None or not master(source).startswith(BUFFERS):
            return net
        net = pin_net(source.getInst(), "A")


def source_flop(net):
    """(flop, inverted) behind a net through buffers and inverters; SDFH gives only QN"""
    inverted = False
    while True:
        source = driver(net)
        if source is None:
            fail(f"net {net.getName()} has no driver")
        name = master(source)
        if name.startswith("SDFH"):
            return source.getInst(), not inverted
        if name.startswith(INVERTERS):
            inverted = not inverted
        elif not name.startswith(BUFFERS):
            fail(f"net {net.getName()} is driven by {name}, not by a flop")
        net = pin_net(source.getInst(), "A")


def qn_of(name):
    return pin_net(inst(name), "QN")


def true_net(name, flop_name):
    """A start net named by the RTL, checked to carry the flop's value"""
    net = block.findNet(escaped(name))
    if net is None:
        fail(f"no net {name}")
    flop, inverted = source_flop(net)
    if flop.getName() != escaped(flop_name) or inverted:
        fail(f"net {name} is not the value of {flop_name}")
    return net


def vector_e0_flop(bit):
    return f"u_ingress.u_stage.gen_slice[{bit // 128}].slice_data[{bit % 128}]$_DFF_P_"


def stage1_flop(bit):
    prefix = f"u_vector_pipe.gen_stage[1].u_stage.gen_slice[{bit // 128}].slice_data[{bit % 128}]$"
    found = [block.findInst(escaped(prefix + kind)) for kind in ("_DFF_P_", "_SDFF_PP0_")]
    found = [instance for instance in found if instance is not None]
    if len(found) != 1:
        fail(f"stage 1 bit {bit}: {len(found)} flops")
    return found[0]


def location(iterm):
    box = iterm.getInst().getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# Register names from the resynthesised patched RTL
synth = open(synth_path).read()
slot_off_names = [f"u_ingress.slot_off[{bit}]$_SDFF_PP0_" for bit in range(8)]
slot_off_e1_names = [f"u_ingress.slot_off_e1[{bit}]$_DFF_P_" for bit in range(8)]
gate_name = "u_ingress.u_slot_off_gate.u_icg"
for name in slot_off_names + slot_off_e1_names + [gate_name]:
    if "\\" + name + " " not in synth:
        fail(f"{name} is not in {synth_path}")
    if block.findInst(escaped(name)) is not None:
        fail(f"{name} is already in the start database")

# Start nets
command_qn = {bit: qn_of(vector_e0_flop(bit)) for bit in list(range(503, 512)) + list(range(8))}
valid_qn = qn_of("u_ingress.u_stage.valid$_DFF_P_")
running_root = qn_of("u_ingress.rst_q$_DFF_P_")
slot_true = [true_net(f"slot_e1[{bit}]", f"u_extract.slot_e1[{bit}]$_DFF_P_") for bit in range(3)]
slot_qn = [qn_of(f"u_extract.slot_e1[{bit}]$_DFF_P_") for bit in range(3)]
enable_net = true_net("control_e1[0]", "u_ingress.control_e1[0]$_DFF_P_")
enable_loads = loads(enable_net)
if not enable_loads or any(not master(iterm).startswith("SDFH") or iterm.getMTerm().getName() != "D"
                           for iterm in enable_loads):
    fail("control_e1[0] does not feed only flop D pins")
reference = inst("u_ingress.control_e1[0]$_DFF_P_")
clock_net = pin_net(reference, "CLK")


# The reset's QN net spans the die. Taking a pin on it sends it whole to the router, which took
# a logging-revision path from it to the east end 11.6 ps past its setup (run 50), so the new
# cells take the nearest net of its buffer tree that has the same polarity.
def nearest_leaf(root_net, point):
    best = (math.inf, root_net)
    pending = [(root_net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        source = driver(net)
        if not inverted and net is not root_net and source is not None:
            place = location(source)
            distance = math.hypot(place[0] - point[0], place[1] - point[1])
            if distance < best[0]:
                best = (distance, net)
        for iterm in loads(net):
            name = master(iterm)
            if name.startswith(BUFFERS + INVERTERS):
                pending.append((pin_net(iterm.getInst(), "Y"), inverted != name.startswith(INVERTERS)))
    return best[1]


running = nearest_leaf(running_root, location(reference.findITerm("CLK")))
scan_enable = pin_net(reference, "SE")

# Capture select of stage 1: every flop of the upper half-slice that synthesis gave a synchronous
# clear loads AND(vector bit, no capture), and the no-capture net is the common root.
roots = {}
for bit in range(128, 256):
    flop = stage1_flop(bit)
    if not flop.getName().endswith("_SDFF_PP0_"):
        fail(f"stage 1 bit {bit} has no synchronous clear")
    source = driver(pin_net(flop, "D"))
    if source is None or not master(source).startswith("AND2"):
        fail(f"stage 1 bit {bit} is not loaded through an AND2")
    for name in ("A", "B"):
        net = root(pin_net(source.getInst(), name))
        roots[net.getName()] = roots.get(net.getName(), 0) + 1
no_capture_name, count = max(roots.items(), key=lambda item: item[1])
if count != 128:
    fail(f"no common capture select in stage 1 ({roots})")
no_capture = block.findNet(no_capture_name)
reached = set()
pending = [no_capture]
while pending:
    net = pending.pop()
    for iterm in loads(net):
        if master(iterm).startswith(("SDFH", "ICG", "fakeram")):
            reached.add(iterm.getInst().getName())
            continue
        for output in iterm.getInst().getITerms():
            if output.isOutputSignal() and output.getNet() is not None:
                pending.append(output.getNet())
stage1 = {stage1_flop(bit).getName() for bit in range(256)}
if reached != stage1:
    fail(f"the capture select {no_capture_name} reaches {len(reached - stage1)} flops outside stage 1 "
         f"and misses {len(stage1 - reached)} of it")

# Stage 1 bits whose D is gated: 7:0 take the word, and the upper bits that read back the offsets
# (no synchronous clear) must read zero for table 19.
gated = {bit: stage1_flop(bit) for bit in range(256)
         if bit < 8 or stage1_flop(bit).getName().endswith("_DFF_P_")}

# Scan chains, traced from scan_in through SI pins, buffers and inverters
def chain_next(net):
    found = []
    for iterm in loads(net):
        name = master(iterm)
        if name.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            found.append(iterm)
        elif name.startswith(BUFFERS + INVERTERS):
            found += chain_next(pin_net(iterm.getInst(), "Y"))
    return found


chains = []
for chain in range(CHAINS):
    bterm = block.findBTerm(f"scan_in[{chain}]")
    net = bterm.getNet() if bterm is not None else None
    flops = []
    while net is not None:
        following = chain_next(net)
        if not following:
            break
        if len(following) != 1:
            fail(f"chain {chain} forks after {len(flops)} flops")
        flops.append(following[0].getInst())
        net = pin_net(following[0].getInst(), "QN")
    if len(flops) < 100:
        fail(f"chain {chain} has only {len(flops)} flops")
    chains.append(flops)
lengths = [len(flops) for flops in chains]

# New cells: (name, master, {pin: net}); nets are start dbNets or names of new nets
cells = []
rst_q_true = "slot_off_reset"
cells.append(("slot_off_reset_inverter", "INVx1_ASAP7_75t_R", {"A": running, "Y": rst_q_true}))

# Table 19 select and write enable: valid, kind 1, opcode 0 or 1, table 10011
# The decode and the capture select are on stage 1's capture path, which the first ECOs of the
# release run left 21.2 ps short at stage 1 at SS (run 49): they take SLVT and the stronger
# sizes.
cells.append(("slot_off_decode_low", "AND4x1_ASAP7_75t_SL",
              {"A": command_qn[511], "B": command_qn[509], "C": command_qn[506], "D": command_qn[505],
               "Y": "slot_off_decode_low"}))
cells.append(("slot_off_decode_high", "NOR3x1_ASAP7_75t_SL",
              {"A": valid_qn, "B": command_qn[510], "C": command_qn[507], "Y": "slot_off_decode_high"}))
cells.append(("slot_off_decode_table", "NOR2x1_ASAP7_75t_SL",
              {"A": command_qn[504], "B": command_qn[503], "Y": "slot_off_decode_table"}))
cells.append(("slot_off_select", "AND3x1_ASAP7_75t_R",
              {"A": "slot_off_decode_low", "B": "slot_off_decode_high", "C": "slot_off_decode_table",
               "Y": "slot_off_select"}))
cells.append(("slot_off_select_inverter", "INVx1_ASAP7_75t_R",
              {"A": "slot_off_select", "Y": "slot_off_unselected"}))
# The capture select of stage 1 reaches 256 flops through its own buffers, so it takes the
# inverted select from a gate of its own, and not from the loaded net above.
cells.append(("slot_off_capture_select", "NAND3x2_ASAP7_75t_SL",
              {"A": "slot_off_decode_low", "B": "slot_off_decode_high", "C": "slot_off_decode_table",
               "Y": "slot_off_capture_unselected"}))
cells.append(("slot_off_opcode_inverter", "INVx1_ASAP7_75t_R",
              {"A": command_qn[508], "Y": "slot_off_opcode_write"}))
cells.append(("slot_off_write", "NAND2x1_ASAP7_75t_R",
              {"A": "slot_off_select", "B": "slot_off_opcode_write", "Y": "slot_off_write_n"}))
cells.append(("slot_off_gate_enable", "NAND2x1_ASAP7_75t_R",
              {"A": running, "B": "slot_off_write_n", "Y": "slot_off_gate_enable"}))
# The 17 new scan-enable pins hang on a buffer of their own. On the start net itself they took
# nine pins of the logging revision to 324.6 ps of slew at SS against 320 ps (run 50).
cells.append(("slot_off_scan_enable_buffer", "BUFx4_ASAP7_75t_R", {"A": scan_enable, "Y": "slot_off_scan_enable"}))
cells.append((gate_name, GATE, {"CLK": clock_net, "ENA": "slot_off_gate_enable", "SE": "slot_off_scan_enable",
                                "GCLK": "slot_off_clk"}))

# Table 19 and the lookup's copy at E1
for bit in range(8):
    cells.append((f"slot_off_data_{bit}", "NOR2x1_ASAP7_75t_R",
                  {"A": command_qn[bit], "B": rst_q_true, "Y": f"slot_off_data_{bit}"}))
    cells.append((slot_off_names[bit], FLOP, {"CLK": "slot_off_clk", "D": f"slot_off_data_{bit}",
                                             "SE": "slot_off_scan_enable", "QN": f"slot_off_qn_{bit}"}))
    cells.append((f"slot_off_inverter_{bit}", "INVx1_ASAP7_75t_R",
                  {"A": f"slot_off_qn_{bit}", "Y": f"slot_off_{bit}"}))
    cells.append((slot_off_e1_names[bit], FLOP, {"CLK": clock_net, "D": f"slot_off_{bit}",
                                                "SE": "slot_off_scan_enable", "QN": f"slot_off_e1_qn_{bit}"}))

# Enable of the lookup: control_e1 enable AND NOT slot_off_e1[slot_e1]. The select tree takes
# the copies' QN, so it gives the inverted bit.
level = [f"slot_off_e1_qn_{bit}" for bit in range(8)]
for select in range(3):
    following = []
    for pair in range(len(level) // 2):
        name = f"slot_off_mux_{select}_{pair}"
        cells.append((name, "AO22x1_ASAP7_75t_R",
                      {"A1": level[2 * pair], "A2": slot_qn[select], "B1": level[2 * pair + 1],
                       "B2": slot_true[select], "Y": name}))
        following.append(name)
    level = following
cells.append(("slot_off_enable", "AND2x2_ASAP7_75t_R",
              {"A": enable_net, "B": level[0], "Y": "slot_off_lookup_enable"}))

# Stage 1 capture: no capture when table 19 is read or written
cells.append(("slot_off_no_capture", "AND2x6_ASAP7_75t_SL",
              {"A": no_capture, "B": "slot_off_capture_unselected", "Y": "slot_off_no_capture"}))
for bit, flop in sorted(gated.items()):
    old = pin_net(flop, "D")
    if bit < 8:
        cells.append((f"slot_off_readback_{bit}", "AO22x1_ASAP7_75t_R",
                      {"A1": old, "A2": "slot_off_unselected", "B1": "slot_off_select", "B2": f"slot_off_{bit}",
                       "Y": f"slot_off_readback_{bit}"}))
    else:
        cells.append((f"slot_off_readback_{bit}", "AND2x2_ASAP7_75t_R",
                      {"A": old, "B": "slot_off_unselected", "Y": f"slot_off_readback_{bit}"}))

# Moved start pins: (instance, pin, new net)
moves = [(iterm.getInst().getName(), iterm.getMTerm().getName(), "slot_off_lookup_enable") for iterm in enable_loads]
moves += [(iterm.getInst().getName(), iterm.getMTerm().getName(), "slot_off_no_capture")
          for iterm in loads(no_capture)]
moves += [(flop.getName(), "D", f"slot_off_readback_{bit}") for bit, flop in sorted(gated.items())]

# Placement: each new cell at the mean of the cells it connects, settled over a few rounds
new_nets = {}
for name, _, pins in cells:
    for pin, net in pins.items():
        if isinstance(net, str):
            new_nets.setdefault(net, []).append(name)
move_points = {}
for instance, pin, net in moves:
    new_nets.setdefault(net, [])
    move_points.setdefault(net, []).append(location(block.findInst(instance).findITerm(pin)))
positions = {}


def settle():
    # clock and scan enable nets span the die, so they do not pull
    spread = {clock_net.getName(), scan_enable.getName()}
    anchor = {}
    for name, _, pins in cells:
        points = []
        for pin, net in pins.items():
            if isinstance(net, str) or net.getName() in spread:
                continue
            source = driver(net)
            if pin in ("Y", "QN", "GCLK"):
                points += [location(iterm) for iterm in loads(net)][:8]
            elif source is not None:
                points.append(location(source))
        anchor[name] = points
    for name, _, _ in cells:
        points = anchor[name]
        positions[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
            if points else location(reference.findITerm("CLK"))
    for _ in range(20):
        for name, _, pins in cells:
            points = list(anchor[name])
            for pin, net in pins.items():
                if isinstance(net, str):
                    points += [positions[other] for other in new_nets[net] if other != name]
                    points += move_points.get(net, [])
            if points:
                positions[name] = (sum(p[0] for p in points) / len(points),
                                   sum(p[1] for p in points) / len(points))


settle()

# Scan: the new flops join the chains passing nearest to them, four to a chain, each group
# after the chain's flop nearest to the group's middle
new_flops = slot_off_names + slot_off_e1_names
groups = [new_flops[index:index + PER_CHAIN] for index in range(0, len(new_flops), PER_CHAIN)]
taken = set()
stitches = []
for group in groups:
    middle = (sum(positions[name][0] for name in group) / len(group),
              sum(positions[name][1] for name in group) / len(group))
    best = None
    for chain, flops in enumerate(chains):
        if chain in taken:
            continue
        for index, flop in enumerate(flops[:-1]):
            point = location(flop.findITerm("CLK"))
            distance = math.hypot(point[0] - middle[0], point[1] - middle[1])
            if best is None or distance < best[0]:
                best = (distance, chain, index)
    distance, chain, index = best
    taken.add(chain)
    after = chains[chain][index]
    before = chains[chain][index + 1]
    stitches.append((chain, after.getName(), before.getName(), pin_net(before, "SI").getName(), group,
                     distance / block.getDbUnitsPerMicron()))

qn_nets = {name: pins["QN"] for name, _, pins in cells if "QN" in pins}


# Tcl
def quote(text):
    if re.search(r"[{}]", text):
        fail(f"name {text} cannot be quoted")
    return "{" + text + "}"


# A new net never shares its name with a cell: the SPEF reader takes a node "NAME:N" of such a
# net for pin N of the cell (STA-1652 in the release run).
cell_names = {name for name, _, _ in cells}


def net_name(net):
    return net + "_net" if net in cell_names else net


def net_ref(net):
    return f"[izola_net {quote(net_name(net) if isinstance(net, str) else net.getName())}]"


lines = ["# Generated by flow/eco1/eco1_plan.py from " + start_path + "; do not edit", ""]
lines.append(f"set eco1_chain_lengths {{{' '.join(map(str, lengths))}}}")
lines.append(f"set eco1_no_capture {quote(no_capture_name)}")
for net in sorted(new_nets):
    lines.append(f"odb::dbNet_create $block {quote(net_name(net))}")
lines.append("")
for name, cell, pins in cells:
    x, y = positions[name]
    lines.append(f"izola_add_cell {quote(escaped(name))} {cell} {int(x)} {int(y)}")
lines.append("")
for instance, pin, net in moves:
    lines.append(f"izola_move_pin {quote(instance)} {pin} {quote(net_name(net))}")
for name, _, pins in cells:
    for pin, net in pins.items():
        lines.append(f"izola_connect {quote(escaped(name))} {pin} {net_ref(net)}")
lines.append("")
lines.append("# scan")
for chain, after, before, net, group, distance in stitches:
    lines.append(f"# chain {chain} ({lengths[chain]} flops): after {after}, {distance:.1f} um from the group")
    previous = net
    for name in group:
        lines.append(f"izola_connect {quote(escaped(name))} SI [izola_net {quote(previous)}]")
        previous = qn_nets[name]
    lines.append(f"izola_move_pin {quote(before)} SI {quote(previous)}")
lines.append("")
changed = set()
for _, _, pins in cells:
    changed |= {net.getName() for net in pins.values() if not isinstance(net, str)}
for instance, pin, _ in moves:
    changed.add(block.findInst(instance).findITerm(pin).getNet().getName())
for _, _, before, net, _, _ in stitches:
    changed.add(net)
lines.append(f"set eco1_changed_start_nets {{{' '.join(quote(name) for name in sorted(changed))}}}")
lines.append(f"set eco1_new_cells {{{' '.join(quote(escaped(name)) for name, _, _ in cells)}}}")
lines.append(f"set eco1_clock_net {quote(clock_net.getName())}")
open(edits_path, "w").write("\n".join(lines) + "\n")
print(f"eco1_plan: {len(cells)} new cells, {len(moves)} start pins moved, capture select {no_capture_name}, "
      f"chains {[stitch[0] for stitch in stitches]} of lengths {lengths}")
