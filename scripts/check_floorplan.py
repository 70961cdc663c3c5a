#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import collections
import fnmatch
import os
import re
import subprocess
import sys

import checklib
import netlists


class Fault(Exception):
    pass


# TARGETS
# The flow's settings must carry these values, and the layout must meet them.
TARGETS = {"utilization": 0.63, "aspect": 1.4, "channel_least": 150, "scan_chains": 16, "taps_per_edge": 3}


# SETTINGS

NUMBERS = ["utilization", "aspect", "tree_and_repair", "hold_cell_area", "macro_halo",
           "channel_least", "scan_chains", "taps_per_edge", "tap_clearance"]
BOXES = ["die_area", "core_area"]
WORDS = ["signal_layers", "top_signal_layer", "sram_master", "first_stage_pattern", "hclk_chains",
         "cell_lef", "sram_lef", "slow_libs", "spare_prefix"]


def read_settings(path):
    if not os.path.isfile(path):
        raise Fault(f"no settings file {path}")
    script = f"source {{{path}}}\nforeach name [info globals] {{ if {{![array exists ::$name]}} {{ puts \"$name\\t[set ::$name]\" }} }}\n"
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if run.returncode:
        raise Fault(f"{path} does not read: {run.stderr.strip()}")
    values = dict(line.split("\t", 1) for line in run.stdout.splitlines() if "\t" in line)
    settings = {}
    for name in NUMBERS:
        if name not in values:
            raise Fault(f"{path} sets no {name}")
        try:
            settings[name] = float(values[name])
        except ValueError:
            raise Fault(f"{path}: {name} is not a number: {values[name]!r}")
    for name in WORDS:
        if not values.get(name, "").strip():
            raise Fault(f"{path} sets no {name}")
        settings[name] = values[name].strip()
    if not re.fullmatch(r"[A-Za-z_]\w*", settings["spare_prefix"]):
        raise Fault(f"{path}: spare_prefix {settings['spare_prefix']!r} names no spare")
    for name in BOXES:
        try:
            box = tuple(float(word) for word in values.get(name, "").split())
        except ValueError:
            raise Fault(f"{path}: {name} is not a list of numbers")
        if len(box) != 4:
            raise Fault(f"{path} sets no {name} as four numbers")
        settings[name] = box
    for name, target in TARGETS.items():
        if settings[name] != target:
            raise Fault(f"{path} sets {name} to {settings[name]:g}, not the target {target:g}")
    try:
        settings["hclk_chains"] = {int(word) for word in settings["hclk_chains"].split()}
    except ValueError:
        raise Fault(f"{path}: hclk_chains is not a list of numbers")
    return settings


# LEF

def read_lef(path):
    """{master: {"size": (w, h), "pins": {pin: direction}}}"""
    if not os.path.isfile(path):
        raise Fault(f"no LEF file {path}")
    masters, master, pin = {}, None, None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = masters.setdefault(words[1], {"size": None, "pins": {}})
        elif master is not None and words[0] == "SIZE":
            master["size"] = (float(words[1]), float(words[3]))
        elif master is not None and words[0] == "PIN":
            pin = words[1]
        elif master is not None and pin and words[0] == "DIRECTION":
            master["pins"][pin] = words[1]
        elif words[0] == "END" and len(words) > 1 and pin == words[1]:
            pin = None
    if not masters:
        raise Fault(f"{path} holds no macro")
    return masters


# DEF

def sections(path):
    """Statements of each section, as lists of words, and the header statements."""
    if not os.path.isfile(path):
        raise Fault(f"no layout {path}")
    text = open(path).read()
    found, header, current, buffer = collections.defaultdict(list), [], None, []
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] != "DESIGN":
            current = None
            words = words[2:]
            if not words:
                continue
        if current is None and words[0] in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
            current = words[0]
            found[current]
            words = words[2:]
            if not words:
                continue
        if current:
            found[current].append(words)
        else:
            header.append(words)
    for name in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
        if name not in found:
            raise Fault(f"{path} has no {name} section")
    return header, found


def number(word, what):
    try:
        return int(word)
    except ValueError:
        raise Fault(f"cannot read {what}: {word!r}")


