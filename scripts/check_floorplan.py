"""Hold a placed or routed level to its floorplan and scan targets.

Runs in OpenROAD's Python (openroad -python -exit), which reads the flow's DEF
with the kit's LEFs. Sizes come from the Floorplan document, the chains from the
Specification and the rest from the flow settings of the level.
"""

import argparse
import json
import re
import sys
from pathlib import Path

import odb

# A region may reach the group's placer target, 2 points above the 53% start.
REGION_TOLERANCE_PCT = 2.0
GRID = 0.054
EDGE_TOLERANCE_UM = 0.06

failures = 0
open_items = 0

# misses of the level listed with their reasons; they are still checked and printed
pending = {}
reported = set()


def report(passed, item, detail):
    global failures, open_items
    reported.add(item)
    if item in pending:
        if passed:
            failures += 1
            print(f"FAIL  {item:34s} {detail}; it passes, so its pending row must go", flush=True)
        else:
            open_items += 1
            print(f"OPEN  {item:34s} {detail} [pending: {pending[item]}]", flush=True)
        return
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'}  {item:34s} {detail}", flush=True)


def read_pending(path, level):
    rows = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        key, _, reason = line.partition(" ")
        name, _, item = key.partition(":")
        if not item or not reason.strip():
            raise CheckError(f"{path}:{number}: a row is LEVEL:ITEM and its reason")
        if name == level:
            rows[item] = reason.strip()
    return rows


def info(item, detail):
    print(f"INFO  {item:34s} {detail}", flush=True)


class CheckError(Exception):
    pass


# settings and document

