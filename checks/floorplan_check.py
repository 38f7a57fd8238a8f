# Placed design against the floorplan and scan targets of the specification
#
#   openroad -python -no_splash checks/floorplan_check.py DATABASE.odb [--config flow/izola_acl.mk]

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from utilization import is_fill, utilization_parts

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Specification figures
# About 1.6:1. The release 1.1 outline window (4,683 to 4,708 sites) gives 1.546 to 1.555.
DIE_RATIO_MIN = 1.54
DIE_RATIO_MAX = 1.65
TRIE_CHANNEL_UM = 6.0
RULE_CHANNEL_UM = 20.0
TOP_SIGNAL_LAYER = "M7"
MESH_LAYERS = {"M8": "horizontal", "M9": "vertical"}
CHAINS = 16

# Check tolerances
DENSITY_TOLERANCE_PCT = 5.0

# A macro may sit up to one period of the rows and M4 tracks (2.16 um) off its edge, because
# the macro placement moves it row by row until its pins land on tracks.
FLUSH_UM = 2.16

# role: master, name pattern, orientation
MACROS = {
    "src root": ("fakeram_256x128", r"src.*root", "MY"),
    "dst root": ("fakeram_256x128", r"dst.*root", "R0"),
    "src level1": ("fakeram_256x128", r"src.*level1", "MY"),
    "dst level1": ("fakeram_256x128", r"dst.*level1", "R0"),
    "src level2": ("fakeram_256x128", r"src.*level2", "MY"),
    "dst level2": ("fakeram_256x128", r"dst.*level2", "R0"),
    "src level3": ("fakeram_256x128", r"src.*level3", "MY"),
    "dst level3": ("fakeram_256x128", r"dst.*level3", "R0"),
    "rule low": ("fakeram7_256x256", r"low", "MY"),
    "rule high": ("fakeram7_256x256", r"high", "R0"),
    "bucket 0": ("fakeram_256x64", r"bucket_?0", "MY"),
    "bucket 1": ("fakeram_256x64", r"bucket_?1", "R0"),
    "class low": ("fakeram7_64x256", r"low", "R180"),
    "class high": ("fakeram7_64x256", r"high", "MX"),
}
WALL = [("src root", "dst root", TRIE_CHANNEL_UM), ("src level1", "dst level1", TRIE_CHANNEL_UM),
        ("src level2", "dst level2", TRIE_CHANNEL_UM), ("src level3", "dst level3", TRIE_CHANNEL_UM),
        ("rule low", "rule high", RULE_CHANNEL_UM)]
# south pairs, each under the wall pair at the given index
SOUTH = [("bucket 0", "bucket 1", TRIE_CHANNEL_UM, 3), ("class low", "class high", RULE_CHANNEL_UM, 4)]

SOUTH_PORTS = re.compile(r"^(clk_core|scan_clk|rst_n|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")
SETTINGS = ["DIE_AREA", "CORE_AREA", "MAX_ROUTING_LAYER", "PLACE_DENSITY", "POST_GLOBAL_PLACE_TCL",
            "IZOLA_MOUTH_DEPTH", "IZOLA_MOUTH_FLARE", "IZOLA_BUDGET_MOUTH", "IZOLA_BUDGET_CHANNEL",
            "IZOLA_BUDGET_EAST"]