def unescape(name):
    return name.replace("\\", "")


def points(words, start):
    """The ( x y ) points from words[start] on, with * as the previous value, and the index after them."""
    found, at = [], start
    while at < len(words) and words[at] == "(":
        end = words.index(")", at)
        x, y = words[at + 1], words[at + 2]
        last = found[-1] if found else (None, None)
        found.append((last[0] if x == "*" else number(x, "a point"), last[1] if y == "*" else number(y, "a point")))
        at = end + 1
    return found, at


def bounds(corners, owner):
    if not corners:
        raise Fault(f"cannot read a rectangle of {owner}")
    return (min(x for x, _ in corners), min(y for _, y in corners), max(x for x, _ in corners), max(y for _, y in corners))


def port_shapes(words, name):
    """(layer, box) of every shape of a pin, placed."""
    shapes, pending = [], []
    for at, word in enumerate(words):
        if word == "LAYER":
            pending.append((words[at + 1], bounds(points(words, at + 2)[0], f"pin {name}")))
        elif word in ("PLACED", "FIXED"):
            x, y = number(words[at + 2], name), number(words[at + 3], name)
            if words[at + 5] != "N":
                raise Fault(f"pin {name} has orientation {words[at + 5]}, which is not read")
            shapes += [(layer, (x + x1, y + y1, x + x2, y + y2)) for layer, (x1, y1, x2, y2) in pending]
            pending = []
    return shapes


def via_shapes(words):
    """{layer: box about the via's origin} of one via definition of the VIAS section."""
    name, shapes = words[1], {}
    if "VIARULE" in words:
        def values(key, count, default=None):
            if key not in words:
                if default is None:
                    raise Fault(f"via {name} has no {key}")
                return [number(word, name) for word in default]
            at = words.index(key)
            return [number(word, name) for word in words[at + 1:at + 1 + count]]

        bottom, _, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
        cut_x, cut_y = values("CUTSIZE", 2)
        space_x, space_y = values("CUTSPACING", 2)
        bottom_x, bottom_y, top_x, top_y = values("ENCLOSURE", 4)
        rows, columns = values("ROWCOL", 2, ["1", "1"])
        origin_x, origin_y = values("ORIGIN", 2, ["0", "0"])
        bottom_dx, bottom_dy, top_dx, top_dy = values("OFFSET", 4, ["0", "0", "0", "0"])
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        for layer, (x, y), (dx, dy) in ((bottom, (bottom_x, bottom_y), (bottom_dx, bottom_dy)),
                                        (top, (top_x, top_y), (top_dx, top_dy))):
            centre_x, centre_y = origin_x + dx, origin_y + dy
            shapes[layer] = (centre_x - half_x - x, centre_y - half_y - y, centre_x + half_x + x, centre_y + half_y + y)
        return shapes
    for at, word in enumerate(words):
        if word == "RECT":
            box = bounds(points(words, at + 2)[0], name)
            old = shapes.get(words[at + 1], box)
            shapes[words[at + 1]] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    if not shapes:
        raise Fault(f"via {name} is neither generated nor drawn")
    return shapes


def special_shapes(statement, vias):
    """(layer, box) of every wire and via of one net of the SPECIALNETS section."""
    shapes, at, layer, width = [], 0, None, 0
    while at < len(statement):
        word = statement[at]
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and at + 2 < len(statement) and statement[at + 2] != "(":
            layer, width = statement[at + 1], number(statement[at + 2], "a wire width")
            at += 3
        elif word == "RECT":
            rect_layer = statement[at + 1]
            corners, at = points(statement, at + 2)
            shapes.append((rect_layer, bounds(corners, statement[1])))
        elif word == "(" and layer is not None:
            path, at = points(statement, at)
            half = width // 2
            for (x1, y1), (x2, y2) in zip(path, path[1:]):
                if y1 == y2:
                    shapes.append((layer, (min(x1, x2), y1 - half, max(x1, x2), y1 + half)))
                else:
                    shapes.append((layer, (x1 - half, min(y1, y2), x1 + half, max(y1, y2))))
            if at < len(statement) and statement[at] not in ("NEW", "+", "("):
                via = statement[at]
                if via not in vias:
                    raise Fault(f"via {via} of net {statement[1]} is not in the VIAS section")
                if isinstance(vias[via], list):
                    vias[via] = via_shapes(vias[via])
                x, y = path[-1]
                for via_layer, (x1, y1, x2, y2) in vias[via].items():
                    shapes.append((via_layer, (x + x1, y + y1, x + x2, y + y2)))
                at += 1
        else:
            at += 1
    return shapes