def read_settings(folder):
    settings = {}
    files = sorted(Path(folder).glob("*.mk"))
    if not files:
        raise CheckError(f"no settings in {folder}")
    pattern = re.compile(r"^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*[:?+]?=\s*(.*)$")
    for path in files:
        for number, line in enumerate(path.read_text().splitlines(), 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = pattern.match(text)
            if not match:
                raise CheckError(f"{path}:{number}: cannot read '{text}'")
            settings[match.group(1)] = match.group(2).strip()
    return settings


def setting(settings, name):
    if name not in settings:
        raise CheckError(f"flow setting {name} is missing")
    return settings[name]


def read_floorplan_doc(path):
    text = Path(path).read_text()
    rows = {}
    current = None
    for line in text.splitlines():
        start = re.match(r"^\s*\* - (.*)$", line)
        cell = re.match(r"^\s+- (.*)$", line)
        if start:
            current = [start.group(1).strip()]
            rows.setdefault(current[0], current)
        elif cell and current is not None:
            current.append(cell.group(1).strip())
        elif not line.strip():
            current = None

    def number(value):
        return float(value.replace(",", ""))

    def table(name):
        if name not in rows or len(rows[name]) < 2:
            raise CheckError(f"{path}: no table row '{name}'")
        return number(rows[name][1])

    def sentence(pattern):
        match = re.search(pattern, text)
        if not match:
            raise CheckError(f"{path}: no sentence matching '{pattern}'")
        return number(match.group(1))

    return {
        "region_pct": sentence(r"checked against (\d+)% after placement"),
        "group_width": table("Group width"),
        "group_height": table("Group height"),
        "sram_channel": sentence(r"The channel is (\d+(?:\.\d+)?) um wide"),
        "group_channel": sentence(r"group 0, a (\d+) um channel"),
        "top_region": table("Top region"),
        "die_width": table("Die width"),
        "die_height": sentence(r"The die is (\d+) um tall"),
        "band": sentence(r"The band is (\d+) um"),
    }


NUMBERS = {"one": 1, "two": 2, "three": 3, "four": 4, "five": 5, "six": 6}


def read_chain_plan(path):
    text = " ".join(Path(path).read_text().split())
    match = re.search(r"uses (\w+) chains in each group and (\w+) at the top \((\w+) on ``clk``, (\w+) on ``reg_clk``\)",
                      text)
    if not match or any(word not in NUMBERS for word in match.groups()):
        raise CheckError(f"{path}: no sentence giving the scan chains of each level")
    group, top, core, port = (NUMBERS[word] for word in match.groups())
    if core + port != top:
        raise CheckError(f"{path}: the top's chains do not add up")
    return {"stream_group": ["clk"] * group, "iquitos_cri": ["clk"] * core + ["reg_clk"] * port}


# database helpers

class Layout:
    def __init__(self, lefs, def_path):
        self.db = odb.dbDatabase.create()
        for lef in lefs:
            if not Path(lef).exists():
                raise CheckError(f"missing LEF {lef}")
            odb.read_lef(self.db, lef)
        if not Path(def_path).exists():
            raise CheckError(f"missing DEF {def_path}")
        chip = odb.read_def(self.db.getTech(), def_path)
        if chip is None:
            raise CheckError(f"cannot read DEF {def_path}")
        self.block = chip.getBlock()
        self.dbu = float(self.block.getDbUnitsPerMicron())
        self.die = self.box(self.block.getDieArea())
        self.core = self.box(self.block.getCoreArea())
        self.insts = list(self.block.getInsts())
        self.macros = [inst for inst in self.insts if inst.getMaster().isBlock()]
        self.cells = [inst for inst in self.insts if not inst.getMaster().isBlock()]

    def box(self, rect):
        return (rect.xMin() / self.dbu, rect.yMin() / self.dbu,
                rect.xMax() / self.dbu, rect.yMax() / self.dbu)

    def inst_box(self, inst):
        return self.box(inst.getBBox())


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


def grow(box, dx, dy):
    return (box[0] - dx, box[1] - dy, box[2] + dx, box[3] + dy)


def counted_cell(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or master.isFiller():
        return False
    return not (name.startswith("FILLER") or name.startswith("DECAP"))


def port_edge(layout, bterm):
    box = layout.box(bterm.getBBox())
    die = layout.die
    edges = []
    if abs(box[3] - die[3]) < EDGE_TOLERANCE_UM:
        edges.append("north")
    if abs(box[1] - die[1]) < EDGE_TOLERANCE_UM:
        edges.append("south")
    if abs(box[2] - die[2]) < EDGE_TOLERANCE_UM:
        edges.append("east")
    if abs(box[0] - die[0]) < EDGE_TOLERANCE_UM:
        edges.append("west")
    return edges, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def bus_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


# outline and sizes

def check_outline(layout, doc, settings, level):
    die = layout.die
    width, height = die[2] - die[0], die[3] - die[1]
    if level == "stream_group":
        want = (doc["group_width"], doc["group_height"])
    else:
        want = (doc["die_width"], doc["die_height"])
    report(abs(width - want[0]) < EDGE_TOLERANCE_UM and abs(height - want[1]) < EDGE_TOLERANCE_UM,
           "outline", f"die {width:.2f} x {height:.2f} um, floorplan {want[0]:g} x {want[1]:g} um")
    die_setting = [float(value) for value in setting(settings, "DIE_AREA").split()]
    report(all(abs(a - b) < EDGE_TOLERANCE_UM for a, b in zip(die_setting, die)),
           "outline/settings", f"DIE_AREA {' '.join(f'{v:g}' for v in die_setting)} against the layout")


# utilization

def group_regions(layout):
    core = layout.core
    macros = sorted((layout.inst_box(inst) + (inst.getMaster().getName(),) for inst in layout.macros),
                    key=lambda entry: entry[0])
    if len(macros) != 10:
        raise CheckError(f"expected 10 SRAMs in the group, found {len(macros)}")
    row_bottom = min(entry[1] for entry in macros)
    row_top = max(entry[3] for entry in macros)
    regions = {
        "north": (core[0], row_top, core[2], core[3]),
        "south": (core[0], core[1], core[2], row_bottom),
    }
    for pair in range(5):
        west, east = macros[2 * pair], macros[2 * pair + 1]
        regions[f"channel_{pair}"] = (west[2], west[1], east[0], west[3])
        if east[4] == "fakeram_256x64":
            regions["beside_start"] = (west[0], row_bottom, east[2], west[1])
    if "beside_start" not in regions:
        raise CheckError("no start-time pair in the SRAM row")
    return regions


def top_regions(layout):
    core = layout.core
    groups = sorted((layout.inst_box(inst) for inst in layout.macros
                     if inst.getMaster().getName() == "stream_group"), key=lambda box: box[0])
    if len(groups) != 4:
        raise CheckError(f"expected 4 groups, found {len(groups)}")
    band_bottom = groups[0][3]
    return {
        "band": (core[0], band_bottom, core[2], core[3]),
        "channel_west": (groups[0][2], core[1], groups[1][0], band_bottom),
        "top_region": (groups[1][2], core[1], groups[2][0], band_bottom),
        "channel_east": (groups[2][2], core[1], groups[3][0], band_bottom),
    }


def check_utilization(layout, doc, settings, level):
    regions = group_regions(layout) if level == "stream_group" else top_regions(layout)
    rows = [layout.box(row.getBBox()) for row in layout.block.getRows()]
    if not rows:
        raise CheckError("the layout has no rows")
    cells = [layout.inst_box(inst) for inst in layout.cells if counted_cell(inst)]
    row_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in rows)
    cell_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in cells)
    limit = doc["region_pct"] + REGION_TOLERANCE_PCT
    overall = 100.0 * cell_area / row_area
    if level != "stream_group":
        info("utilization/all", f"{overall:.1f}% ({cell_area:.0f} of {row_area:.0f} um2 of rows)")
        for name, region in regions.items():
            rows_in = sum(overlap(box, region) for box in rows)
            used = sum(overlap(box, region) for box in cells)
            info(f"utilization/{name}", f"{100.0 * used / rows_in:.1f}% ({used:.0f} of {rows_in:.0f} um2)"
                 if rows_in > 0 else "no rows")
        return
    report(overall <= limit, "utilization/all",
           f"{overall:.1f}% ({cell_area:.0f} of {row_area:.0f} um2 of rows), limit {limit:g}%")
    for name, region in regions.items():
        rows_in = sum(overlap(box, region) for box in rows)
        used = sum(overlap(box, region) for box in cells)
        if rows_in <= 0:
            report(False, f"utilization/{name}", "region holds no rows")
            continue
        share = 100.0 * used / rows_in
        report(share <= limit, f"utilization/{name}",
               f"{share:.1f}% ({used:.0f} of {rows_in:.0f} um2), limit {limit:g}%")
    density = round(float(setting(settings, "PLACE_DENSITY")) * 100, 3)
    report(density <= limit, "utilization/placer_density",
           f"PLACE_DENSITY {density:g}%, limit {limit:g}%")