class Report:
    def __init__(self):
        self.failed = []
        self.open = []

    def item(self, name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'}  {name:<26} {detail}", flush=True)
        if not passed:
            self.failed.append(name)

    def pending(self, name, detail):
        print(f"open  {name:<26} {detail}", flush=True)
        self.open.append(name)

    def info(self, name, detail):
        print(f"      {name:<26} {detail}", flush=True)


def flow_settings(config):
    """The settings as the flow sees them, platform defaults included."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    command = ["make", "--no-print-directory", "-f", f"{flow_home}/Makefile", f"FLOW_HOME={flow_home}",
               f"DESIGN_CONFIG={config}"] + [f"print-{name}" for name in SETTINGS]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"make print of the flow settings failed: {result.stderr.strip()[-300:]}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in SETTINGS:
            settings[name] = value.strip()
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise RuntimeError(f"settings not printed: {missing}")
    return settings


class Design:
    def __init__(self, path, settings):
        from openroad import Design as OpenroadDesign, Tech
        self.tech = Tech()
        self.design = OpenroadDesign(self.tech)
        self.design.readDb(path)
        self.block = self.design.getBlock()
        if self.block is None:
            raise RuntimeError(f"{path} holds no block")
        self.settings = settings
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.block.getDieArea()
        self.core = self.block.getCoreArea()
        site = self.block.getRows()[0].getSite()
        self.site_width = site.getWidth()
        self.row_height = site.getHeight()
        self.insts = list(self.block.getInsts())
        self.macros = self.find_macros()

    def um(self, value):
        return value / self.dbu

    def box_um(self, box):
        return f"({self.um(box.xMin()):.3f} {self.um(box.yMin()):.3f} {self.um(box.xMax()):.3f} " \
               f"{self.um(box.yMax()):.3f})"

    def find_macros(self):
        found = {}
        for role, (master, pattern, _) in MACROS.items():
            matches = [inst for inst in self.insts if inst.getMaster().getName() == master
                       and re.search(pattern, inst.getName(), re.I)]
            if len(matches) != 1:
                raise RuntimeError(f"{len(matches)} {master} macros match {role}")
            found[role] = matches[0]
        return found

    def regions(self):
        """Regions as the flow's own region_boxes.tcl gives them: name -> (x0, y0, x1, y1, budget)."""
        for name in SETTINGS:
            if name.startswith("IZOLA_") or name == "PLACE_DENSITY":
                self.design.evalTclString(f"set ::env({name}) {{{self.settings[name]}}}")
        script = os.path.join(ROOT, "flow/scripts/region_boxes.tcl")
        text = self.design.evalTclString(
            f"source {script}\n"
            "set lines {}\n"
            "dict for {name region} [izola_regions] { lappend lines \"$name|[join $region |]\" }\n"
            "join $lines \\n")
        regions = {}
        for line in text.splitlines():
            name, x0, y0, x1, y1, budget = line.split("|")
            regions[name] = (int(x0), int(y0), int(x1), int(y1), budget)
        if not regions:
            raise RuntimeError("region_boxes.tcl gave no regions")
        return regions


def area_box(text):
    return [float(value) for value in text.split()]


def check_outline(design, report):
    die = area_box(design.settings["DIE_AREA"])
    core = area_box(design.settings["CORE_AREA"])
    for name, box, expected in (("die", design.die, die), ("core", design.core, core)):
        actual = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
        report.item(f"outline {name}", actual == [round(value * design.dbu) for value in expected],
                    f"{design.box_um(box)} um, set to {tuple(expected)}")
    width = design.um(design.die.dx())
    height = design.um(design.die.dy())
    ratio = width / height
    report.item("aspect ratio", DIE_RATIO_MIN <= ratio <= DIE_RATIO_MAX and width > height,
                f"die {width:.3f} x {height:.3f} um, {ratio:.3f}:1 long east-west "
                f"(plan {DIE_RATIO_MIN} to {DIE_RATIO_MAX})")


def check_macros(design, report):
    core = design.core
    blocks = [inst for inst in design.insts if inst.getMaster().isBlock()]
    strays = [inst.getName() for inst in blocks if inst not in design.macros.values()]
    report.item("macro count", len(blocks) == len(MACROS) and not strays,
                f"{len(blocks)} macros, {len(MACROS)} planned" + (f", unplanned {strays}" if strays else ""))

    problems = []
    for role, inst in design.macros.items():
        box = inst.getBBox()
        status = inst.getPlacementStatus()
        if status not in ("FIRM", "LOCKED"):
            problems.append(f"{role} is {status}")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() \
                or box.yMax() > core.yMax():
            problems.append(f"{role} outside the core")
        if (box.xMin() - core.xMin()) % design.site_width or (box.yMin() - core.yMin()) % design.row_height:
            problems.append(f"{role} off the site and row grid")
    roles = list(design.macros)
    for index, role in enumerate(roles):
        for other in roles[index + 1:]:
            box = design.macros[role].getBBox()
            other_box = design.macros[other].getBBox()
            if box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax() \
                    and box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax():
                problems.append(f"{role} overlaps {other}")
    report.item("macro placement", not problems,
                "; ".join(problems) or "all fixed, inside the core, on the site and row grid, no overlap")

    wrong = [f"{role} {inst.getOrient()} (plan {MACROS[role][2]})" for role, inst in design.macros.items()
             if inst.getOrient() != MACROS[role][2]]
    report.item("orientation", not wrong, "; ".join(wrong) or
                "west macro of each pair MY, east R0, class maps R180 and MX")


def signal_pin_boxes(inst, prefix=""):
    return [iterm.getBBox() for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getName().startswith(prefix)]


def check_wall(design, report):
    macros = design.macros
    order = [role for pair in WALL for role in pair[:2]]
    by_x = sorted(order, key=lambda role: macros[role].getBBox().xMin())
    report.item("wall order", by_x == order, "west to east: " + ", ".join(by_x))

    gaps = []
    for (_, east, _), (west, _, _) in zip(WALL, WALL[1:]):
        gap = macros[west].getBBox().xMin() - macros[east].getBBox().xMax()
        if not 0 <= gap < design.site_width:
            gaps.append(f"{east} to {west} {design.um(gap):.3f} um")
    report.item("pairs abut", not gaps, "; ".join(gaps) or "back to back, within one site")

    flush = round(FLUSH_UM * design.dbu)
    tops = {role: design.core.yMax() - macros[role].getBBox().yMax() for role in order}
    report.item("wall at north", all(0 <= gap <= flush for gap in tops.values()),
                f"gap to the north core edge {design.um(min(tops.values())):.3f} to "
                f"{design.um(max(tops.values())):.3f} um (at most {FLUSH_UM})")

    south = [role for pair in SOUTH for role in pair[:2]]
    bottoms = {role: macros[role].getBBox().yMin() - design.core.yMin() for role in south}
    report.item("south macros", all(0 <= gap <= flush for gap in bottoms.values()),
                "gap to the south core edge " +
                ", ".join(f"{role} {design.um(gap):.3f}" for role, gap in bottoms.items()) + " um")

    misplaced = []
    for west, east, _, index in SOUTH:
        wall_west, wall_east = WALL[index][:2]
        for role, above in ((west, wall_west), (east, wall_east)):
            if macros[role].getBBox().xMin() != macros[above].getBBox().xMin():
                misplaced.append(f"{role} not under {above}")
    report.item("south columns", not misplaced, "; ".join(misplaced) or
                "buckets under the fourth pair, class maps under the rule maps")

    widths = []
    facing = []
    for west, east, width in WALL + [pair[:3] for pair in SOUTH]:
        west_box = macros[west].getBBox()
        east_box = macros[east].getBBox()
        gap = east_box.xMin() - west_box.xMax()
        ok = 0 <= gap - round(width * design.dbu) < design.site_width
        widths.append((ok, f"{west}/{east} {design.um(gap):.3f}"))
        if not all(pin.xMax() == west_box.xMax() for pin in signal_pin_boxes(macros[west])):
            facing.append(west)
        if not all(pin.xMin() == east_box.xMin() for pin in signal_pin_boxes(macros[east])):
            facing.append(east)
    report.item("channel widths", all(ok for ok, _ in widths),
                ", ".join(text for _, text in widths) +
                f" um (plan {TRIE_CHANNEL_UM} and {RULE_CHANNEL_UM}, within one site)")
    report.item("pins face channel", not facing,
                f"pin columns away from their channel: {facing}" if facing else
                "every signal pin on the channel side of its macro")

    flipped = []
    for role in ("class low", "class high"):
        read = signal_pin_boxes(macros[role], "rd_out")
        write = signal_pin_boxes(macros[role], "wd_in")
        if not read or not write or min(pin.yMin() for pin in read) <= max(pin.yMax() for pin in write):
            flipped.append(role)
    report.item("class maps flipped", not flipped,
                f"rd_out not above wd_in on {flipped}" if flipped else "rd_out above wd_in on both")


def check_keepouts(design, report, regions):
    density = float(design.settings["PLACE_DENSITY"])
    blockages = {}
    for blockage in design.block.getBlockages():
        box = blockage.getBBox()
        blockages[(box.xMin(), box.yMin(), box.xMax(), box.yMax())] = blockage
    problems = []
    matched = set()
    for name, (x0, y0, x1, y1, budget) in regions.items():
        if budget == "band":
            continue
        blockage = blockages.get((x0, y0, x1, y1))
        expected = min(100.0, 100.0 * float(budget) / density)
        if blockage is None:
            problems.append(f"no blockage on {name}")
        elif not blockage.isSoft() or abs(blockage.getMaxDensity() - expected) > 0.01:
            problems.append(f"{name} soft {blockage.isSoft()} at {blockage.getMaxDensity():.2f}%, "
                            f"expected soft at {expected:.2f}%")
        matched.add((x0, y0, x1, y1))
    extra = [key for key in blockages if key not in matched]
    if extra:
        problems.append(f"{len(extra)} blockages that no region asks for")
    report.item("blockages", not problems, "; ".join(problems) or
                f"{len(matched)} soft blockages as region_boxes.tcl gives them")


def cells_by_region(design, regions):
    found = {name: [] for name in regions}
    for inst in design.insts:
        master = inst.getMaster()
        if not master.isCore() or is_fill(master) or not inst.isPlaced():
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        for name, (x0, y0, x1, y1, _) in regions.items():
            if x0 <= x < x1 and y0 <= y < y1:
                found[name].append(inst)
    return found


def is_buffer(master_name):
    return master_name.startswith(("BUF", "INV", "HB"))


def serves_macro(inst, depth=4):
    # Wired to a macro pin directly, or through a short chain of buffers and inverters that
    # repair put between the cell and the pin.
    seen = {inst.getName()}
    frontier = [inst]
    for _ in range(depth):
        following = []
        for cell in frontier:
            for iterm in cell.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND"):
                    continue
                for other in net.getITerms():
                    other_inst = other.getInst()
                    master = other_inst.getMaster()
                    if master.isBlock():
                        return True
                    if is_buffer(master.getName()) and other_inst.getName() not in seen:
                        seen.add(other_inst.getName())
                        following.append(other_inst)
        frontier = following
    return False


def check_channels(design, report, regions, cells, added=None):
    # A kept-out channel holds taps, buffers and the cells wired to its macros' pins (write
    # data gating, address muxes, hold buffers), and no other logic. On an ECO'd database only
    # the cells that the ECO added are judged, since the start's were judged on its placement.
    for name, region in regions.items():
        if region[4] != "0":
            continue
        logic = {}
        buffers = 0
        served = 0
        for inst in cells[name]:
            if added is not None and inst.getName() not in added:
                continue
            master = inst.getMaster().getName()
            if master.startswith("TAPCELL"):
                continue
            if is_buffer(master):
                buffers += 1
            elif serves_macro(inst):
                served += 1
            else:
                kind = re.sub(r"x\w+$", "", master)
                logic[kind] = logic.get(kind, 0) + 1
        detail = f"{buffers} buffers, {served} cells on macro pins"
        if added is not None:
            detail = "added by the ECO: " + detail
        if logic:
            detail += ", other logic " + ", ".join(f"{count} {kind}" for kind, count in
                                                   sorted(logic.items(), key=lambda entry: -entry[1]))
        report.item(f"{name}", not logic, detail)


def check_density(design, report, regions, cells):
    cell_area, core_area, macro_area, unplaced = utilization_parts(design.block)
    if unplaced:
        report.item("utilization", False, f"{len(unplaced)} standard cells are not placed")
        return
    report.info("utilization", f"{100 * cell_area / (core_area - macro_area):.1f}% = {cell_area:.0f} um2 "
                f"cells / ({core_area:.0f} - {macro_area:.0f}) um2 (target judged by utilization.py)")
    macro_boxes = [inst.getBBox() for inst in design.macros.values()]
    for name, (x0, y0, x1, y1, budget) in regions.items():
        if budget == "0":
            continue
        if budget == "band":
            budget = design.settings["PLACE_DENSITY"]
        free = (x1 - x0) * (y1 - y0)
        for box in macro_boxes:
            free -= max(0, min(box.xMax(), x1) - max(box.xMin(), x0)) * \
                max(0, min(box.yMax(), y1) - max(box.yMin(), y0))
        used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells[name])
        percent = 100.0 * used / free if free > 0 else float("inf")
        limit = 100.0 * float(budget) + DENSITY_TOLERANCE_PCT
        report.item(f"density {name}", percent <= limit,
                    f"{percent:.1f}% of {free / design.dbu ** 2:.0f} um2, budget {100 * float(budget):.0f}% "
                    f"+ {DENSITY_TOLERANCE_PCT:.0f}")


