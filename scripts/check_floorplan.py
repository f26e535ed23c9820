#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Targets of each level.
TARGETS = {
    "ibw_part": {
        "utilization": 0.62,
        "band_utilization": None,
        "partition_channel": None,
        "max_layer": "M6",
        "supply_layer": "M6",
        "chains": 8,
        "south": ["mac_", "hdr_", "egr_"],
        "north": ["xbo_", "xbi_", "sch_", "lnk_", "reg_", "bist_", "clk", "rst_n", "scan_", "test_mode", "enable"],
        "east": [],
        "west": [],
    },
    "ibw_top": {
        "utilization": None,
        "band_utilization": 0.62,        # the band's own cells and macros, outside the partitions
        "partition_channel": 12.0,
        "max_layer": "M7",
        "supply_layer": "M9",
        "chains": 4,
        "south": [f"{prefix}{group}_" for group in range(4) for prefix in ("mac", "hdr", "egr")],
        "north": [],
        "east": [f"{prefix}{group}_" for group in range(4) for prefix in ("desc", "fptr")],
        "west": ["axi_", "clk", "ctl_clk", "rst_n", "ctl_rst_n", "scan_", "test_mode"],
    },
}

# Wires leave a memory's M4 pins on the vertical layers next to M4, and may
# take this share of their tracks in the channel that the pin edge faces.
ESCAPE_LAYERS = ("M3", "M5")
CHANNEL_USE = 0.9

# Cells without logic, left out of the starting utilization.
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

GROUPS = ["utilization", "channels", "macros", "pins", "layers", "scan"]

# Flops that may stay without scan: the first stage of a synchronizer.
SYNCHRONIZER_FIRST_STAGE = re.compile(r"(reset_sync|sync).*(first|stage\[?0|meta|_q1|\[0\])", re.I)


class Fault(Exception):
    pass


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
        if found:
            value = found.group(2)
            try:
                settings[found.group(1)] = float(value)
            except ValueError:
                settings[found.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "RECT" and macro and pin and pin not in pins[macro]:
                numbers = [float(word) for word in words[1:5]]
                pins[macro][pin] = numbers
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, pins


def statements(text):
    return [part.strip() for part in text.split(";") if part.strip()]


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return found.group(1) if found else ""


def read_def(path):
    text = open(path).read()
    design = {}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [float(value) / design["units"] for value in die.groups()]
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["rows"] = rows
    components = {}
    for statement in statements(section(text, "COMPONENTS")):
        found = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            status, x, y, orientation = place.groups()
            components[name] = (master, float(x) / design["units"], float(y) / design["units"], orientation, status)
        else:
            components[name] = (master, None, None, None, "UNPLACED")
    design["components"] = components
    pins = {}
    for statement in statements(section(text, "PINS")):
        found = re.match(r"- (\S+)", statement)
        if not found:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        special = "+ SPECIAL" in statement
        if not layer or not place:
            pins[found.group(1)] = None
            continue
        x = float(place.group(1)) / design["units"]
        y = float(place.group(2)) / design["units"]
        pins[found.group(1)] = (layer.group(1), x, y, special)
    design["pins"] = pins
    nets = {}
    for statement in statements(section(text, "NETS")):
        found = re.match(r"- (\S+)(.*)", statement, re.S)
        if not found:
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", found.group(2).split("+")[0])
        layers = set(re.findall(r"(?:ROUTED|NEW) (M\d)", found.group(2)))
        nets[found.group(1)] = (connections, layers)
    design["nets"] = nets
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d|Pad)", section(text, "SPECIALNETS")))
    return design


def unescape(name):
    return name.replace("\\", "")


def bus_bit(name):
    found = re.match(r"^(.*)\[(\d+)\]$", unescape(name))
    return (found.group(1), int(found.group(2))) if found else (unescape(name), 0)


def side_of(x, y, die):
    left, bottom, right, top = die
    gaps = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    return min(gaps, key=gaps.get)