# macros

def pin_side(layout, inst):
    box = layout.inst_box(inst)
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        rect = iterm.getBBox()
        if rect.dx() == 0 and rect.dy() == 0:
            continue
        xs.append((rect.xMin() + rect.xMax()) / 2 / layout.dbu)
    if not xs:
        return None
    if all(abs(x - box[0]) < 1.0 for x in xs):
        return "west"
    if all(abs(x - box[2]) < 1.0 for x in xs):
        return "east"
    return "mixed"


def check_pair(layout, name, west, east, channel):
    west_box, east_box = layout.inst_box(west), layout.inst_box(east)
    orients = (west.getOrient(), east.getOrient())
    mirrored = sorted(orients) == ["MY", "R0"]
    sides = (pin_side(layout, west), pin_side(layout, east))
    facing = sides == ("east", "west")
    gap = east_box[0] - west_box[2]
    report(mirrored and facing and abs(gap - channel) <= GRID + 1e-6, f"macros/{name}",
           f"{west.getName()} {orients[0]} pins {sides[0]}, {east.getName()} {orients[1]} pins {sides[1]}, "
           f"channel {gap:.3f} um (floorplan {channel:g})")


def check_macros(layout, doc, settings, level):
    halo_x = float(setting(settings, "MACRO_ROWS_HALO_X"))
    halo_y = float(setting(settings, "MACRO_ROWS_HALO_Y"))
    if level == "stream_group":
        macros = sorted(layout.macros, key=lambda inst: layout.inst_box(inst)[0])
        pairs = [macros[index:index + 2] for index in range(0, len(macros), 2)]
        for number, (west, east) in enumerate(pairs):
            check_pair(layout, f"pair_{number}", west, east, doc["sram_channel"])
        middle = pairs[2]
        line_top = max(layout.inst_box(inst)[3] for inst in layout.macros
                       if inst.getMaster().getName() == "fakeram_256x128")
        masters = {inst.getMaster().getName() for inst in middle}
        tops = [layout.inst_box(inst)[3] for inst in middle]
        report(masters == {"fakeram_256x64"} and all(abs(top - line_top) < EDGE_TOLERANCE_UM for top in tops),
               "macros/start_pair", f"middle pair {sorted(masters)}, top edges {tops} against row top {line_top:.2f}")
        report(abs(float(setting(settings, "SRAM_PIN_CHANNEL")) - doc["sram_channel"]) < 1e-6,
               "macros/channel_setting", f"SRAM_PIN_CHANNEL {setting(settings, 'SRAM_PIN_CHANNEL')} um, "
               f"floorplan {doc['sram_channel']:g} um")
    else:
        banks = sorted((inst for inst in layout.macros if inst.getMaster().getName() == "fakeram7_256x256"),
                       key=lambda inst: layout.inst_box(inst)[0])
        if len(banks) != 2:
            raise CheckError(f"expected 2 reorder banks, found {len(banks)}")
        check_pair(layout, "reorder_pair", banks[0], banks[1], float(setting(settings, "SRAM_PIN_CHANNEL")))
        groups = sorted((inst for inst in layout.macros if inst.getMaster().getName() == "stream_group"),
                        key=lambda inst: layout.inst_box(inst)[0])
        boxes = [layout.inst_box(inst) for inst in groups]
        report([inst.getOrient() for inst in groups] == ["R0"] * 4, "macros/groups",
               ", ".join(f"{inst.getName()} {inst.getOrient()} at x {box[0]:.2f}" for inst, box in zip(groups, boxes)))
        for label, (first, second) in (("channel_west", (0, 1)), ("channel_east", (2, 3))):
            gap = boxes[second][0] - boxes[first][2]
            report(gap <= doc["group_channel"] + 1e-6, f"channels/{label}",
                   f"{gap:.3f} um between {groups[first].getName()} and {groups[second].getName()}, "
                   f"at most {doc['group_channel']:g}")
        region = boxes[2][0] - boxes[1][2]
        report(abs(region - doc["top_region"]) < 1.0, "channels/top_region",
               f"{region:.2f} um between {groups[1].getName()} and {groups[2].getName()}, "
               f"floorplan {doc['top_region']:g}")
        band = layout.core[3] - max(box[3] for box in boxes)
        report(band >= doc["band"] - 1e-6, "channels/band",
               f"{band:.2f} um from the groups' north edge to the core edge, floorplan {doc['band']:g}")
        setting_gap = float(setting(settings, "GROUP_CHANNEL"))
        report(setting_gap <= doc["group_channel"], "channels/setting",
               f"GROUP_CHANNEL {setting_gap:g} um, at most {doc['group_channel']:g}")

    # keep-outs
    rows = [layout.box(row.getBBox()) for row in layout.block.getRows()]
    for inst in layout.macros:
        keepout = grow(layout.inst_box(inst), halo_x - 1e-3, halo_y - 1e-3)
        row_hits = sum(1 for box in rows if overlap(box, keepout) > 0)
        cell_hits = [cell.getName() for cell in layout.cells if overlap(layout.inst_box(cell), keepout) > 0]
        report(row_hits == 0 and not cell_hits, f"keepout/{inst.getName()}",
               f"{halo_x:g} x {halo_y:g} um halo: {row_hits} rows, {len(cell_hits)} cells inside"
               + (f" ({', '.join(cell_hits[:3])})" if cell_hits else ""))