def check_pins(design, report):
    die = design.die
    band_top = min(design.macros[role].getBBox().yMin() for pair in WALL for role in pair[:2])
    bucket_x = min(design.macros[role].getBBox().xMin() for role in ("bucket 0", "bucket 1"))
    top_level = design.block.getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    sides = {"west": [], "east": [], "south": []}
    problems = []
    for bterm in design.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() if bpin.getPlacementStatus() != "NONE"
                 for box in bpin.getBoxes()]
        if not boxes:
            problems.append(f"{name} not placed")
            continue
        expected = "west" if name.startswith("hdr_in_") else "east" if name.startswith("hdr_out_") \
            else "south" if SOUTH_PORTS.match(name) else None
        for box in boxes:
            side = "west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax() \
                else "south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax() else "inside"
            if side != expected:
                problems.append(f"{name} on {side}, plan {expected}")
            elif side in ("west", "east") and (box.yMin() < design.core.yMin() or box.yMax() > band_top):
                problems.append(f"{name} outside the band")
            elif side == "south" and box.xMax() > bucket_x:
                problems.append(f"{name} not west of the bucket tables")
            if box.getTechLayer().getRoutingLevel() > top_level:
                problems.append(f"{name} on {box.getTechLayer().getName()}")
            if side in sides:
                sides[side].append(box)
    for side, boxes in sides.items():
        if boxes:
            low = min(box.yMin() if side != "south" else box.xMin() for box in boxes)
            high = max(box.yMax() if side != "south" else box.xMax() for box in boxes)
            report.info(f"pins {side}", f"{len(boxes)} pins, {'y' if side != 'south' else 'x'} "
                        f"{design.um(low):.3f} to {design.um(high):.3f} um")
    report.item("pin sides", not problems and all(sides.values()),
                "; ".join(problems[:8]) + (f" and {len(problems) - 8} more" if len(problems) > 8 else "")
                if problems else f"header pins west and east within the band (to y {design.um(band_top):.3f} "
                f"um), clock, reset and scan pins south and west of x {design.um(bucket_x):.3f} um, "
                f"none north, none above {TOP_SIGNAL_LAYER}")