class Layout:
    def __init__(self, path):
        header, found = sections(path)
        self.units = self.die = None
        self.rows = []
        for words in header:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = number(words[3], "the units")
            elif words[0] == "DIEAREA":
                values = [number(word, "the die area") for word in words if word not in ("DIEAREA", "(", ")")]
                self.die = tuple(values[:4])
            elif words[0] == "ROW":
                x, y = number(words[3], "a row"), number(words[4], "a row")
                count, step = number(words[7], "a row"), number(words[11], "a row")
                self.rows.append((x, y, x + count * step))
        if not self.units or not self.die or not self.rows:
            raise Fault(f"{path} lacks units, die area or rows")
        self.components = {}
        for words in found["COMPONENTS"]:
            if words[0] != "-":
                continue
            name, master = unescape(words[1]), words[2]
            place = None
            if "PLACED" in words or "FIXED" in words:
                at = words.index("PLACED" if "PLACED" in words else "FIXED")
                place = (number(words[at + 2], name), number(words[at + 3], name), words[at + 5])
            self.components[name] = (master, place)
        self.pins = {}
        for words in found["PINS"]:
            if words[0] != "-":
                continue
            name = unescape(words[1])
            layers = [words[at + 1] for at, word in enumerate(words) if word == "LAYER"]
            places = [(number(words[at + 2], name), number(words[at + 3], name))
                      for at, word in enumerate(words) if word in ("PLACED", "FIXED")]
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            net = unescape(words[words.index("NET") + 1]) if "NET" in words else None
            if "DIRECTION" not in words:
                raise Fault(f"pin {name} has no direction")
            if not places or not layers:
                raise Fault(f"pin {name} is not placed")
            self.pins[name] = {"layers": layers, "places": places, "use": use, "net": net,
                               "direction": words[words.index("DIRECTION") + 1], "shapes": port_shapes(words, name)}
        self.nets, self.wire_layers = {}, collections.defaultdict(set)
        for words in found["NETS"]:
            if words[0] != "-":
                continue
            name = unescape(words[1])
            pins = []
            at = 2
            while at < len(words) and words[at] == "(":
                pins.append((unescape(words[at + 1]), words[at + 2]))
                at += 4
            self.nets[name] = pins
            for place, word in enumerate(words):
                if word in ("ROUTED", "NEW") and place + 1 < len(words):
                    self.wire_layers[words[place + 1]].add(name)
        # Vias are read where a supply net uses them.
        vias = {words[1]: words for words in found["VIAS"] if words[0] == "-"}
        self.special = {unescape(words[1]): special_shapes(words, vias) for words in found["SPECIALNETS"]
                        if words[0] == "-"}
        self.blockages = []
        for words in found["BLOCKAGES"]:
            if words[:2] == ["-", "PLACEMENT"] and "RECT" in words:
                at = words.index("RECT")
                values = [number(word, "a blockage") for word in words[at + 1:] if word not in ("(", ")")]
                self.blockages.append(tuple(values[:4]))
        # Each instance pin's net.
        self.pin_net = {}
        for net, pins in self.nets.items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net

    def row_height(self):
        heights = sorted({row[1] for row in self.rows})
        steps = [upper - lower for lower, upper in zip(heights, heights[1:])]
        if not steps:
            raise Fault("the layout has a single row")
        return min(steps)

    def core(self):
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[1] for row in self.rows) + self.row_height())


# CHECKS

def orient_size(size, orient):
    return (size[1], size[0]) if orient in ("E", "W", "FE", "FW") else size