# pins

def check_pins(layout, doc, settings, level):
    expected = {}
    misses = {}
    die = layout.die
    if level == "stream_group":
        north_from, north_to = (float(v) for v in setting(settings, "NORTH_PINS").split("-"))
        quarter = (layout.core[2] - layout.core[0]) / 4.0
        for bterm in layout.block.getBTerms():
            name = bterm.getName()
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            edges, x, _ = port_edge(layout, bterm)
            if name.startswith("vid_"):
                group, want = "vid", "south"
                index = bus_index(name)
                stream = index // 16 if name.startswith("vid_data") else index
                lane = (layout.core[0] + stream * quarter, layout.core[0] + (stream + 1) * quarter)
                good = want in edges and lane[0] <= x <= lane[1]
            else:
                group, want = "north", "north"
                good = want in edges and north_from <= x <= north_to
            expected.setdefault(group, 0)
            expected[group] += 1
            if not good:
                misses.setdefault(group, []).append(f"{name} {'/'.join(edges) or 'inside'} x {x:.2f}")
        report(not misses.get("north"), "pins/north",
               f"{expected.get('north', 0)} ports on the north edge within {north_from:g}-{north_to:g} um"
               + (f"; misplaced: {', '.join(misses['north'][:4])}" if misses.get("north") else ""))
        report(not misses.get("vid"), "pins/video",
               f"{expected.get('vid', 0)} video ports on the south edge, each under its stream's quarter"
               + (f"; misplaced: {', '.join(misses['vid'][:4])}" if misses.get("vid") else ""))
        return

    groups = sorted((layout.inst_box(inst) for inst in layout.macros
                     if inst.getMaster().getName() == "stream_group"), key=lambda box: box[0])
    axi_from, axi_to = (float(v) for v in setting(settings, "AXI_PINS").split("-"))
    west_quarter = die[0] + (die[2] - die[0]) / 4.0
    region = (groups[1][2], groups[2][0])
    for bterm in layout.block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        edges, x, _ = port_edge(layout, bterm)
        if name.startswith("axi_"):
            group = "axi"
            good = "north" in edges and die[0] <= x <= west_quarter and axi_from <= x <= axi_to
        elif name.startswith("vid_"):
            group = "vid"
            index = bus_index(name)
            stream = index // 16 if name.startswith("vid_data") else index
            box = groups[stream // 4]
            quarter = (box[2] - box[0]) / 4.0
            lane = (box[0] + (stream % 4) * quarter, box[0] + (stream % 4 + 1) * quarter)
            good = "south" in edges and lane[0] <= x <= lane[1]
        elif name.startswith("reg_") or name.startswith("ecu_fsync"):
            group = "east"
            good = "east" in edges
        elif name in ("clk", "rst_n", "test_mode") or name.startswith("scan_"):
            group = "test"
            good = "south" in edges and region[0] <= x <= region[1]
        else:
            group = "other"
            good = False
        expected.setdefault(group, 0)
        expected[group] += 1
        if not good:
            misses.setdefault(group, []).append(f"{name} {'/'.join(edges) or 'inside'} x {x:.2f}")
    descriptions = {
        "axi": f"AXI ports on the north edge in the west quarter (x up to {west_quarter:.1f}), "
               f"within {axi_from:g}-{axi_to:g} um",
        "vid": "video ports on the south edge, under their group and stream",
        "east": "register port and frame-sync ports on the east edge",
        "test": f"clock, reset and test ports on the south edge under the top region ({region[0]:.1f}-{region[1]:.1f})",
    }
    for group, text in descriptions.items():
        report(expected.get(group, 0) > 0 and not misses.get(group), f"pins/{group}",
               f"{expected.get(group, 0)} {text}"
               + (f"; misplaced: {', '.join(misses[group][:4])}" if misses.get(group) else ""))
    if "other" in expected:
        report(False, "pins/other", f"ports with no placement rule: {', '.join(misses['other'][:6])}")


# scan chains

def is_buffer(inst):
    name = inst.getMaster().getName()
    return name.startswith("BUF") or name.startswith("HB") or name.startswith("INV")


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


clock_of_net = {}


def clock_source(inst, pin="CLK", depth=0):
    iterm = inst.findITerm(pin)
    net = iterm.getNet() if iterm else None
    if net is None or depth > 40:
        return None
    key = net.getId()
    if key not in clock_of_net:
        driver = driver_of(net)
        if driver is None:
            source = None
        elif isinstance(driver, odb.dbBTerm):
            source = driver.getName()
        elif driver.getInst().getMaster().getName().startswith("ICG"):
            source = clock_source(driver.getInst(), "CLK", depth + 1)
        elif is_buffer(driver.getInst()):
            source = clock_source(driver.getInst(), "A", depth + 1)
        else:
            source = f"{driver.getInst().getName()}/{driver.getMTerm().getName()}"
        clock_of_net[key] = source
    return clock_of_net[key]


def loads_through_buffers(net, depth=0):
    """Sinks of a net, looking through buffers and inverters."""
    found = []
    if net is None or depth > 20:
        return found
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst) and iterm.getMTerm().getName() == "A":
            out = inst.findITerm("Y")
            found.extend(loads_through_buffers(out.getNet() if out else None, depth + 1))
        else:
            found.append(iterm)
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(bterm)
    return found


