import re
import sys


class ParseError(Exception):
    pass


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def statements(path):
    """Yield (line number, tokens) for each DEF statement, which ends with ';'."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    tokens = []
    start = None
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0] if not line.lstrip().startswith('"') else line
        words = line.split()
        if words and words[0] == "END" and not tokens:
            yield number, words
            continue
        for token in re.findall(r'"[^"]*"|[^\s]+', line):
            if start is None:
                start = number
            if token == ";":
                yield start, tokens
                tokens, start = [], None
            elif token.endswith(";") and not token.startswith('"'):
                tokens.append(token[:-1])
                yield start, tokens
                tokens, start = [], None
            else:
                tokens.append(token)
    if tokens:
        raise ParseError(f"{path}:{start}: statement without ';'")


HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
          "GCELLGRID", "TECHNOLOGY", "HISTORY"}
SECTIONS = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "REGIONS", "GROUPS",
            "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "FILLS", "PINPROPERTIES", "STYLES", "SCANCHAINS"}


def points(tokens):
    """Numbers in '( x y )' groups, '*' repeating the previous value."""
    result = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            result.append(values)
            index = close + 1
        else:
            index += 1
    return result


def read_def(path):
    design = {"components": {}, "pins": {}, "wires": [], "blockages": [], "vias": {}, "name": None}
    section = None
    for line, tokens in statements(path):
        head = tokens[0] if tokens else ""
        try:
            if section is None:
                if head in HEADER:
                    if head == "DESIGN":
                        design["name"] = tokens[1]
                    elif head == "UNITS":
                        design["dbu"] = int(tokens[3])
                    elif head == "DIEAREA":
                        corners = [(int(x), int(y)) for x, y in points(tokens)]
                        xs = [x for x, _ in corners]
                        ys = [y for _, y in corners]
                        design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif head in SECTIONS:
                    section = head
                elif head == "END" and tokens[1:] == ["DESIGN"]:
                    pass
                else:
                    raise ParseError(f"unknown statement {head}")
            elif head == "END":
                if tokens[1:] != [section]:
                    raise ParseError(f"END {' '.join(tokens[1:])} inside {section}")
                section = None
            elif section == "COMPONENTS":
                read_component(design, tokens)
            elif section == "PINS":
                read_pin(design, tokens)
            elif section in ("SPECIALNETS", "NETS"):
                read_net(design, tokens, section)
            elif section == "BLOCKAGES":
                read_blockage(design, tokens)
            elif section == "VIAS":
                read_via(design, tokens)
            elif head != "-" and section not in ("PROPERTYDEFINITIONS", "NONDEFAULTRULES", "STYLES"):
                raise ParseError(f"statement {head} in {section}")
        except (ParseError, ValueError, IndexError) as error:
            fail(f"{path}:{line}: cannot parse ({error}): {' '.join(tokens)[:120]}")
    for key in ("dbu", "die"):
        if key not in design:
            fail(f"{path}: no {key.upper()} statement")
    return design


def read_component(design, tokens):
    if tokens[0] != "-":
        raise ParseError("component without '-'")
    name, master = tokens[1], tokens[2]
    place = None
    index = 3
    while index < len(tokens):
        if tokens[index] == "+" and tokens[index + 1] in ("PLACED", "FIXED", "COVER"):
            x, y = points(tokens[index + 2:index + 6])[0]
            place = (int(x), int(y), tokens[index + 6])
            index += 7
        elif tokens[index] == "+" and tokens[index + 1] in ("SOURCE", "WEIGHT", "HALO", "REGION", "EEQMASTER", "UNPLACED", "ROUTEHALO", "PROPERTY"):
            index += 2
        else:
            index += 1
    design["components"][name] = (master, place)


def read_pin(design, tokens):
    if tokens[0] != "-":
        raise ParseError("pin without '-'")
    name = tokens[1]
    pin = {"layers": [], "place": None, "net": None, "use": None}
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            key = tokens[index + 1]
            if key == "NET":
                pin["net"] = tokens[index + 2]
            elif key == "USE":
                pin["use"] = tokens[index + 2]
            elif key == "LAYER":
                corners = points(tokens[index + 3:index + 12])[:2]
                pin["layers"].append((tokens[index + 2], [(int(x), int(y)) for x, y in corners]))
            elif key in ("PLACED", "FIXED", "COVER"):
                x, y = points(tokens[index + 2:index + 6])[0]
                pin["place"] = (int(x), int(y), tokens[index + 6])
            elif key not in ("DIRECTION", "PORT", "SPECIAL", "POLYGON", "VIA", "MASK", "SPACING", "DESIGNRULEWIDTH"):
                raise ParseError(f"pin option {key}")
        index += 1
    design["pins"][name] = pin


def read_net(design, tokens, section):
    if tokens[0] != "-":
        raise ParseError("net without '-'")
    name = tokens[1]
    index = 2
    layer = None
    width = 0
    special = section == "SPECIALNETS"
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(tokens) and not tokens[index + 1].startswith("("):
            layer = tokens[index + 1]
            index += 2
            if special and index < len(tokens) and re.fullmatch(r"[0-9]+", tokens[index]):
                width = int(tokens[index])
                index += 1
            continue
        if token == "RECT" and tokens[index + 1] != "(":
            rect_layer = tokens[index + 1]
            (x1, y1), (x2, y2) = points(tokens[index + 2:index + 10])[:2]
            design["wires"].append((name, rect_layer, (int(x1), int(y1), int(x2), int(y2)), section))
            index += 2
            continue
        if token == "(" and layer is not None:
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            design.setdefault("_path", []).append(values)
            index = close + 1
            if index < len(tokens) and tokens[index] not in ("(",):
                flush_path(design, name, layer, width, section)
                if tokens[index] not in ("+", "NEW", "RECT") and not tokens[index].startswith("("):
                    via = tokens[index]
                    x, y = last_point(design)
                    design["wires"].append((name, "via:" + via, (x, y, x, y), section))
                    index += 1
            continue
        if token in ("+", "NEW") or token.startswith("("):
            flush_path(design, name, layer, width, section)
        index += 1
    flush_path(design, name, layer, width, section)


def last_point(design):
    return design["_last"]


def flush_path(design, name, layer, width, section):
    path = design.pop("_path", [])
    x = y = None
    corners = []
    for values in path:
        vx = x if values[0] == "*" else int(values[0])
        vy = y if values[1] == "*" else int(values[1])
        x, y = vx, vy
        corners.append((x, y))
    if corners:
        design["_last"] = corners[-1]
        half = width // 2
        xs = [c[0] for c in corners]
        ys = [c[1] for c in corners]
        design["wires"].append((name, layer, (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half), section))


def read_blockage(design, tokens):
    if tokens[0] != "-":
        raise ParseError("blockage without '-'")
    kind = tokens[1]
    layer = tokens[2] if kind == "LAYER" else None
    for index, token in enumerate(tokens):
        if token == "RECT":
            (x1, y1), (x2, y2) = points(tokens[index + 1:index + 9])[:2]
            design["blockages"].append((kind, layer, (int(x1), int(y1), int(x2), int(y2)), "+ SOFT" in " ".join(tokens)))


def read_via(design, tokens):
    if tokens[0] != "-":
        raise ParseError("via without '-'")
    layers = set()
    for index, token in enumerate(tokens):
        if token == "RECT":
            layers.add(tokens[index + 1])
        if token == "LAYERS":
            layers.update(tokens[index + 1:index + 4])
    design["vias"][tokens[1]] = layers


def read_lef_sizes(paths):
    """Size and pin boxes of every MACRO, and the layers of every VIA, in the LEF files."""
    sizes = {}
    pins = {}
    vias = {}
    via = None
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        macro = None
        pin = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "VIA":
                macro = None
                via = words[1]
                vias[via] = set()
            elif words[0] in ("VIARULE", "SITE", "END") and macro is None:
                via = None
            elif words[0] == "LAYER" and macro is None and via and words[-1] == ";":
                vias[via].add(words[1])
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "RECT" and macro and pin:
                pins.setdefault(macro, {}).setdefault(pin, []).append(tuple(float(w) for w in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, pins, vias


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]