def check_utilization(design, sizes, targets, settings, report):
    left, bottom, right, top = design["die"]
    margin = settings.get("core_margin", 0.0)
    core = (right - left - 2 * margin) * (top - bottom - 2 * margin)
    area = 0.0
    for master, *_ in design["components"].values():
        if master in sizes and not master.startswith(("FILLER", "DECAP")):
            area += sizes[master][0] * sizes[master][1]
    placed = area / core
    report.append(f"utilization {placed:.3f} placed (cells, taps and macros over the core, fill left out)")
    target = targets["utilization"]
    if target is None:
        return
    if abs(settings.get("utilization", 0) - target) > 1e-6:
        raise Fault(f"starting utilization is set to {settings.get('utilization')}, the target is {target}")
    if placed < target - 0.05 or placed > target + 0.16:
        raise Fault(f"placed utilization {placed:.3f} is outside {target - 0.05:.2f} to {target + 0.16:.2f}")


def logic_area(design, sizes, blocks=()):
    area = 0.0
    for master, *_ in design["components"].values():
        if master in sizes and master not in blocks and not master.startswith(PHYSICAL_ONLY):
            area += sizes[master][0] * sizes[master][1]
    return area


def core_of(design, settings):
    left, bottom, right, top = design["die"]
    margin = settings.get("core_margin", 0.0)
    return right - left - 2 * margin, top - bottom - 2 * margin


# The die is rounded up to whole steps, so the starting utilization may lie
# below the target by what one step in each direction takes away.
def check_starting_utilization(floorplan, sizes, targets, settings, report):
    width, height = core_of(floorplan, settings)
    target = targets["utilization"]
    if target is not None:
        start = logic_area(floorplan, sizes) / (width * height)
        if "width_step" not in settings or "height_step" not in settings:
            raise Fault("the settings give no width_step or height_step for the die")
        shrunk = (width - settings["width_step"]) * (height - settings["height_step"]) / (width * height)
        report.append(f"starting utilization {start:.3f} of a {width:.3f} x {height:.3f} um core "
                      f"(target {target}, {target * shrunk:.3f} once rounded up to the die steps)")
        if start > target + 1e-6 or start < target * shrunk - 1e-6:
            raise Fault(f"starting utilization {start:.3f} is outside {target * shrunk:.3f} to {target:.3f}")
    ceiling = targets["band_utilization"]
    if ceiling is not None:
        blocks = {master for master, *_ in floorplan["components"].values() if master in sizes and master.startswith("ibw_part")}
        block_area = sum(sizes[master][0] * sizes[master][1] for master, *_ in floorplan["components"].values() if master in blocks)
        if not blocks:
            raise Fault("no partition found, so the band's area is unknown")
        band = width * height - block_area
        start = logic_area(floorplan, sizes, blocks) / band
        report.append(f"starting utilization of the band {start:.3f} of {band:.0f} um2 outside the partitions (at most {ceiling})")
        if start > ceiling + 1e-6:
            raise Fault(f"starting utilization of the band {start:.3f} is over {ceiling}")


def check_channels(design, sizes, targets, report):
    limit = targets["partition_channel"]
    if limit is None:
        report.append("channels: the level holds no partitions")
        return
    partitions = sorted((x, y, name, master) for name, (master, x, y, orientation, status) in design["components"].items()
                        if master.startswith("ibw_part") and x is not None)
    if len(partitions) < 2:
        raise Fault(f"{len(partitions)} partitions placed, so no channel can be measured")
    rows = {round(y, 3) for _, y, _, _ in partitions}
    if len(rows) != 1:
        raise Fault(f"the partitions stand at {len(rows)} heights, not in one row")
    gaps = []
    for (x1, _, name1, master1), (x2, _, name2, _) in zip(partitions, partitions[1:]):
        gap = x2 - (x1 + sizes[master1][0])
        gaps.append(gap)
        if gap < -1e-3 or gap > limit + 1e-3:
            raise Fault(f"the channel between {name1} and {name2} is {gap:.2f} um, the limit is {limit} um")
    report.append(f"channels: {len(gaps)} between partitions, {min(gaps):.2f} to {max(gaps):.2f} um (at most {limit} um)")


def macros_of(design, sizes):
    found = {}
    for name, (master, x, y, orientation, status) in design["components"].items():
        if master.startswith(("fakeram", "fakeregfile")) or (master in sizes and sizes[master][1] > 20 and not master.endswith(("_R", "_L", "_SL"))):
            if x is None:
                raise Fault(f"macro {name} is not placed")
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            found[name] = (master, x, y, x + width, y + height, orientation)
    return found