def source_through_buffers(net, depth=0):
    driver = driver_of(net) if net is not None else None
    if driver is None or depth > 20 or isinstance(driver, odb.dbBTerm):
        return driver
    inst = driver.getInst()
    if is_buffer(inst):
        inner = inst.findITerm("A")
        return source_through_buffers(inner.getNet() if inner else None, depth + 1)
    return driver


def synchronizers(rtl_folder):
    names = set()
    pattern = re.compile(r"\b(?:sync_2ff|reset_sync)\s*(?:#\s*\([^;]*?\))?\s*(\w+)\s*\(")
    files = list(Path(rtl_folder).rglob("*.sv"))
    if not files:
        raise CheckError(f"no RTL in {rtl_folder}")
    for path in files:
        names.update(pattern.findall(path.read_text()))
    return names


def sync_first_stage(inst, domain, sync_names):
    for name in sync_names:
        if re.search(rf"(^|\.){name}\.stage1(\\?\[\d+\\?\])?\$", inst.getName()):
            return f"first stage of synchronizer {name}"
    data = inst.findITerm("D")
    source = source_through_buffers(data.getNet() if data else None)
    if isinstance(source, odb.dbITerm) and is_scan_flop(source.getInst()):
        other = domain.get(source.getInst().getName())
        if other and other != domain.get(inst.getName()):
            return f"data from {other} register {source.getInst().getName()}"
    return None


