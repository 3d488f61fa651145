#!/usr/bin/env python3
"""Abstract check: the LEF view against the DEF and GDS of the same run."""

import argparse
import os
import re
import sys
import time
from decimal import Decimal, InvalidOperation

RULES = ("outline", "pins", "supply", "obstruction", "gds")
SUPPLY_PINS = ("VDD", "VSS")
OBSTRUCTED_METALS = tuple(f"M{index}" for index in range(1, 9))
UNITS = 1000


class ParseError(Exception):
    pass


def progress(message):
    print(f"abstract check: {message}", flush=True)


def read_text(path):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ParseError(f"{path} is missing or empty")
    with open(path) as source:
        return source.read()


# Convert a length in microns to database units
# Decimal keeps the LEF's figures exact, so a coordinate that is not a whole
# number of database units is an error rather than a rounding.
def to_dbu(text, where):
    try:
        value = Decimal(text) * UNITS
    except InvalidOperation:
        raise ParseError(f"{where}: '{text}' is not a number")
    if value != value.to_integral_value():
        raise ParseError(f"{where}: {text} um is not a whole number of database units")
    return int(value)


def microns(value):
    return f"{Decimal(value) / UNITS:f}".rstrip("0").rstrip(".") if value % UNITS else str(value // UNITS)


def rect_text(rect):
    return "(" + " ".join(microns(value) for value in rect) + ")"


# LEF

def lef_statements(text, path):
    statements, current, first = [], [], None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue

        # Take block openers and ends, which carry no semicolon, a line each
        if not current and (words[0] == "END" and len(words) <= 2
                            or words[0] in ("MACRO", "PIN") and len(words) == 2
                            or words in (["PORT"], ["OBS"], ["UNITS"])):
            statements.append((words, number))
            continue

        for word in words:
            if first is None:
                first = number
            if word == ";" or word.endswith(";"):
                if word != ";":
                    current.append(word[:-1])
                statements.append((current, first))
                current, first = [], None
            else:
                current.append(word)
    if current:
        raise ParseError(f"{path}: unterminated statement at line {first}")
    return statements


def read_lef(path):
    text = read_text(path)
    lef = {"units": None, "macros": [], "pins": {}, "obstructions": {}, "size": None,
           "foreign": None, "origin": None, "class": None, "pin_order": []}
    context, pin, ports, port = ["library"], None, None, None
    layer = None
    for words, number in lef_statements(text, path):
        where = f"{path}:{number}"
        head = words[0]
        state = context[-1]
        if head == "END":
            if state == "units" and words[1:] == ["UNITS"]:
                context.pop()
            elif state == "macro" and words[1:] == [lef["macros"][-1]]:
                context.pop()
            elif state == "pin" and words[1:] == [pin["name"]]:
                context.pop()
            elif state in ("port", "obs") and len(words) == 1:
                context.pop()
                layer = None
            elif state == "library" and words[1:] == ["LIBRARY"]:
                context.pop()
            else:
                raise ParseError(f"{where}: unexpected {' '.join(words)} in {state}")
            continue
        if state == "library":
            if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if head == "UNITS" and len(words) == 1:
                context.append("units")
            elif head == "MACRO" and len(words) == 2:
                lef["macros"].append(words[1])
                context.append("macro")
            else:
                raise ParseError(f"{where}: unknown statement {' '.join(words)}")
        elif state == "units":
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                lef["units"] = int(words[2])
            else:
                raise ParseError(f"{where}: unknown unit {' '.join(words)}")
        elif state == "macro":
            if head == "FOREIGN" and len(words) in (2, 4, 5):
                lef["foreign"] = words[1:]
            elif head == "ORIGIN" and len(words) == 3:
                lef["origin"] = (to_dbu(words[1], where), to_dbu(words[2], where))
            elif head == "CLASS":
                lef["class"] = " ".join(words[1:])
            elif head == "SIZE" and len(words) == 4 and words[2] == "BY":
                lef["size"] = (to_dbu(words[1], where), to_dbu(words[3], where))
            elif head in ("SYMMETRY", "SITE"):
                continue
            elif head == "PIN" and len(words) == 2:
                if words[1] in lef["pins"]:
                    raise ParseError(f"{where}: pin {words[1]} appears twice")
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "ports": []}
                lef["pins"][words[1]] = pin
                lef["pin_order"].append(words[1])
                context.append("pin")
            elif head == "OBS" and len(words) == 1:
                context.append("obs")
            else:
                raise ParseError(f"{where}: unknown macro statement {' '.join(words)}")
        elif state == "pin":
            if head == "DIRECTION" and len(words) in (2, 3):
                pin["direction"] = " ".join(words[1:])
            elif head == "USE" and len(words) == 2:
                pin["use"] = words[1]
            elif head == "SHAPE" and len(words) == 2:
                pin["shape"] = words[1]
            elif head == "PORT" and len(words) == 1:
                port = []
                pin["ports"].append(port)
                context.append("port")
            else:
                raise ParseError(f"{where}: unknown pin statement {' '.join(words)}")
        elif state in ("port", "obs"):
            if head == "LAYER" and len(words) == 2:
                layer = words[1]
                if state == "obs":
                    lef["obstructions"].setdefault(layer, [])
            elif head == "RECT" and len(words) == 5 and layer:
                rect = tuple(to_dbu(value, where) for value in words[1:])
                rect = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
                if state == "port":
                    port.append((layer, rect))
                else:
                    lef["obstructions"][layer].append(rect)
            else:
                # Polygons, vias, masks and spacing rules are not read, so
                # they stop the check rather than being left out of the comparison.
                raise ParseError(f"{where}: unknown {state} statement {' '.join(words)}")
    if context:
        raise ParseError(f"{path}: ends inside {context[-1]}")
    return lef