def check(layout, settings, masters, used, unused, failures):
    units = layout.units

    def um(value):
        return value / units

    cut = layout.row_height()
    core_x0, core_y0, core_x1, core_y1 = layout.core()
    width, height = um(core_x1 - core_x0), um(core_y1 - core_y0)

    # OUTLINE
    # The die and the core are the ones frozen in the settings.
    for name, found in (("die_area", layout.die), ("core_area", (core_x0, core_y0, core_x1, core_y1))):
        frozen = tuple(round(value * units) for value in settings[name])
        if tuple(found) != frozen:
            failures.append(f"{name.split('_')[0]} is {' '.join(f'{um(value):.2f}' for value in found)} um, "
                            f"not the frozen {' '.join(f'{value:.2f}' for value in settings[name])}")
    aspect = width / height
    if abs(aspect / settings["aspect"] - 1) > 0.01:
        failures.append(f"core {width:.1f} x {height:.1f} um has aspect {aspect:.3f}, not {settings['aspect']}")

    # MACROS
    sram = settings["sram_master"]
    if sram not in masters or not masters[sram]["size"]:
        raise Fault(f"no LEF size for {sram}")
    macros = {}
    for name, (master, place) in layout.components.items():
        if master == sram:
            if place is None:
                failures.append(f"SRAM {name} is not placed")
                continue
            w, h = orient_size(masters[sram]["size"], place[2])
            macros[name] = (place[0], place[1], place[0] + round(w * units), place[1] + round(h * units), place[2])
    if len(macros) != 20:
        failures.append(f"{len(macros)} SRAMs placed, not 20")
    for name, (_, _, _, _, orient) in sorted(macros.items()):
        if orient not in ("N", "FS"):
            failures.append(f"SRAM {name} has orientation {orient}; only N and FS keep its pins on a long edge")

    west = {name: box for name, box in macros.items() if box[0] < core_x0 + (core_x1 - core_x0) / 3}
    east = {name: box for name, box in macros.items() if name not in west}
    if len(west) != 16:
        failures.append(f"{len(west)} SRAMs start in the west third, not 16")
    columns = sorted({box[0] for box in west.values()})
    if len(columns) != 2 or any(sum(box[0] == x for box in west.values()) != 8 for x in columns):
        failures.append("the west SRAMs do not form two columns of eight")
    channels = []
    for x in columns:
        column = sorted((box for box in west.values() if box[0] == x), key=lambda box: box[1])
        for lower, upper in zip(column[0::2], column[1::2]):
            if lower[4] != "FS" or upper[4] != "N":
                failures.append(f"SRAM pair at x {um(x):.1f}, y {um(lower[1]):.1f} is {lower[4]} below {upper[4]}, not FS below N")
            gap = um(upper[1] - lower[3])
            if gap < settings["channel_least"]:
                failures.append(f"channel at y {um(lower[3]):.1f} um is {gap:.1f} um, below {settings['channel_least']}")
            if x == columns[0]:
                channels.append((lower[3], upper[1]))
    north = [box for box in east.values() if box[3] >= core_y1 - cut]
    south = [box for box in east.values() if box[1] <= core_y0 + cut]
    middle = (core_x0 + core_x1) / 2
    if len(north) != 2 or any(box[4] != "N" or box[0] < middle for box in north):
        failures.append("the score pair is not two N SRAMs on the north edge of the east half")
    if len(south) != 2 or any(box[4] != "FS" or box[0] < middle for box in south):
        failures.append("the output pair is not two FS SRAMs on the south edge of the east half")
    for name, box in macros.items():
        if box[0] < core_x0 or box[1] < core_y0 or box[2] > core_x1 or box[3] > core_y1:
            failures.append(f"SRAM {name} lies outside the core")

    # KEEP-OUTS
    halo = round(settings["macro_halo"] * units)
    for name, box in macros.items():
        for x, y, x_end in layout.rows:
            if y + cut > box[1] - halo and y < box[3] + halo and x_end > box[0] - halo and x < box[2] + halo:
                failures.append(f"a row at y {um(y):.2f} um runs within the halo of SRAM {name}")
                break
    cells = [(name, master, place) for name, (master, place) in layout.components.items()
             if master != sram and master in masters and place]
    for name, master, (x, y, orient) in cells:
        w, h = orient_size(masters[master]["size"], orient)
        x_end, y_end = x + round(w * units), y + round(h * units)
        for macro, box in macros.items():
            if x_end > box[0] - halo and x < box[2] + halo and y_end > box[1] - halo and y < box[3] + halo:
                failures.append(f"cell {name} lies within the halo of SRAM {macro}")
                break
    if not layout.blockages:
        failures.append("the layout has no placement blockage")
    for x in columns:
        column = sorted((box for box in west.values() if box[0] == x), key=lambda box: box[1])
        for upper, lower in zip(column[1:-1:2], column[2::2]):
            if not any(b[0] <= x and b[2] >= upper[2] and b[1] <= upper[3] and b[3] >= lower[1] for b in layout.blockages):
                failures.append(f"the strip between back-to-back SRAMs at y {um(upper[3]):.1f} um has no blockage")

    # UTILIZATION
    core_area = um(core_x1 - core_x0) * um(core_y1 - core_y0)
    macro_area = sum(um(box[2] - box[0]) * um(box[3] - box[1]) for box in macros.values())
    cell_area = sum(masters[master]["size"][0] * masters[master]["size"][1] for _, master, _ in cells
                    if not master.startswith(("sg13g2_fill", "sg13g2_decap")))
    placed = (cell_area + macro_area) / core_area
    final_cells = settings["utilization"] * core_area - macro_area - settings["hold_cell_area"]
    expected = (macro_area + final_cells / settings["tree_and_repair"]) / core_area
    if abs(placed - expected) > 0.03:
        failures.append(f"placed utilization {placed:.1%} is not within 3 points of {expected:.1%}, "
                        f"which grows to {settings['utilization']:.0%} with tree, repair and hold cells")
    print(f"core {width:.1f} x {height:.1f} um, aspect {aspect:.3f}, placed utilization {placed:.1%} "
          f"(expected {expected:.1%} before the tree)")
    spares = [master for name, master, _ in cells if name in unused]
    spare_area = sum(masters[master]["size"][0] * masters[master]["size"][1] for master in spares)
    print(f"spares: {len(spares)} unused cells ({settings['spare_prefix']}*) of {spare_area:.0f} um2, "
          f"placed utilization {(cell_area + macro_area - spare_area) / core_area:.1%} without them, "
          f"{len(used)} used spares counted as function")

    # PINS
    die_x0, die_y0, die_x1, die_y1 = layout.die

    def side(place):
        x, y = place
        gaps = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        edge = min(gaps, key=gaps.get)
        return edge if gaps[edge] <= units else "inside"

    taps = collections.Counter()
    for name, pin in layout.pins.items():
        sides = {side(place) for place in pin["places"]}
        if pin["use"] in ("POWER", "GROUND"):
            for place in pin["places"]:
                taps[(name, "north" if place[1] > (die_y0 + die_y1) / 2 else "south")] += 1
            if set(pin["layers"]) != {"TopMetal2"}:
                failures.append(f"supply pin {name} is not on TopMetal2 alone")
            continue
        wanted = "west" if name.startswith("din_") else "east" if name.startswith("dout_") else "north"
        if sides != {wanted}:
            failures.append(f"pin {name} is on the {'/'.join(sorted(sides))} edge, not {wanted}")
        if match := re.fullmatch(r"din_data\[(\d+)\]", name):
            k = int(match[1]) // 64
            y = pin["places"][0][1]
            if k >= len(channels) or not channels[k][0] <= y <= channels[k][1]:
                failures.append(f"pin {name} is not at spectrum channel {k}")
        for layer in pin["layers"]:
            if not re.fullmatch(r"Metal[1-5]", layer):
                failures.append(f"signal pin {name} is on {layer}")
    for name in ("VDD", "VSS"):
        for edge in ("north", "south"):
            if taps[(name, edge)] != settings["taps_per_edge"]:
                failures.append(f"{name} has {taps[(name, edge)]} taps on the {edge} edge, not {settings['taps_per_edge']:.0f}")

    # SUPPLY CHANNELS
    # The chip's straps reach each supply pin from the nearest die edge, in a
    # channel wider than the pin by the tap clearance on each side. No metal of
    # another net may lie there on the pin's layer.
    clearance = round(settings["tap_clearance"] * units)
    supply = [(pin["net"], layer, box) for pin in layout.pins.values() if pin["use"] in ("POWER", "GROUND")
              for layer, box in pin["shapes"]]
    crossed = 0
    for net, layer, (x1, y1, x2, y2) in supply:
        gaps = {"west": x1 - die_x0, "east": die_x1 - x2, "south": y1 - die_y0, "north": die_y1 - y2}
        edge = min(gaps, key=gaps.get)
        channel = {"north": (x1 - clearance, y1, x2 + clearance, die_y1),
                   "south": (x1 - clearance, die_y0, x2 + clearance, y2),
                   "east": (x1, y1 - clearance, die_x1, y2 + clearance),
                   "west": (die_x0, y1 - clearance, x2, y2 + clearance)}[edge]
        others = [(other, box) for other, shapes in layout.special.items() if other != net
                  for other_layer, box in shapes if other_layer == layer]
        others += [(other, box) for other, other_layer, box in supply if other != net and other_layer == layer]
        for other, box in others:
            if min(box[2], channel[2]) > max(box[0], channel[0]) and min(box[3], channel[3]) > max(box[1], channel[1]):
                failures.append(f"{other} has {layer} at {' '.join(f'{um(value):.2f}' for value in box)} in the "
                                f"channel of supply pin {net} at x {um(x1 + x2) / 2:.2f} to the {edge} edge")
                crossed += 1
                break
    print(f"supply channels: {len(supply)} pin shapes, {crossed} crossed by another net")

    # ROUTING LAYERS
    if settings["top_signal_layer"] != "Metal5" or not settings["signal_layers"].endswith("-Metal5"):
        failures.append(f"signal layers are {settings['signal_layers']}, not up to Metal5")
    for layer, nets in layout.wire_layers.items():
        if not re.fullmatch(r"Metal[1-5]", layer):
            failures.append(f"signal nets are routed on {layer}, such as {sorted(nets)[0]}")

    # SRAM CLOCKS
    for name in macros:
        clocks = {layout.pin_net.get((name, pin)) for pin in ("A_CLK", "A_BIST_CLK")}
        if len(clocks) != 1 or None in clocks:
            failures.append(f"SRAM {name} has A_CLK and A_BIST_CLK on different nets")

    check_scan(layout, settings, masters, used, unused, failures)