def trace_chain(layout, start_net, end_name, flops_seen):
    order = []
    net = start_net
    while True:
        sinks = loads_through_buffers(net)
        scan_sinks = [iterm for iterm in sinks if isinstance(iterm, odb.dbITerm)
                      and iterm.getMTerm().getName() == "SI"]
        ends = [term for term in sinks if isinstance(term, odb.dbBTerm) and term.getName() == end_name]
        group_ends = [iterm for iterm in sinks if isinstance(iterm, odb.dbITerm)
                      and iterm.getInst().getMaster().isBlock()]
        if len(scan_sinks) > 1:
            return order, f"fans out to {len(scan_sinks)} scan inputs after {len(order)} flops"
        if scan_sinks:
            inst = scan_sinks[0].getInst()
            if inst.getName() in flops_seen:
                return order, f"loops back at {inst.getName()}"
            flops_seen.add(inst.getName())
            order.append(inst)
            output = inst.findITerm("QN") or inst.findITerm("Q")
            net = output.getNet()
            continue
        if ends:
            return order, None
        if group_ends:
            return order, "group:" + ",".join(f"{i.getInst().getName()}/{i.getMTerm().getName()}" for i in group_ends)
        return order, f"ends after {len(order)} flops without reaching {end_name}"


def check_scan(layout, settings, level, sync_names, lengths, plan):
    clocks = setting(settings, "SCAN_CHAIN_CLOCKS").split()
    report(sorted(clocks) == sorted(plan[level]), "scan/plan",
           f"SCAN_CHAIN_CLOCKS {' '.join(clocks)}, specification {' '.join(plan[level])}")
    offset = int(setting(settings, "SCAN_PORT_OFFSET"))
    flops = [inst for inst in layout.cells if is_scan_flop(inst)]
    domain = {inst.getName(): clock_source(inst) for inst in flops}
    unknown = [name for name, clock in domain.items() if clock not in clocks]
    report(not unknown, "scan/clocks",
           f"{len(flops)} scan flops on {', '.join(sorted(set(c for c in domain.values() if c)))}"
           + (f"; {len(unknown)} on no scan clock ({unknown[0]} from {domain[unknown[0]]})" if unknown else ""))

    others = [inst for inst in layout.cells
              if inst.getMaster().getType() == "CORE" and not is_scan_flop(inst)
              and any(mterm.getName() in ("CLK",) for mterm in inst.getMaster().getMTerms())
              and not inst.getMaster().getName().startswith("ICG")]
    unscannable = [inst for inst in others if not inst.getMaster().getName().startswith("DFFASR")]
    report(not unscannable, "scan/coverage",
           "every register is a scan flop" if not others else
           f"{len(others)} registers left out of scan, all with an asynchronous reset"
           if not unscannable else
           f"{len(unscannable)} registers without scan: {', '.join(i.getName() for i in unscannable[:4])}")

    seen = set()
    stitched = True
    for index, clock in enumerate(clocks):
        chain = offset + index
        scan_in = layout.block.findBTerm(f"scan_in[{chain}]")
        scan_out = f"scan_out[{chain}]"
        if scan_in is None or layout.block.findBTerm(scan_out) is None:
            report(False, f"scan/chain_{chain}", "scan ports missing")
            stitched = False
            continue
        order, problem = trace_chain(layout, scan_in.getNet(), scan_out, seen)
        if problem is None and not order:
            report(False, f"scan/chain_{chain}", "not stitched: scan_in drives scan_out directly")
            stitched = False
            continue
        if problem:
            report(False, f"scan/chain_{chain}", f"broken: {problem}")
            stitched = False
            continue
        lengths[chain] = len(order)
        wrong = [inst.getName() for inst in order if domain.get(inst.getName()) != clock]
        last = order[-1]
        first_stage = sync_first_stage(last, domain, sync_names)
        report(not wrong and first_stage is None, f"scan/chain_{chain}",
               f"{len(order)} flops on {clock}, ends at {last.getName()}"
               + (f"; {len(wrong)} flops on another clock ({wrong[0]})" if wrong else "")
               + (f"; last flop is a synchronizer's first stage ({first_stage})" if first_stage else ""))
    missing = [inst.getName() for inst in flops if inst.getName() not in seen]
    report(stitched and not missing, "scan/all_flops_in_chains",
           f"{len(seen)} of {len(flops)} scan flops in the {len(clocks)} chains"
           + (f"; not in a chain: {', '.join(missing[:3])}" if missing else ""))

    if level != "stream_group":
        groups = sorted((inst for inst in layout.macros if inst.getMaster().getName() == "stream_group"),
                        key=lambda inst: inst.getName())
        bad = []
        for number, group in enumerate(groups):
            for lane in range(4):
                chain = 4 * number + lane
                scan_in = layout.block.findBTerm(f"scan_in[{chain}]")
                pin_in = group.findITerm(f"scan_in[{lane}]")
                pin_out = group.findITerm(f"scan_out[{lane}]")
                sinks = loads_through_buffers(scan_in.getNet()) if scan_in else []
                into = any(isinstance(term, odb.dbITerm) and term.getInst().getName() == group.getName()
                           and term.getMTerm().getName() == f"scan_in[{lane}]" for term in sinks)
                outs = loads_through_buffers(pin_out.getNet()) if pin_out and pin_out.getNet() else []
                out_ok = any(isinstance(term, odb.dbBTerm) and term.getName() == f"scan_out[{chain}]"
                             for term in outs)
                if not (into and out_ok and pin_in):
                    bad.append(f"{chain} ({group.getName()} lane {lane})")
        report(len(groups) == 4 and not bad, "scan/group_chains",
               f"chains 0 to 15 run through {len(groups)} groups, four each"
               + (f"; not connected: {', '.join(bad[:4])}" if bad else ""))