def check_keepouts(design, sizes, macros, settings, report):
    halo = settings.get("macro_halo", 0.0)
    boxes = [(x1 - halo, y1 - halo, x2 + halo, y2 + halo, name) for name, (_, x1, y1, x2, y2, _) in macros.items()]
    intruders = []
    for name, (master, x, y, orientation, status) in design["components"].items():
        if name in macros or x is None or master not in sizes:
            continue
        width, height = sizes[master]
        for left, bottom, right, top, macro in boxes:
            if x < right - 1e-3 and x + width > left + 1e-3 and y < top - 1e-3 and y + height > bottom + 1e-3:
                intruders.append(f"{name} in the keep-out of {macro}")
                break
    if intruders:
        raise Fault(f"{len(intruders)} cells inside macro keep-outs, such as {intruders[0]}")
    report.append(f"keep-outs: {len(macros)} macros with {halo} um clear around them")


def read_vertical_pitches(tech_lef):
    pitches = {}
    layer = None
    direction = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and words[1] in LAYERS:
            layer, direction = words[1], None
        elif layer and words[:1] == ["DIRECTION"]:
            direction = words[1]
        elif layer and words[:1] == ["PITCH"] and direction == "VERTICAL":
            pitches[layer] = float(words[1])
        elif layer and words[:1] == ["END"] and words[1:2] == [layer]:
            layer = None
    return pitches


def pin_edge(master, lef_pins, sizes):
    width = sizes[master][0]
    xs = [(rect[0], rect[2]) for pin, rect in lef_pins.get(master, {}).items() if pin not in ("VDD", "VSS")]
    if not xs:
        return None, 0
    if all(right < 0.5 for _, right in xs):
        return "left", len(xs)
    if all(left > width - 0.5 for left, _ in xs):
        return "right", len(xs)
    return None, len(xs)


def check_orientation(design, sizes, macros, lef_pins, settings, pitches, report):
    tracks_per_um = sum(1.0 / pitches[layer] for layer in ESCAPE_LAYERS)
    left, bottom, right, top = design["die"]
    margin = settings.get("core_margin", 0.0)
    core_left, core_right = left + margin, right - margin
    faces = {}
    for name, (master, x1, y1, x2, y2, orientation) in macros.items():
        if orientation not in ("N", "FN"):
            raise Fault(f"{name} is turned ({orientation}), so its pins leave their layer's direction")
        edge, pins = pin_edge(master, lef_pins, sizes)
        if edge is None:
            continue
        west = (edge == "left") == (orientation == "N")
        faces[name] = ("west" if west else "east", x1 if west else x2, pins)
    faults = []
    narrowest = None
    for name, (side, edge_x, pins) in faces.items():
        _, x1, y1, x2, y2, _ = macros[name]
        gap = edge_x - core_left if side == "west" else core_right - edge_x
        facing = None
        for other, (_, ox1, oy1, ox2, oy2, _) in macros.items():
            if other == name or oy1 >= y2 - 1e-3 or oy2 <= y1 + 1e-3:
                continue
            distance = edge_x - ox2 if side == "west" else ox1 - edge_x
            if -1e-3 < distance < gap:
                gap, facing = distance, other
        shared = pins
        if facing in faces:
            other_side, other_edge, other_pins = faces[facing]
            if other_side != side and abs(abs(other_edge - edge_x) - gap) < 1e-3:
                shared += other_pins
        needed = shared / tracks_per_um / CHANNEL_USE
        if gap < needed - 1e-3:
            against = facing or "the core edge"
            faults.append(f"the {pins} pins of {name} face {against} across {gap:.2f} um, and {shared} pins need {needed:.2f} um")
        if narrowest is None or gap - needed < narrowest[0]:
            narrowest = (gap - needed, name, gap, needed)
    if faults:
        raise Fault(f"{len(faults)} macro channel faults, such as {faults[0]}")
    if narrowest:
        report.append(f"macros: upright, every pin edge faces a channel its pins fit; the tightest is {narrowest[1]}, "
                      f"{narrowest[2]:.2f} um against {narrowest[3]:.2f} um")
    else:
        report.append("macros: upright")