def check_scan(layout, settings, masters, used, unused, failures):
    for name, (master, _) in layout.components.items():
        if master not in masters:
            raise Fault(f"no LEF for cell {master} of {name}")
    net_pins = layout.nets

    def pin_direction(inst, pin):
        """As seen from the net: an input port drives it."""
        if inst == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(layout.pins[pin]["direction"], "INOUT")
        return masters[layout.components[inst][0]]["pins"].get(pin)

    def driver(net):
        found = [(inst, pin) for inst, pin in net_pins.get(net, []) if pin_direction(inst, pin) == "OUTPUT"]
        if len(found) != 1:
            raise Fault(f"net {net} has {len(found)} drivers")
        return found[0]

    def passes(master):
        return re.fullmatch(r"sg13g2_(buf|inv|dlygate)\w*", master) is not None

    def source(net):
        """The port or cell pin behind buffers and inverters."""
        for _ in range(100):
            inst, pin = driver(net)
            if inst == "PIN" or not passes(layout.components[inst][0]):
                return inst, pin
            net = layout.pin_net[(inst, "A")]
        raise Fault(f"net {net} has a buffer loop")

    def domain(inst):
        net = layout.pin_net.get((inst, "CLK"))
        for _ in range(100):
            if net is None:
                raise Fault(f"flop {inst} has an open clock")
            owner, pin = source(net)
            if owner == "PIN":
                return pin
            if layout.components[owner][0] != "sg13g2_slgcp_1":
                raise Fault(f"the clock of {inst} comes from {owner}")
            net = layout.pin_net.get((owner, "CLK"))
        raise Fault(f"the clock of {inst} loops")

    def loads(net):
        """Cell input pins behind buffers and inverters."""
        found, front = [], [net]
        while front:
            net = front.pop()
            for inst, pin in net_pins.get(net, []):
                if inst == "PIN" or pin_direction(inst, pin) != "INPUT":
                    continue
                if passes(layout.components[inst][0]):
                    front.append(layout.pin_net.get((inst, "X")) or layout.pin_net.get((inst, "Y")))
                else:
                    found.append((inst, pin))
        return [load for load in found if load[0] is not None]

    scan_flops = {name for name, (master, _) in layout.components.items() if "SCD" in masters[master]["pins"]}
    first_stages = {name for name in scan_flops if fnmatch.fnmatchcase(name, settings["first_stage_pattern"])}
    chained = set()
    count = int(settings["scan_chains"])
    for chain in range(count):
        port = f"scan_in[{chain}]"
        if port not in layout.pins or not layout.pins[port]["net"]:
            failures.append(f"{port} is not connected")
            continue
        out_port = f"scan_out[{chain}]"
        if out_port not in layout.pins or not layout.pins[out_port]["net"]:
            failures.append(f"{out_port} is not connected")
            continue
        gate, _ = source(layout.pins[out_port]["net"])
        if gate == "PIN" or not layout.components[gate][0].startswith("sg13g2_and2"):
            failures.append(f"{out_port} is not driven by an AND gate")
            continue
        if not any(layout.pin_net.get((gate, pin)) and source(layout.pin_net[(gate, pin)]) == ("PIN", "scan_mode")
                   for pin in ("A", "B")):
            failures.append(f"{out_port} is not gated by scan_mode")
        net, flops, ended = layout.pins[port]["net"], [], False
        while True:
            nexts = [load for load in loads(net) if load[1] == "SCD" or load[0] == gate]
            if len(nexts) != 1:
                failures.append(f"chain {chain} forks or stops after {len(flops)} flops at net {net}")
                break
            inst, pin = nexts[0]
            if inst == gate:
                ended = True
                break
            if inst in chained or inst in flops:
                failures.append(f"chain {chain} meets flop {inst} twice")
                break
            flops.append(inst)
            net = layout.pin_net.get((inst, "Q"))
        chained.update(flops)
        if not ended:
            continue
        domains = {domain(inst) for inst in flops}
        wanted = "hclk" if chain in settings["hclk_chains"] else "clk"
        if domains != {wanted}:
            failures.append(f"chain {chain} holds flops of {sorted(domains)}, not {wanted} alone")
        if flops and flops[-1] in first_stages:
            failures.append(f"chain {chain} ends on the synchronizer stage {flops[-1]}")
        print(f"chain {chain}: {len(flops)} flops on {'/'.join(sorted(domains))}")

    # Unused spare flops join no chain, and used ones are function.
    spares = (scan_flops - chained) & unused
    print(f"spares: {len(spares)} unused spare scan flops with a tied clock on no chain, "
          f"{len(scan_flops & chained & used)} used spare flops on chains")
    if unchained := scan_flops - chained - spares:
        failures.append(f"{len(unchained)} scan flops are on no chain, such as {sorted(unchained)[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--used-spares", help="the spares that a metal change has put to use, one a line")
    args = parser.parse_args()
    failures = []
    try:
        settings = read_settings(args.settings)
        masters = read_lef(settings["cell_lef"])
        masters.update(read_lef(settings["sram_lef"]))
        layout = Layout(args.layout)

        # USED SPARES
        cells = netlists.read_liberty(settings["slow_libs"].split())
        pins = {name: (pin["direction"], pin["net"]) for name, pin in layout.pins.items()
                if pin["net"] and pin["use"] not in ("POWER", "GROUND")}
        components = {name: master for name, (master, _) in layout.components.items()}
        connections = netlists.from_layout(components, layout.nets, pins, cells)
        used, unused, fault = netlists.sort_spares(connections, cells, settings["spare_prefix"], args.used_spares,
                                                   args.layout)

        check(layout, settings, masters, used, unused, failures)
        if fault:
            failures.append(fault)
    except (Fault, checklib.CheckError) as fault:
        print(f"FAIL: {fault}")
        return 1
    for failure in failures:
        print(f"FAIL: {failure}")
    print("floorplan check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