# DEF

def def_sections(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ParseError(f"{path} is missing or empty")
    header, sections, current, name = [], {}, None, None
    skipped = {"COMPONENTS", "NETS", "VIAS", "NONDEFAULTRULES", "ROWS", "REGIONS", "GROUPS",
               "BLOCKAGES", "FILLS", "PINPROPERTIES", "PROPERTYDEFINITIONS", "SCANCHAINS", "STYLES"}
    nets_m9 = 0
    m9 = re.compile(r"(^|\s)M9(\s|$)")
    with open(path) as source:
        for number, line in enumerate(source, 1):
            stripped = line.strip()
            if name is not None:
                if stripped == f"END {name}":
                    if current is not None:
                        sections[name] = current
                    name, current = None, None
                elif current is not None:
                    current.append((stripped, number))
                elif name == "NETS" and m9.search(stripped):
                    nets_m9 += 1
                continue
            words = stripped.split()
            if not words:
                continue
            if words[0] in ("PINS", "SPECIALNETS") and len(words) == 3 and words[2] == ";":
                if words[0] in sections:
                    raise ParseError(f"{path}:{number}: second {words[0]} section")
                name, current = words[0], []
                sections[name + " count"] = int(words[1])
            elif words[0] in skipped and len(words) >= 2:
                name = words[0]
            elif stripped == "END DESIGN":
                sections["end"] = True
            else:
                header.append((stripped, number))
    if name is not None:
        raise ParseError(f"{path}: section {name} has no end")
    for required in ("PINS", "SPECIALNETS", "end"):
        if required not in sections:
            raise ParseError(f"{path}: no {required} section")
    return header, sections, nets_m9


def def_statements(lines, path):
    statements, current, first = [], [], None
    for text, number in lines:
        tokens = text.split()
        if not tokens:
            continue
        if first is None:
            first = number
        for token in tokens:
            if token == ";":
                statements.append((current, first))
                current, first = [], None
            else:
                current.append(token)
    if current:
        raise ParseError(f"{path}:{first}: statement without ';'")
    return statements


def def_point(tokens, index, where):
    if tokens[index] != "(":
        raise ParseError(f"{where}: expected '(' at '{tokens[index]}'")
    end = tokens.index(")", index)
    return tokens[index + 1:end], end + 1


def read_def_pins(lines, path):
    pins = {}
    for tokens, number in def_statements(lines, path):
        where = f"{path}:{number}"
        if tokens[0] != "-" or len(tokens) < 2:
            raise ParseError(f"{where}: pin statement does not start with '- name'")
        pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "special": False,
               "ports": [], "net": None}
        port = None
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                raise ParseError(f"{where}: expected '+' at '{tokens[index]}' in pin {pin['name']}")
            keyword = tokens[index + 1]
            index += 2
            if keyword == "NET":
                pin["net"] = tokens[index]
                index += 1
            elif keyword == "SPECIAL":
                pin["special"] = True
            elif keyword in ("DIRECTION", "USE"):
                pin[keyword.lower()] = tokens[index]
                index += 1
            elif keyword == "PORT":
                port = {"shapes": [], "location": None}
                pin["ports"].append(port)
            elif keyword == "LAYER":
                if port is None:
                    port = {"shapes": [], "location": None}
                    pin["ports"].append(port)
                layer = tokens[index]
                index += 1
                if tokens[index] != "(":
                    raise ParseError(f"{where}: pin {pin['name']} layer {layer} has '{tokens[index]}', "
                                     "which the check does not read")
                lower, index = def_point(tokens, index, where)
                upper, index = def_point(tokens, index, where)
                values = [int(value) for value in lower + upper]
                if len(values) != 4:
                    raise ParseError(f"{where}: pin {pin['name']} has a malformed rectangle")
                port["shapes"].append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                               max(values[0], values[2]), max(values[1], values[3]))))
            elif keyword in ("FIXED", "PLACED", "COVER"):
                if port is None:
                    raise ParseError(f"{where}: pin {pin['name']} is placed before any shape")
                point, index = def_point(tokens, index, where)
                if len(point) != 2:
                    raise ParseError(f"{where}: pin {pin['name']} has a malformed location")
                port["location"] = (int(point[0]), int(point[1]), tokens[index], keyword)
                index += 1
            else:
                raise ParseError(f"{where}: pin {pin['name']} has '+ {keyword}', which the check does not read")
        if pin["name"] in pins:
            raise ParseError(f"{where}: pin {pin['name']} appears twice")
        pins[pin["name"]] = pin
    return pins