def check_pins(design, targets, report):
    die = design["die"]
    groups = {}
    for name, place in design["pins"].items():
        if place is None:
            raise Fault(f"port {unescape(name)} has no place")
        layer, x, y, special = place
        if special:
            continue
        side = side_of(x, y, die)
        plain = unescape(name)
        for wanted in ("south", "north", "east", "west"):
            prefixes = targets[wanted]
            matches = [prefix for prefix in prefixes if plain.startswith(prefix) or plain == prefix.rstrip("_")]
            if matches:
                if side != wanted:
                    raise Fault(f"port {plain} is on the {side} edge, not the {wanted} edge")
                groups.setdefault((wanted, max(matches, key=len)), []).append((plain, x, y))
                break
        else:
            raise Fault(f"port {plain} belongs to no port group of any edge")
    for side, along in (("south", 1), ("north", 1), ("east", 2), ("west", 2)):
        previous_end = None
        for prefix in targets[side]:
            members = groups.get((side, prefix), [])
            if not members:
                continue
            buses = {}
            for plain, x, y in members:
                bus, bit = bus_bit(plain)
                buses.setdefault(bus, []).append((bit, x if along == 1 else y))
            for bus, bits in buses.items():
                bits.sort()
                positions = [position for _, position in bits]
                if positions != sorted(positions):
                    raise Fault(f"bus {bus} is not in bit order from bit 0 on the {side} edge")
            if side == "south" or (side == "east" and targets is TARGETS["ibw_top"]):
                low = min(x if along == 1 else y for _, x, y in members)
                high = max(x if along == 1 else y for _, x, y in members)
                if previous_end is not None and low < previous_end:
                    raise Fault(f"{prefix} ports start at {low:.2f} um, before the group ahead of them ends at {previous_end:.2f} um")
                previous_end = high
    counted = sum(len(members) for members in groups.values())
    report.append(f"pins: {counted} ports on their edges, groups and bits in order")


# The top's south ports stand directly below the matching partition pins
# (mac0_data[5] below u_part0's mac_data[5]), so a bus runs straight down.
def check_pin_alignment(design, sizes, lef_pins, report):
    partitions = {name: (master, x, y, orientation) for name, (master, x, y, orientation, status) in design["components"].items()
                  if master.startswith("ibw_part")}
    if not partitions:
        raise Fault("no partition found to hold the south ports against")
    offsets = []
    for name, place in design["pins"].items():
        plain = unescape(name)
        found = re.match(r"^(mac|hdr|egr)(\d)_(.*)$", plain)
        if not found:
            continue
        instance = f"u_part{found.group(2)}"
        if instance not in partitions:
            raise Fault(f"port {plain} has no partition {instance} above it")
        master, x, y, orientation = partitions[instance]
        if orientation != "N":
            raise Fault(f"{instance} is placed {orientation}, so its pins are not where its abstract has them")
        pin = f"{found.group(1)}_{found.group(3)}"
        rect = lef_pins.get(master, {}).get(pin)
        if rect is None:
            raise Fault(f"port {plain} has no pin {pin} on {instance}")
        offsets.append((abs(place[1] - (x + (rect[0] + rect[2]) / 2)), plain))
    if not offsets:
        raise Fault("no south port found")
    worst, port = max(offsets)
    if worst > 1e-3:
        raise Fault(f"port {port} is {worst:.3f} um off the partition pin above it")
    report.append(f"pins: {len(offsets)} south ports directly below their partition pins")


def check_layers(design, targets, settings, report):
    allowed = LAYERS[: LAYERS.index(targets["max_layer"]) + 1]
    if settings.get("max_layer") != targets["max_layer"] or settings.get("min_layer") != "M2":
        raise Fault(f"signal layers are set to {settings.get('min_layer')}..{settings.get('max_layer')}, not M2..{targets['max_layer']}")
    for name, place in design["pins"].items():
        if place and not place[3] and place[0] not in allowed:
            raise Fault(f"port {unescape(name)} is on {place[0]}, above {targets['max_layer']}")
    for name, (connections, layers) in design["nets"].items():
        above = [layer for layer in layers if layer not in allowed]
        if above:
            raise Fault(f"net {unescape(name)} is routed on {above[0]}, above {targets['max_layer']}")
    supply = LAYERS[: LAYERS.index(targets["supply_layer"]) + 1]
    above = [layer for layer in design["special_layers"] if layer not in supply]
    if above:
        raise Fault(f"the supply grid uses {above[0]}, above {targets['supply_layer']}")
    report.append(f"layers: signals M2..{targets['max_layer']}, supply up to {targets['supply_layer']}")