# routing layers

def layer_number(name):
    match = re.match(r"^M(\d+)$", name or "")
    return int(match.group(1)) if match else None


def check_layers(layout, settings, level):
    top = setting(settings, "MAX_ROUTING_LAYER")
    bottom = setting(settings, "MIN_ROUTING_LAYER")
    allowed = 6 if level == "stream_group" else 7
    report(layer_number(top) == allowed and layer_number(bottom) is not None and layer_number(bottom) >= 1,
           "layers/settings", f"signal routing {bottom} to {top}, limit M1 to M{allowed}")

    # the top's supply pins are its bump pads on M9, a partition's are its M6 straps
    pin_layers = set()
    supply_layers = set()
    for bterm in layout.block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                (supply_layers if supply else pin_layers).add(box.getTechLayer().getName())
    high = sorted(name for name in pin_layers if (layer_number(name) or 0) > allowed)
    report(not high, "layers/pins", f"signal port pins on {', '.join(sorted(pin_layers))}"
           + (f"; above M{allowed}: {', '.join(high)}" if high else ""))
    supply_allowed = {"M6"} if level == "stream_group" else {"M9"}
    report(supply_layers == supply_allowed, "layers/supply_pins",
           f"supply pins on {', '.join(sorted(supply_layers)) or 'no layer'}, "
           f"expected {', '.join(sorted(supply_allowed))}")

    used = {}
    routed = 0
    decoder = odb.dbWireDecoder()
    for net in layout.block.getNets():
        special = net.isSpecial()
        if special and level != "stream_group":
            continue
        wire = net.getWire()
        if wire is not None:
            routed += 0 if special else 1
            decoder.begin(wire)
            while True:
                op = decoder.next()
                if op == odb.dbWireDecoder.END_DECODE:
                    break
                if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                    name = decoder.getLayer().getName()
                    used[name] = used.get(name, 0) + 1
                elif op == odb.dbWireDecoder.TECH_VIA:
                    name = decoder.getTechVia().getTopLayer().getName()
                    used[name] = used.get(name, 0) + 1
                elif op == odb.dbWireDecoder.VIA:
                    name = decoder.getVia().getTopLayer().getName()
                    used[name] = used.get(name, 0) + 1
        if special:
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        via = box.getTechVia() or box.getBlockVia()
                        layer = via.getTopLayer() if via else None
                    else:
                        layer = box.getTechLayer()
                    if layer is not None:
                        used[layer.getName()] = used.get(layer.getName(), 0) + 1
    if not used:
        report(True, "layers/wires", "no wires yet (placement)")
        return
    high = sorted(name for name in used if (layer_number(name) or 0) > allowed)
    what = "all nets" if level == "stream_group" else "signal nets"
    report(not high, "layers/wires", f"{routed} signal nets routed, {what} on {', '.join(sorted(used, key=lambda n: layer_number(n) or 0))}"
           + (f"; above M{allowed}: {', '.join(high)}" if high else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["stream_group", "iquitos_cri"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", default=None)
    parser.add_argument("--floorplan", default="doc/floorplan.rst")
    parser.add_argument("--specification", default="doc/specification.rst")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--only", default="outline,utilization,macros,pins,scan,layers")
    parser.add_argument("--chains-json", default=None, help="write the traced chain lengths here")
    parser.add_argument("--pending", default=None, help="listed misses, a row LEVEL:ITEM and its reason")
    args = parser.parse_args()
    chain_lengths = {}

    steps = {
        "outline": lambda: check_outline(layout, doc, settings, args.level),
        "utilization": lambda: check_utilization(layout, doc, settings, args.level),
        "macros": lambda: check_macros(layout, doc, settings, args.level),
        "pins": lambda: check_pins(layout, doc, settings, args.level),
        "scan": lambda: check_scan(layout, settings, args.level, synchronizers(args.rtl), chain_lengths,
                                   read_chain_plan(args.specification)),
        "layers": lambda: check_layers(layout, settings, args.level),
    }
    try:
        settings = read_settings(args.settings or f"flow/settings/{args.level}")
        doc = read_floorplan_doc(args.floorplan)
        layout = Layout(args.lef, args.def_path)
        if args.pending:
            pending.update(read_pending(args.pending, args.level))
    except (CheckError, OSError, RuntimeError) as error:
        report(False, "inputs", str(error))
        return 1
    info("layout", f"{args.level} from {args.def_path}: {len(layout.cells)} cells, {len(layout.macros)} macros")
    for name in args.only.split(","):
        try:
            steps[name]()
        except CheckError as error:
            report(False, name, str(error))
        except Exception as error:
            report(False, name, f"check crashed: {type(error).__name__}: {error}")
    if args.chains_json:
        Path(args.chains_json).write_text(json.dumps(chain_lengths, indent=1) + "\n")
    steps_run = args.only.split(",")
    for item in sorted(pending):
        if item not in reported and item.split("/")[0] in steps_run:
            report(False, "pending", f"row {args.level}:{item} names no item of the check")
    verdict = "FAIL" if failures else "OPEN" if open_items else "PASS"
    print(f"{verdict}  floorplan {args.level}: {failures} misses, {open_items} pending", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