# Read the special wiring
# A wire of width w from (x, y1) to (x, y2) is the rectangle x - w/2 to
# x + w/2 and y1 to y2. Special wires end flush at their points unless a
# point carries its own extension, as OpenROAD's DEF reader builds them.
def read_special_nets(lines, path):
    nets = {}
    for tokens, number in def_statements(lines, path):
        where = f"{path}:{number}"
        if tokens[0] != "-" or len(tokens) < 2:
            raise ParseError(f"{where}: special net statement does not start with '- name'")
        name = tokens[1]
        shapes = nets.setdefault(name, [])
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            _, index = def_point(tokens, index, where)
        layer, width, previous = None, None, None
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and tokens[index + 1] in ("USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP"):
                index += 3
            elif token == "+" and tokens[index + 1] == "SHAPE":
                index += 3
            elif (token == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER")) or token == "NEW":
                index += 2 if token == "+" else 1
                layer, width, previous = tokens[index], int(tokens[index + 1]), None
                index += 2
                if width % 2:
                    raise ParseError(f"{where}: {name} has a wire of odd width {width} on {layer}")
            elif token == "+" and tokens[index + 1] == "RECT":
                layer = tokens[index + 2]
                lower, index = def_point(tokens, index + 3, where)
                upper, index = def_point(tokens, index, where)
                values = [int(value) for value in lower + upper]
                shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                       max(values[0], values[2]), max(values[1], values[3]))))
                previous = None
            elif token == "(":
                if layer is None:
                    raise ParseError(f"{where}: {name} has a point outside a wire")
                point, index = def_point(tokens, index, where)
                if len(point) not in (2, 3):
                    raise ParseError(f"{where}: {name} has a malformed point")
                x = previous[0] if point[0] == "*" else int(point[0])
                y = previous[1] if point[1] == "*" else int(point[1])
                extension = int(point[2]) if len(point) == 3 else None
                if previous is not None:
                    shapes.append((layer, segment(previous, (x, y, extension), width, where)))
                previous = (x, y, extension)
            elif token == "+":
                # STYLE, POLYGON, VIA and MASK would change the shapes that
                # the check compares, so they stop it.
                raise ParseError(f"{where}: {name} has '+ {tokens[index + 1]}', which the check does not read")
            elif re.fullmatch(r"[A-Za-z_][\w\[\]./]*", token):
                # A via at the last point, optionally as an array
                index += 1
                if index < len(tokens) and tokens[index] == "DO":
                    if tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                        raise ParseError(f"{where}: {name} has a malformed via array")
                    index += 7
            else:
                raise ParseError(f"{where}: {name} has '{token}', which the check does not read")
    return nets