def check_scan(design, targets, report):
    outputs = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
    pin_net = {}
    driver = {}
    for net, (connections, _) in design["nets"].items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
            if component == "PIN" or pin in outputs:
                driver[net] = (component, pin)
    components = design["components"]

    # The flop or port that feeds a scan input, through buffers and inverters.
    def source_of(name):
        net = pin_net.get((name, "SI"))
        for _ in range(64):
            component, pin = driver.get(net, (None, None))
            if component is None or component == "PIN":
                return component, net
            if components[component][0].startswith(("BUF", "INV", "HB", "CKINV", "CKBUF")):
                net = pin_net.get((component, "A"))
                continue
            return component, net
        return None, net

    scan = []
    plain = []
    for name, (master, *_rest) in components.items():
        if master.startswith("SDF"):
            scan.append(name)
        elif master.startswith(("DFF", "DHL", "DLL")):
            plain.append(name)
    unexpected = [name for name in plain if not SYNCHRONIZER_FIRST_STAGE.search(unescape(name))]
    if unexpected:
        raise Fault(f"{len(unexpected)} flops without scan, such as {unescape(unexpected[0])}")
    sources = {name: source_of(name) for name in scan}
    stitched = [name for name, (component, _) in sources.items() if component != name]
    if not stitched:
        report.append(f"scan: {len(scan)} scan flops, {len(plain)} synchronizer first stages without scan, chains not stitched yet")
        return
    heads = {net for component, net in sources.values() if component == "PIN"}
    if len(heads) != targets["chains"]:
        raise Fault(f"{len(heads)} scan chains start at ports, the target is {targets['chains']}")
    report.append(f"scan: {len(scan)} scan flops in {len(heads)} chains")


def run_checks(arguments):
    targets = TARGETS[arguments.level]
    settings = read_settings(arguments.settings)
    platform = arguments.platform
    tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    lefs = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64")]
    if arguments.block_lef:
        lefs.append(arguments.block_lef)
    for path in lefs + [tech_lef]:
        if not os.path.exists(path):
            raise Fault(f"cannot read {path}")
    if not os.path.exists(arguments.def_file):
        raise Fault(f"cannot read {arguments.def_file}")
    sizes, lef_pins = read_lef_sizes(lefs)
    design = read_def(arguments.def_file)
    unplaced = [name for name, entry in design["components"].items() if entry[1] is None]
    if unplaced:
        raise Fault(f"{len(unplaced)} instances are not placed, such as {unescape(unplaced[0])}")
    report = []
    groups = arguments.only.split(",") if arguments.only else GROUPS
    unknown = [group for group in groups if group not in GROUPS]
    if unknown:
        raise Fault(f"no check group {unknown[0]}; the groups are {', '.join(GROUPS)}")
    if "utilization" in groups:
        check_utilization(design, sizes, targets, settings, report)
        if arguments.floorplan_def:
            if not os.path.exists(arguments.floorplan_def):
                raise Fault(f"cannot read {arguments.floorplan_def}")
            check_starting_utilization(read_def(arguments.floorplan_def), sizes, targets, settings, report)
        elif arguments.only:
            raise Fault("the starting utilization needs the floorplan's DEF (--floorplan-def)")
        else:
            report.append("starting utilization not measured, since no floorplan DEF was given")
    if "channels" in groups:
        check_channels(design, sizes, targets, report)
    if "macros" in groups:
        macros = macros_of(design, sizes)
        pitches = read_vertical_pitches(tech_lef)
        check_orientation(design, sizes, macros, lef_pins, settings, pitches, report)
        check_keepouts(design, sizes, macros, settings, report)
    if "pins" in groups:
        check_pins(design, targets, report)
        if targets["partition_channel"] is not None:
            if not arguments.block_lef:
                raise Fault("the partition's abstract (--block-lef) is needed to check the south ports")
            check_pin_alignment(design, sizes, lef_pins, report)
    if "layers" in groups:
        check_layers(design, targets, settings, report)
    if "scan" in groups:
        check_scan(design, targets, report)
    return report