def check_layers(design, report):
    setting = design.settings["MAX_ROUTING_LAYER"]
    report.item("routing layers", setting == TOP_SIGNAL_LAYER,
                f"MAX_ROUTING_LAYER {setting}, plan {TOP_SIGNAL_LAYER}")
    for net_name in ("VDD", "VSS"):
        net = design.block.findNet(net_name)
        stripes = {layer: 0 for layer in MESH_LAYERS}
        wrong = 0
        for swire in net.getSWires() if net else []:
            for shape in swire.getWires():
                layer = shape.getTechLayer().getName() if not shape.isVia() else None
                if layer in MESH_LAYERS:
                    horizontal = shape.getDX() > shape.getDY()
                    if horizontal == (MESH_LAYERS[layer] == "horizontal"):
                        stripes[layer] += 1
                    else:
                        wrong += 1
        report.item(f"mesh {net_name}", net is not None and all(stripes.values()) and not wrong,
                    ", ".join(f"{count} {MESH_LAYERS[layer]} stripes on {layer}"
                              for layer, count in stripes.items()) +
                    (f", {wrong} across the layer's direction" if wrong else ""))


def check_supply(design, report):
    pins = 0
    bad = []
    for inst in design.insts:
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            pins += 1
            net = iterm.getNet()
            expected = "VDD" if kind == "POWER" else "VSS"
            if net is None or net.getName() != expected or net.getSigType() != kind:
                bad.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report.item("supply pins", pins > 0 and not bad,
                f"{len(bad)} of {pins} not on VDD or VSS, first {bad[:3]}" if bad else
                f"all {pins} on VDD or VSS")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def chain_sinks(net):
    """Scan inputs and scan_out ports reached from a net through buffers and inverters."""
    scan_inputs = []
    ports = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        ports += [(bterm.getName(), inversions) for bterm in net.getBTerms()
                  if bterm.getName().startswith("scan_out[")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                scan_inputs.append((inst, inversions))
            elif master.startswith(("BUF", "INV", "HB")):
                output = output_net(inst)
                if output is not None:
                    stack.append((output, inversions + master.startswith("INV")))
    return scan_inputs, ports


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def check_scan(design, report, spread=None):
    flops = []
    others = []
    for inst in design.insts:
        master = inst.getMaster()
        if master.isCore() and master.isSequential():
            if master.getName().startswith("SDFH"):
                flops.append(inst)
            elif not master.getName().startswith("ICG"):
                others.append(master.getName())
    report.item("scan flops", bool(flops) and not others,
                f"{len(flops)} SDFH flops" + (f", {len(others)} other flops: {sorted(set(others))[:5]}"
                                              if others else ", no other flops"))

    tied = 0
    for flop in flops:
        net = flop.findITerm("SI").getNet()
        source = driver(net) if net else None
        if source is not None and source.getInst().getMaster().getName().startswith("TIE"):
            tied += 1
    hooks = design.settings["POST_GLOBAL_PLACE_TCL"].split()
    flow_stitches = any("scan_stitch" in open(os.path.join(ROOT, hook)).read() for hook in hooks)
    if tied == len(flops):
        if flow_stitches:
            report.item("scan chains", False, f"not stitched: SI of all {tied} flops is tied low, "
                        "although the flow runs scan_stitch.tcl")
        else:
            report.pending("scan chains", f"not stitched: SI of all {tied} flops is tied low, and the "
                           "flow does not run scan_stitch.tcl yet")
        return

    lengths = {}
    problems = []
    chained = set()
    for chain in range(CHAINS):
        bterm = design.block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm else None
        length = 0
        while net is not None:
            scan_inputs, ports = chain_sinks(net)
            if len(scan_inputs) == 1 and not ports:
                flop = scan_inputs[0][0]
                if flop.getId() in chained:
                    problems.append(f"chain {chain} meets {flop.getName()} a second time")
                    break
                chained.add(flop.getId())
                length += 1
                net = flop.findITerm("QN").getNet()
            elif not scan_inputs and len(ports) == 1:
                if ports[0][0] != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {ports[0][0]}")
                lengths[chain] = length
                break
            else:
                problems.append(f"chain {chain} after {length} flops reaches {len(scan_inputs)} scan "
                                f"inputs and {len(ports)} scan outputs")
                break
        else:
            problems.append(f"chain {chain} has no net at scan_in or after {length} flops")
    if len(chained) != len(flops):
        problems.append(f"{len(flops) - len(chained)} flops in no chain")

    # Balanced chains. An ECO that adds a few flops to the chains beside it may leave them up to
    # a given number of flops apart.
    shortest = len(flops) // CHAINS
    longest = (len(flops) + CHAINS - 1) // CHAINS
    if spread is not None and lengths:
        shortest = min(lengths.values())
        longest = shortest + spread
    if not problems:
        outside = [f"chain {chain} has {length}" for chain, length in lengths.items()
                   if not shortest <= length <= longest]
        if outside:
            problems.append(f"not within {shortest} to {longest} flops: {', '.join(outside)}")
    detail = f"{len(lengths)} chains of {min(lengths.values())} to {max(lengths.values())} flops" \
        if lengths else "no chain"
    detail += f" (balanced: {shortest} to {longest} for {len(flops)} scan flops in {CHAINS} chains)" \
        if spread is None else f" (within {spread} flops of each other: {shortest} to {longest})"
    report.item("scan chains", not problems, "; ".join(problems[:4] + [detail]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--config", default="flow/izola_acl.mk")
    parser.add_argument("--added", help="file of the cells that an ECO added, for an ECO'd database")
    parser.add_argument("--chain-spread", type=int, help="most flops between chains, for an ECO'd database")
    args = parser.parse_args()
    report = Report()

    try:
        if not os.path.isfile(args.database):
            raise RuntimeError(f"no database {args.database}")
        settings = flow_settings(args.config)
        design = Design(args.database, settings)
        regions = design.regions()
        cells = cells_by_region(design, regions)
        added = set(open(args.added).read().split()) if args.added else None
    except Exception as error:
        report.item("setup", False, f"could not run: {error}")
        design = None

    if design is not None:
        steps = [
            (check_outline, ()), (check_macros, ()), (check_wall, ()), (check_keepouts, (regions,)),
            (check_channels, (regions, cells, added)), (check_density, (regions, cells)), (check_pins, ()),
            (check_layers, ()), (check_supply, ()), (check_scan, (args.chain_spread,)),
        ]
        for step, extra in steps:
            try:
                step(design, report, *extra)
            except Exception as error:
                report.item(step.__name__.replace("check_", ""), False,
                            f"could not run: {type(error).__name__}: {error}")

    if report.open:
        print(f"Open, not judged yet: {', '.join(report.open)}")
    if report.failed:
        print(f"Failed: {', '.join(report.failed)}")
    print(f"FLOORPLAN CHECK {'FAIL' if report.failed else 'PASS'}")
    sys.stdout.flush()
    os._exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