def segment(start, end, width, where):
    (x1, y1, extension1), (x2, y2, extension2) = start, end
    half = width // 2
    if x1 == x2 and y1 != y2:
        if y1 > y2:
            (y1, extension1), (y2, extension2) = (y2, extension2), (y1, extension1)
        return (x1 - half, y1 - (extension1 or 0), x1 + half, y2 + (extension2 or 0))
    if y1 == y2 and x1 != x2:
        if x1 > x2:
            (x1, extension1), (x2, extension2) = (x2, extension2), (x1, extension1)
        return (x1 - (extension1 or 0), y1 - half, x2 + (extension2 or 0), y1 + half)
    raise ParseError(f"{where}: wire from ({x1} {y1}) to ({x2} {y2}) is not a straight segment")


def read_def(path):
    header, sections, nets_m9 = def_sections(path)
    design = {"units": None, "die": None, "name": None, "nets_m9": nets_m9}
    for text, number in header:
        words = text.split()
        if words[0] == "DESIGN":
            design["name"] = words[1]
        elif words[0] == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"] or words[4:] != [";"]:
                raise ParseError(f"{path}:{number}: unknown units {text}")
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if len(points) != 2:
                raise ParseError(f"{path}:{number}: DIEAREA is not a rectangle of two points: {text}")
            design["die"] = tuple(int(value) for point in points for value in point)
    if design["die"] is None or design["units"] is None:
        raise ParseError(f"{path}: no DIEAREA or UNITS")
    design["pins"] = read_def_pins(sections["PINS"], path)
    if len(design["pins"]) != sections["PINS count"]:
        raise ParseError(f"{path}: PINS announces {sections['PINS count']} pins and holds {len(design['pins'])}")
    design["special"] = read_special_nets(sections["SPECIALNETS"], path)
    if len(design["special"]) != sections["SPECIALNETS count"]:
        raise ParseError(f"{path}: SPECIALNETS announces {sections['SPECIALNETS count']} nets "
                         f"and holds {len(design['special'])}")
    return design


# Place a DEF pin's shapes in macro coordinates
def placed_shapes(pin):
    shapes = set()
    for port in pin["ports"]:
        if port["location"] is None:
            raise ParseError(f"DEF pin {pin['name']} has a port without a location")
        x, y, orientation, _ = port["location"]
        if orientation != "N":
            raise ParseError(f"DEF pin {pin['name']} is placed in orientation {orientation}; "
                             "the check transforms N only")
        for layer, (x1, y1, x2, y2) in port["shapes"]:
            shapes.add((layer, (x1 + x, y1 + y, x2 + x, y2 + y)))
    return shapes


def lef_shapes(pin):
    return {shape for port in pin["ports"] for shape in port}


# Check that rectangles cover a box exactly
# The union must hold every point of the box and none outside it.
def coverage(rects, box):
    outside = [rect for rect in rects
               if rect[0] < box[0] or rect[1] < box[1] or rect[2] > box[2] or rect[3] > box[3]]
    xs = sorted({box[0], box[2]} | {min(max(value, box[0]), box[2]) for rect in rects for value in (rect[0], rect[2])})
    gaps = []
    for left, right in zip(xs, xs[1:]):
        if left == right:
            continue
        spans = sorted((max(rect[1], box[1]), min(rect[3], box[3])) for rect in rects
                       if rect[0] <= left and rect[2] >= right and rect[1] < rect[3])
        reach = box[1]
        for bottom, top in spans:
            if bottom > reach:
                gaps.append((left, reach, right, bottom))
            reach = max(reach, top)
        if reach < box[3]:
            gaps.append((left, reach, right, box[3]))
    return gaps, outside