def selftest(arguments):
    folder = arguments.selftest
    os.makedirs(folder, exist_ok=True)
    text = open(arguments.def_file).read()
    settings_text = open(arguments.settings).read()
    faults = {}

    # Two bits of the first south bus change places.
    south = [(name, place) for name, place in read_def(arguments.def_file)["pins"].items()
             if place and not place[3] and place[2] < 1.0 and unescape(name).endswith(("[0]", "[1]"))]
    if len(south) >= 2:
        first, second = south[0][0], south[1][0]
        swapped = text.replace(f"- {first} ", "- SWAP_PLACEHOLDER ").replace(f"- {second} ", f"- {first} ").replace("- SWAP_PLACEHOLDER ", f"- {second} ")
        faults["pin order"] = (swapped, settings_text, "not in bit order")

    # A flop loses its scan twin.
    found = re.search(r"(- \S+ )SDFHx(\d)(_ASAP7_75t_\w+)", text)
    if found:
        faults["flop without scan"] = (text.replace(found.group(0), f"{found.group(1)}DFFHQNx{found.group(2)}{found.group(3)}", 1), settings_text, "without scan")

    # A cell sits on a macro's pin edge.
    design = read_def(arguments.def_file)
    sizes, _ = read_lef_sizes(glob.glob(os.path.join(arguments.platform, "lef", "fake*.lef")))
    macro = next(((name, entry) for name, entry in design["components"].items() if entry[0] in sizes), None)
    cell = next((name for name, entry in design["components"].items() if entry[0].startswith(("BUF", "INV"))), None)
    if macro and cell:
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        x = int(macro[1][1] * units)
        y = int(macro[1][2] * units)
        moved = re.sub(rf"(- {re.escape(cell)} \S+ \+ \S+ )\+ PLACED \( -?\d+ -?\d+ \)", rf"\1+ PLACED ( {x} {y} )", text, count=1)
        moved = re.sub(rf"(- {re.escape(cell)} \S+ )\+ PLACED \( -?\d+ -?\d+ \)", rf"\1+ PLACED ( {x} {y} )", moved, count=1)
        faults["cell in a keep-out"] = (moved, settings_text, "keep-out")

    # A signal layer above the level's limit.
    faults["routing layer"] = (text, re.sub(r"set max_layer \S+", "set max_layer M8", settings_text), "signal layers")

    # A bank macro mirrored, so that its pins face the back of its neighbour.
    upright = next((name for name, entry in design["components"].items() if entry[0].startswith("fakeram") and entry[3] == "N"), None)
    if upright:
        mirrored = re.sub(rf"(- {re.escape(upright)} \S+ .*?\( -?\d+ -?\d+ \) )N ", r"\1FN ", text, count=1, flags=re.S)
        faults["macro orientation"] = (mirrored, settings_text, "channel")

        # The same macro turned on its side, and moved 2 um toward the pins it faces.
        turned = re.sub(rf"(- {re.escape(upright)} \S+ .*?\( -?\d+ -?\d+ \) )N ", r"\1S ", text, count=1, flags=re.S)
        faults["turned macro"] = (turned, settings_text, "is turned")
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        shift = int(2.0 * units)
        narrowed = re.sub(rf"(- {re.escape(upright)} \S+ .*?\( )(-?\d+)( -?\d+ \) N )",
                          lambda found: f"{found.group(1)}{int(found.group(2)) - shift}{found.group(3)}", text, count=1, flags=re.S)
        faults["narrow channel"] = (narrowed, settings_text, "channel")

    # A port outside every group.
    plain_port = next((name for name, place in design["pins"].items() if place and not place[3]), None)
    if plain_port:
        stray = re.sub(rf"^(\s*)- {re.escape(plain_port)} \+ NET ", r"\1- stray_port + NET ", text, count=1, flags=re.M)
        faults["stray port"] = (stray, settings_text, "no port group")

    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    floorplan_text = open(arguments.floorplan_def).read() if arguments.floorplan_def else None
    targets = TARGETS[arguments.level]
    if floorplan_text and targets["utilization"] is not None:
        # The die a twentieth wider and taller than its steps allow.
        grown = re.sub(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                       lambda found: f"DIEAREA ( {found.group(1)} {found.group(2)} ) ( {int(int(found.group(3)) * 1.05)} {int(int(found.group(4)) * 1.05)} )",
                       floorplan_text, count=1)
        faults["oversized die"] = (text, settings_text, "starting utilization", grown)

    if targets["partition_channel"] is not None and arguments.block_lef:
        block_sizes, _ = read_lef_sizes([arguments.block_lef])
        partitions = sorted((entry[1], name) for name, entry in design["components"].items() if entry[0] in block_sizes)
        settings = read_settings(arguments.settings)

        # The band squeezed until its own cells fill nine tenths of it.
        if floorplan_text:
            floorplan = read_def(arguments.floorplan_def)
            all_sizes, _ = read_lef_sizes(glob.glob(os.path.join(arguments.platform, "lef", "*.lef")) + [arguments.block_lef])
            width, _ = core_of(floorplan, settings)
            blocks = sum(block_sizes[entry[0]][0] * block_sizes[entry[0]][1] for entry in floorplan["components"].values() if entry[0] in block_sizes)
            height = (logic_area(floorplan, all_sizes, block_sizes) / 0.9 + blocks) / width + 2 * settings.get("core_margin", 0.0)
            squeezed = re.sub(r"(DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ )(-?\d+)( \))", lambda found: f"{found.group(1)}{int(height * units)}{found.group(3)}",
                              floorplan_text, count=1)
            faults["crowded band"] = (text, settings_text, "band", squeezed)

        # The last partition moved 4 um east, which widens its channel past the limit.
        if partitions:
            last = partitions[-1][1]
            shift = int(4.0 * units)
            widened = re.sub(rf"(- {re.escape(last)} \S+ .*?\( )(-?\d+)( -?\d+ \) )",
                             lambda found: f"{found.group(1)}{int(found.group(2)) + shift}{found.group(3)}", text, count=1, flags=re.S)
            faults["wide channel"] = (widened, settings_text, "channel between")

        # One south port moved a quarter of its pitch off the partition pin.
        south_port = next((name for name in design["pins"] if re.match(r"^(mac|hdr|egr)\d_", unescape(name))), None)
        if south_port:
            nudge = int(0.024 * units)
            moved_port = re.sub(rf"(^\s*- {re.escape(south_port)} \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+)",
                                lambda found: f"{found.group(1)}{int(found.group(2)) + nudge}", text, count=1, flags=re.S | re.M)
            faults["port off its partition pin"] = (moved_port, settings_text, "off the partition pin")

    failures = 0
    for label, (def_text, settings, reason, *floorplan) in faults.items():
        def_path = os.path.join(folder, label.replace(" ", "_") + ".def")
        settings_path = os.path.join(folder, label.replace(" ", "_") + ".settings.tcl")
        open(def_path, "w").write(def_text)
        open(settings_path, "w").write(settings)
        command = [sys.executable, os.path.abspath(__file__), "--platform", arguments.platform, "--level", arguments.level,
                   "--def", def_path, "--settings", settings_path]
        if arguments.block_lef:
            command += ["--block-lef", arguments.block_lef]
        if floorplan:
            floorplan_path = os.path.join(folder, label.replace(" ", "_") + ".floorplan.def")
            open(floorplan_path, "w").write(floorplan[0])
            command += ["--floorplan-def", floorplan_path]
        elif arguments.floorplan_def:
            command += ["--floorplan-def", arguments.floorplan_def]
        result = subprocess.run(command, capture_output=True, text=True)
        said = (result.stdout + result.stderr).strip().splitlines()
        if result.returncode == 0:
            print(f"selftest: {label}: passed, but should have failed")
            failures += 1
        elif not said or reason not in said[-1]:
            print(f"selftest: {label}: failed for another reason ({said[-1] if said else 'no message'})")
            failures += 1
        else:
            print(f"selftest: {label}: failed as it should ({said[-1] if said else 'no message'})")
    expected = {"ibw_part": 8, "ibw_top": 7}[arguments.level] + (1 if arguments.floorplan_def else 0)
    if len(faults) < expected:
        print(f"selftest: only {len(faults)} of {expected} faulty inputs could be made")
        failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level to the floorplan and scan targets.")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--block-lef")
    parser.add_argument("--floorplan-def", help="the level's DEF before placement, for the starting utilization")
    parser.add_argument("--only", help="comma-separated check groups: " + ",".join(GROUPS))
    parser.add_argument("--selftest", metavar="FOLDER", help="write faulty copies here and check that each fails")
    arguments = parser.parse_args()
    try:
        report = run_checks(arguments)
    except Fault as fault:
        print(f"check_floorplan {arguments.level}: FAIL: {fault}")
        return 1
    except (OSError, ValueError, AttributeError) as error:
        print(f"check_floorplan {arguments.level}: FAIL: the check could not run: {error}")
        return 1
    for line in report:
        print(f"check_floorplan {arguments.level}: {line}")
    print(f"check_floorplan {arguments.level}: PASS")
    if arguments.selftest:
        failures = selftest(arguments)
        print(f"check_floorplan selftest: {'FAIL' if failures else 'PASS'}")
        return 1 if failures else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