# Rules

def rule_outline(lef, design, macro):
    problems = []
    die = design["die"]
    if lef["macros"] != [macro]:
        problems.append(f"LEF macros {lef['macros']}, not {macro} alone")
    if design["name"] != macro:
        problems.append(f"DEF design {design['name']}, not {macro}")
    if lef["units"] != UNITS or design["units"] != UNITS:
        problems.append(f"units LEF {lef['units']}, DEF {design['units']}, not {UNITS} a micron in both")
    if die[:2] != (0, 0):
        problems.append(f"die starts at ({die[0]} {die[1]}), not at (0 0)")
    die_size = (die[2] - die[0], die[3] - die[1])
    if lef["size"] != die_size:
        problems.append(f"SIZE {lef['size']} dbu, DIEAREA {die_size} dbu")
    foreign = lef["foreign"]
    if foreign is not None and (foreign[0] != macro or foreign[1:3] not in ([], ["0", "0"])
                                or foreign[3:] not in ([], ["N"])):
        problems.append(f"FOREIGN {' '.join(foreign)}, not {macro} 0 0")
    if lef["origin"] not in (None, (0, 0)):
        problems.append(f"ORIGIN {lef['origin']}, not 0 0")
    size = lef["size"] or (0, 0)
    summary = (f"SIZE {microns(size[0])} x {microns(size[1])} um, DIEAREA {rect_text(die)}, "
               f"FOREIGN {' '.join(foreign) if foreign else 'none'}, ORIGIN {lef['origin'] or 'none'}, "
               f"units {lef['units']} and {design['units']}, CLASS {lef['class']}")
    return problems, summary


def rule_pins(lef, design):
    problems = []
    lef_pins, def_pins = lef["pins"], design["pins"]
    only_def = sorted(set(def_pins) - set(lef_pins))
    only_lef = sorted(set(lef_pins) - set(def_pins))
    for name in only_def:
        problems.append(f"DEF pin {name} is not in the LEF")
    for name in only_lef:
        problems.append(f"LEF pin {name} is not in the DEF")
    compared, shapes = 0, 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        compared += 1
        if lef_pin["direction"] != def_pin["direction"]:
            problems.append(f"{name}: DIRECTION {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
        if lef_pin["use"] != def_pin["use"]:
            problems.append(f"{name}: USE {lef_pin['use']} in the LEF, {def_pin['use']} in the DEF")
        expected, found = placed_shapes(def_pin), lef_shapes(lef_pin)
        shapes += len(expected)
        if not expected:
            problems.append(f"{name}: no shape in the DEF")
        for layer, rect in sorted(expected - found):
            problems.append(f"{name}: DEF shape {layer} {rect_text(rect)} is not in the LEF")
        for layer, rect in sorted(found - expected):
            problems.append(f"{name}: LEF shape {layer} {rect_text(rect)} is not in the DEF")
    layers = {}
    for pin in lef_pins.values():
        for layer, _ in lef_shapes(pin):
            layers[layer] = layers.get(layer, 0) + 1
    summary = (f"{len(def_pins)} DEF pins, {len(lef_pins)} LEF pins, {compared} compared with {shapes} shapes, "
               f"{len(only_def)} only in the DEF, {len(only_lef)} only in the LEF; LEF pin shapes by layer "
               + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    return problems, summary


def rule_supply(lef, design):
    problems = []
    counts = []
    for name in SUPPLY_PINS:
        straps = {rect for layer, rect in design["special"].get(name, []) if layer == "M9"}
        if not straps:
            problems.append(f"DEF special net {name} has no M9 wire")
        pin = lef["pins"].get(name)
        if pin is None:
            problems.append(f"LEF has no {name} pin")
            continue
        found = lef_shapes(pin)
        other_layers = sorted({layer for layer, _ in found if layer != "M9"})
        if other_layers:
            problems.append(f"LEF {name} has shapes on {other_layers}, not on M9 alone")
        rects = {rect for layer, rect in found if layer == "M9"}
        for rect in sorted(straps - rects):
            problems.append(f"{name}: M9 strap {rect_text(rect)} of the DEF is not a LEF RECT")
        for rect in sorted(rects - straps):
            problems.append(f"{name}: LEF RECT {rect_text(rect)} is no M9 strap of the DEF")
        counts.append(f"{name} {len(rects)} LEF RECTs, {len(straps)} DEF straps, {len(rects & straps)} equal")
    others = sorted(name for name, shapes in design["special"].items()
                    if name not in SUPPLY_PINS and any(layer == "M9" for layer, _ in shapes))
    if others:
        problems.append(f"special nets {others} have M9 wires")
    if design["nets_m9"]:
        problems.append(f"the DEF's NETS section has {design['nets_m9']} lines on M9")
    high_signal = []
    for source, pins in (("LEF", lef["pins"]), ("DEF", design["pins"])):
        for name, pin in pins.items():
            if name in SUPPLY_PINS:
                continue
            shapes = lef_shapes(pin) if source == "LEF" else {shape for port in pin["ports"] for shape in port["shapes"]}
            layers = sorted({layer for layer, _ in shapes if layer in ("M8", "M9")})
            if layers:
                high_signal.append(f"{source} {name} on {'/'.join(layers)}")
    for entry in high_signal:
        problems.append(f"signal pin {entry}")
    summary = "; ".join(counts) + (f"; {len(high_signal)} signal pin shapes on M8 or M9, "
                                   f"{design['nets_m9']} NETS lines on M9, other special nets on M9: {len(others)}")
    return problems, summary


def rule_obstruction(lef, design, layer_types):
    problems = []
    die = design["die"]
    obstructions = lef["obstructions"]
    covered = []
    for layer in OBSTRUCTED_METALS:
        rects = obstructions.get(layer, [])
        if not rects:
            problems.append(f"{layer} has no obstruction")
            continue
        gaps, outside = coverage(rects, die)
        for gap in gaps[:5]:
            problems.append(f"{layer} obstruction leaves {rect_text(gap)} open")
        if len(gaps) > 5:
            problems.append(f"{layer} obstruction leaves {len(gaps) - 5} more openings")
        for rect in outside:
            problems.append(f"{layer} obstruction {rect_text(rect)} reaches outside the die")
        if not gaps and not outside:
            covered.append(layer)
    if "M9" in obstructions:
        problems.append(f"M9 holds {len(obstructions['M9'])} obstruction RECTs")
    others = [layer for layer in obstructions if layer not in OBSTRUCTED_METALS and layer != "M9"]
    described = ", ".join(f"{layer} ({layer_types.get(layer, 'not in the tech LEF')})" for layer in others)
    summary = (f"{len(covered)} of {len(OBSTRUCTED_METALS)} layers M1 to M8 covered exactly over the die, "
               f"M9 obstruction RECTs {len(obstructions.get('M9', []))}; also obstructed: {described or 'none'}")
    return problems, summary


# Read the label and pin layers of the kit's GDS layer map
def read_layer_map(path):
    text = read_text(path)
    labels, pins = {}, {}
    for layer, kind, number, datatype in re.findall(r"(M\d+)\.(LABEL|PIN)\s*:\s*(\d+)/(\d+)", text):
        (labels if kind == "LABEL" else pins)[(int(number), int(datatype))] = layer
    if not labels or not pins:
        raise ParseError(f"{path} has no M.LABEL or M.PIN entries in its layer map")
    return labels, pins


def rule_gds(lef, path, macro, layer_map_path):
    problems = []
    try:
        import klayout.db as db
    except ImportError:
        return [f"the klayout.db module is missing in {sys.executable}; run the check with $PYTHON_EXE"], "not run"
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ParseError(f"{path} is missing or empty")
    label_layers, pin_layers = read_layer_map(layer_map_path)
    layout = db.Layout()
    layout.read(path)
    per_micron = round(1 / layout.dbu)
    if abs(per_micron * layout.dbu - 1) > 1e-9 or per_micron % UNITS:
        raise ParseError(f"{path}: database unit {layout.dbu} um is not a whole fraction of the LEF's")
    scale = per_micron // UNITS
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [macro]:
        problems.append(f"top cells {tops}, not {macro} alone")
        return problems, f"top cells {tops}"
    top = layout.top_cell()
    box = top.bbox()
    size = lef["size"] or (0, 0)
    outline = (0, 0, size[0] * scale, size[1] * scale)
    bbox = (box.left, box.bottom, box.right, box.top)
    if bbox != outline:
        overhang = max(outline[0] - bbox[0], outline[1] - bbox[1], bbox[2] - outline[2], bbox[3] - outline[3])
        # Shapes beyond the outline are not in the abstract, so the top's
        # router and checks cannot see them. A smaller box is allowed only
        # if it lies inside the outline.
        if overhang > 0:
            problems.append(f"GDS box {bbox} reaches {overhang / per_micron} um beyond the LEF outline {outline}")
        else:
            problems.append(f"GDS box {bbox} is inside but not equal to the LEF outline {outline}")

    # Read the top cell's labels and pin shapes
    labels, stray_texts, pin_shapes = [], {}, {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        for shape in top.shapes(index).each():
            if shape.is_text():
                if key in label_layers:
                    labels.append((label_layers[key], shape.text_string, shape.text_pos.x, shape.text_pos.y))
                else:
                    stray_texts[key] = stray_texts.get(key, 0) + 1
            elif key in pin_layers:
                polygon = shape.polygon
                if polygon is None or not polygon.is_box():
                    problems.append(f"pin layer {key} holds a shape that is not a box")
                    continue
                rect = polygon.bbox()
                pin_shapes.setdefault(pin_layers[key], set()).add((rect.left, rect.bottom, rect.right, rect.top))
    for key, count in sorted(stray_texts.items()):
        problems.append(f"{count} texts on {key[0]}/{key[1]}, which is no label layer of the layer map")

    # Match labels to pins
    matched, misplaced, unknown, labelled = 0, [], [], set()
    for layer, name, x, y in labels:
        pin = lef["pins"].get(name)
        if pin is None:
            unknown.append(name)
            continue
        inside = any(shape_layer == layer and rect[0] * scale <= x <= rect[2] * scale
                     and rect[1] * scale <= y <= rect[3] * scale for shape_layer, rect in lef_shapes(pin))
        if inside:
            matched += 1
            labelled.add(name)
        else:
            misplaced.append(f"{name} on {layer} at ({x / per_micron} {y / per_micron})")
    signal_pins = [name for name in lef["pins"] if name not in SUPPLY_PINS]
    unlabelled = sorted(name for name in lef["pins"] if name not in labelled)
    for entry in misplaced[:10]:
        problems.append(f"label {entry} is not inside its LEF pin on that layer")
    for name in unknown[:10]:
        problems.append(f"label {name} names no LEF pin")
    for name in unlabelled[:10]:
        problems.append(f"LEF pin {name} has no label inside it")
    for entries, kind in ((misplaced, "misplaced labels"), (unknown, "labels naming no pin"), (unlabelled, "pins without label")):
        if len(entries) > 10:
            problems.append(f"and {len(entries) - 10} more {kind}")

    # Compare the pin shapes with the abstract's
    expected = {}
    for pin in lef["pins"].values():
        for layer, rect in lef_shapes(pin):
            expected.setdefault(layer, set()).add(tuple(value * scale for value in rect))
    shape_mismatch = 0
    for layer in sorted(set(expected) | set(pin_shapes)):
        difference = expected.get(layer, set()) ^ pin_shapes.get(layer, set())
        shape_mismatch += len(difference)
        if difference:
            problems.append(f"{layer}: {len(expected.get(layer, set()) - pin_shapes.get(layer, set()))} LEF pin shapes "
                            f"not drawn on the pin layer, {len(pin_shapes.get(layer, set()) - expected.get(layer, set()))} "
                            "pin layer shapes not in the LEF")
    unlabelled_signal = sum(1 for name in unlabelled if name in signal_pins)
    summary = (f"top cell {tops[0]}, box {rect_text(tuple(value // scale for value in bbox))} um against SIZE, "
               f"{len(labels)} labels: {matched} inside their pin, {len(misplaced)} outside it, "
               f"{len(unknown)} naming no LEF pin; {unlabelled_signal} of {len(signal_pins)} signal pins and "
               f"{len(unlabelled) - unlabelled_signal} of {len(SUPPLY_PINS)} supply pins without a label; "
               f"{sum(len(shapes) for shapes in pin_shapes.values())} pin layer shapes, {shape_mismatch} differ from the LEF")
    return problems, summary


def read_layer_types(path):
    types, layer = {}, None
    for line in read_text(path).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["TYPE"] and layer:
            types[layer] = words[1].rstrip(";").lower()
            layer = None
    return types


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    platform = os.path.join(flow_home, "platforms", "asap7")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--work", required=True, help="folder for report.txt and passed")
    parser.add_argument("--macro", default="sbm")
    parser.add_argument("--tech-lef", default=os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    parser.add_argument("--layer-map", default=os.path.join(platform, "KLayout", "asap7.lyt"))
    parser.add_argument("--expect-fail", nargs="*", choices=RULES, metavar="RULE",
                        help="self-test: pass only if every file was read and a rule (each RULE named) failed")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    for name in ("report.txt", "passed"):
        if os.path.exists(os.path.join(args.work, name)):
            os.remove(os.path.join(args.work, name))

    report, verdicts = [], {}
    start = time.monotonic()
    try:
        progress(f"reading {args.lef}")
        lef = read_lef(args.lef)
        layer_types = read_layer_types(args.tech_lef)
        progress(f"reading {args.def_file}")
        design = read_def(args.def_file)
        progress(f"read {len(design['pins'])} DEF pins and {len(design['special'])} special nets "
                 f"in {time.monotonic() - start:.1f} s")
        checks = [("outline", lambda: rule_outline(lef, design, args.macro)),
                  ("pins", lambda: rule_pins(lef, design)),
                  ("supply", lambda: rule_supply(lef, design)),
                  ("obstruction", lambda: rule_obstruction(lef, design, layer_types)),
                  ("gds", lambda: rule_gds(lef, args.gds, args.macro, args.layer_map))]
        for name, check in checks:
            if name == "gds":
                progress(f"reading {args.gds}")
            problems, summary = check()
            verdicts[name] = not problems
            line = f"{name}: {'PASS' if not problems else 'FAIL'}, {summary}"
            report.append(line)
            report.extend(f"  {problem}" for problem in problems[:40])
            if len(problems) > 40:
                report.append(f"  and {len(problems) - 40} more")
            print(line, flush=True)
            for problem in problems[:40]:
                print(f"  {problem}", flush=True)
        parsed = True
    except (ParseError, ValueError, IndexError, OSError) as error:
        parsed = False
        report.append(f"error: {error}")
        print(f"abstract check: error: {error}", flush=True)

    failed = [name for name in RULES if not verdicts.get(name, False)]
    verdict = "PASS" if parsed and not failed else "FAIL"
    report.append(f"abstract check {verdict}: {len(RULES) - len(failed)} of {len(RULES)} rules pass"
                  + (f", failed: {' '.join(failed)}" if failed else "")
                  + f" ({time.monotonic() - start:.1f} s)")
    with open(os.path.join(args.work, "report.txt"), "w") as sink:
        sink.write("\n".join(report) + "\n")
    print(report[-1], flush=True)

    if args.expect_fail is not None:
        missed = [name for name in args.expect_fail if name not in failed]
        if not parsed or not failed or missed:
            print(f"abstract self-test FAIL: expected a failure of {' '.join(args.expect_fail) or 'any rule'}, "
                  f"{'the files were not read' if not parsed else 'failed: ' + (' '.join(failed) or 'none')}", flush=True)
            return 1
        print(f"abstract self-test PASS: the faulty view fails {' '.join(failed)}", flush=True)
        return 0
    if verdict != "PASS":
        return 1
    open(os.path.join(args.work, "passed"), "w").close()
    return 0


if __name__ == "__main__":
    sys.exit(main())
