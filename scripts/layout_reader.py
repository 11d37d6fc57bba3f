# ----------------------------------------------------------------------------
# layout_reader.py  DEF and LEF readers for the layout checks
# ----------------------------------------------------------------------------

import re

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def turn(x, y, orient):
    """A point turned about its origin as a DEF orientation says."""
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orient]


def turned_rect(rect, orient, dx=0, dy=0):
    x1, y1 = turn(rect[0], rect[1], orient)
    x2, y2 = turn(rect[2], rect[3], orient)
    return (min(x1, x2) + dx, min(y1, y2) + dy, max(x1, x2) + dx, max(y1, y2) + dy)


def placed_rect(rect, size, place):
    """A rectangle of a master, in its placed instance's coordinates.

    A DEF placement gives the lower left corner of the turned outline, so the
    turned rectangle is shifted by the turned outline's own corner."""
    x, y, orient = place
    outline = turned_rect((0, 0, size[0], size[1]), orient)
    shape = turned_rect(rect, orient)
    return (shape[0] - outline[0] + x, shape[1] - outline[1] + y,
            shape[2] - outline[0] + x, shape[3] - outline[1] + y)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lefs(paths):
    """Layers, vias, sites and masters of the technology and cell LEFs.

    Lengths are kept in microns here and turned into DEF units by the DEF
    reader, which knows the units."""
    lef = {"layers": {}, "layer_order": [], "vias": {}, "sites": {}, "masters": {}}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        text = re.sub(r'"[^"]*"', '""', text, flags=re.S)
        text = re.sub(r"#[^\n]*", "", text)
        read_lef_text(text.split("\n"), lef)
    if not lef["masters"]:
        raise Unreadable("the LEFs hold no masters")
    return lef


def read_lef_text(lines, lef):
    block = None            # ("LAYER", name), ("VIA", name), ("MACRO", name) or ("SITE", name)
    pin = None
    in_obs = False
    shape_layer = None
    for line in lines:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]

        if block is None:
            if key in ("LAYER", "VIA", "MACRO", "SITE") and len(words) > 1:
                block = (key, words[1])
                if key == "LAYER":
                    lef["layers"][words[1]] = {"type": None, "direction": None, "width": None, "spacing": None}
                    lef["layer_order"].append(words[1])
                elif key == "VIA":
                    lef["vias"][words[1]] = []
                elif key == "MACRO":
                    lef["masters"][words[1]] = {"class": "", "size": None, "pins": {}, "shapes": []}
                shape_layer = None
            elif key in ("VIARULE", "PROPERTYDEFINITIONS", "UNITS", "SPACING", "NONDEFAULTRULE"):
                block = (key, words[1] if len(words) > 1 and key != "UNITS" else key)
            continue

        kind, name = block
        if key == "END" and len(words) > 1 and words[1] == name and pin is None and not in_obs:
            block = None
            continue
        if key == "END" and kind in ("PROPERTYDEFINITIONS", "UNITS", "SPACING") and len(words) > 1 and words[1] == kind:
            block = None
            continue

        if kind == "LAYER":
            layer = lef["layers"][name]
            if key == "TYPE":
                layer["type"] = words[1]
            elif key == "DIRECTION":
                layer["direction"] = words[1]
            elif key == "WIDTH" and layer["width"] is None:
                layer["width"] = float(words[1])
            elif key == "SPACING" and layer["spacing"] is None and len(words) == 3:
                layer["spacing"] = float(words[1])

        elif kind == "VIA":
            if key == "LAYER":
                shape_layer = words[1]
            elif key == "RECT":
                lef["vias"][name].append((shape_layer, tuple(float(value) for value in words[1:5])))

        elif kind == "SITE":
            if key == "SIZE":
                lef["sites"][name] = (float(words[1]), float(words[3]))

        elif kind == "MACRO":
            master = lef["masters"][name]
            if pin is not None:
                if key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif key == "DIRECTION":
                    master["pins"][pin]["direction"] = words[1]
                elif key == "USE":
                    master["pins"][pin]["use"] = words[1]
                elif key == "LAYER":
                    shape_layer = words[1]
                elif key == "RECT":
                    master["shapes"].append((shape_layer, tuple(float(value) for value in words[1:5])))
            elif in_obs:
                if key == "END" and len(words) == 1:
                    in_obs = False
                elif key == "LAYER":
                    shape_layer = words[1]
                elif key == "RECT":
                    master["shapes"].append((shape_layer, tuple(float(value) for value in words[1:5])))
            elif key == "CLASS":
                master["class"] = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
                master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif key == "OBS":
                in_obs = True


def signal_pins(master):
    """Pins other than supplies, as the padding rule counts them."""
    return [name for name, pin in master["pins"].items() if pin["use"] not in ("POWER", "GROUND")]


def is_fill(master):
    return master["class"] == "CORE SPACER"


def is_tap(master):
    return master["class"] in ("CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST")


def is_macro(master):
    return master["class"].startswith("BLOCK")


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def section(text, name, required=True):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if match is None:
        if required:
            raise Unreadable(f"the DEF has no {name} section")
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def points(tokens, start):
    """The point at tokens[start] ('(' x y [ext] ')'), and the index after it."""
    if tokens[start] != "(":
        raise Unreadable(f"expected a point at '{' '.join(tokens[start:start + 6])}'")
    end = tokens.index(")", start)
    return tokens[start + 1:end], end + 1


class DefReader:
    def __init__(self, path, lef, wiring=True):
        self.path = path
        self.lef = lef
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        if not units or not die:
            raise Unreadable(f"{path} has no UNITS or DIEAREA")
        self.dbu = int(units.group(1))
        self.die = tuple(int(value) for value in die.groups())
        rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
        self.rows = [(int(x), int(y), int(x) + int(count) * int(step), int(step)) for _, x, y, count, step in rows]
        self.site = rows[0][0] if rows else None
        self.tracks = {}
        for axis, start, count, step, layer in re.findall(
                r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
            self.tracks.setdefault((layer, axis), []).append((int(start), int(count), int(step)))

        self.read_vias(section(text, "VIAS", required=False))
        self.read_rules(section(text, "NONDEFAULTRULES", required=False))
        self.read_components(section(text, "COMPONENTS"))
        self.read_pins(section(text, "PINS"))
        self.blockages = self.read_blockages(section(text, "BLOCKAGES", required=False))
        self.fills = self.read_fills(section(text, "FILLS", required=False))
        self.special = []
        self.nets = {}
        if not wiring:
            return
        for statement in section(text, "SPECIALNETS"):
            self.read_special(statement)
        for statement in section(text, "NETS"):
            self.read_net(statement)

    def units(self, microns):
        return round(microns * self.dbu)

    # --- Vias and rules ------------------------------------------------------
    def via_shapes(self, name):
        """Shapes of a via by layer, about its origin, in DEF units."""
        if name in self.vias:
            return self.vias[name]
        if name in self.lef["vias"]:
            shapes = [(layer, tuple(self.units(value) for value in rect)) for layer, rect in self.lef["vias"][name]]
            self.vias[name] = shapes
            return shapes
        raise Unreadable(f"via {name} is defined in no LEF or DEF given")

    def read_vias(self, statements):
        self.vias = {}
        for tokens in statements:
            if tokens[0] != "-":
                raise Unreadable(f"VIAS: cannot read '{' '.join(tokens[:8])}'")
            name, options = tokens[1], " ".join(tokens[2:])
            shapes = []
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ RECT (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", options):
                shapes.append((layer, (int(x1), int(y1), int(x2), int(y2))))
            for layer, coordinates in re.findall(r"\+ POLYGON (\S+)(?: \+ MASK \d+)?((?: \( -?\d+ -?\d+ \))+)", options):
                values = [int(value) for value in re.findall(r"-?\d+", coordinates)]
                shapes.append((layer, (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))))
            if "+ VIARULE" in options:
                shapes = self.generated_via(name, options)
            if not shapes:
                raise Unreadable(f"VIAS: via {name} has no shapes that can be read")
            self.vias[name] = shapes

    def generated_via(self, name, options):
        def values(key, count):
            match = re.search(rf"\+ {key}" + r" (-?\d+)" * count, options)
            return [int(value) for value in match.groups()] if match else None
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", options)
        cut = values("CUTSIZE", 2)
        spacing = values("CUTSPACING", 2)
        enclosure = values("ENCLOSURE", 4)
        if not (layers and cut and spacing and enclosure):
            raise Unreadable(f"VIAS: via {name} lacks a layer, cut, spacing or enclosure")
        rows, columns = values("ROWCOL", 2) or (1, 1)
        origin = values("ORIGIN", 2) or (0, 0)
        offset = values("OFFSET", 4) or (0, 0, 0, 0)
        half_width = (columns * cut[0] + (columns - 1) * spacing[0]) / 2
        half_height = (rows * cut[1] + (rows - 1) * spacing[1]) / 2
        bottom, cut_layer, top = layers.groups()

        def box(grow_x, grow_y, shift_x, shift_y):
            return (round(origin[0] + shift_x - half_width - grow_x), round(origin[1] + shift_y - half_height - grow_y),
                    round(origin[0] + shift_x + half_width + grow_x), round(origin[1] + shift_y + half_height + grow_y))
        return [(bottom, box(enclosure[0], enclosure[1], offset[0], offset[1])),
                (cut_layer, box(0, 0, 0, 0)),
                (top, box(enclosure[2], enclosure[3], offset[2], offset[3]))]

    def read_rules(self, statements):
        self.rule_widths = {}
        for tokens in statements:
            widths = {}
            for index, token in enumerate(tokens):
                if token == "LAYER" and index + 3 < len(tokens) and tokens[index + 2] == "WIDTH":
                    widths[tokens[index + 1]] = int(tokens[index + 3])
            self.rule_widths[tokens[1]] = widths

    # --- Cells, pins, blockages and fill ---------------------------------------
    def read_components(self, statements):
        self.components = {}
        for tokens in statements:
            if tokens[0] != "-" or len(tokens) < 3:
                raise Unreadable(f"COMPONENTS: cannot read '{' '.join(tokens[:8])}'")
            name, master = tokens[1], tokens[2]
            if master not in self.lef["masters"]:
                raise Unreadable(f"master {master} of {name} is in no LEF given")
            place = None
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER"):
                    place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            self.components[name] = {"master": master, "place": place}

    def read_pins(self, statements):
        self.pins = {}
        for tokens in statements:
            if tokens[0] != "-":
                raise Unreadable(f"PINS: cannot read '{' '.join(tokens[:8])}'")
            name = tokens[1]
            text = " ".join(tokens)
            net = re.search(r"\+ NET (\S+)", text)
            direction = re.search(r"\+ DIRECTION (\S+)", text)
            ports = re.split(r"\+ PORT", text)[1:] or [text]
            shapes = []
            for port in ports:
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
                for layer, x1, y1, x2, y2 in re.findall(
                        r"\+ LAYER (\S+)(?: (?:MASK|SPACING|DESIGNRULEWIDTH) \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                    if place is None:
                        continue
                    rect = (int(x1), int(y1), int(x2), int(y2))
                    shapes.append((layer, turned_rect(rect, place.group(3), int(place.group(1)), int(place.group(2)))))
            self.pins[name] = {"net": net.group(1) if net else None,
                               "direction": direction.group(1) if direction else None, "shapes": shapes}

    def read_blockages(self, statements):
        found = []
        for tokens in statements:
            if tokens[:2] != ["-", "LAYER"]:
                continue
            text = " ".join(tokens)
            for x1, y1, x2, y2 in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                found.append((tokens[2], (int(x1), int(y1), int(x2), int(y2))))
        return found

    def read_fills(self, statements):
        found = []
        for tokens in statements:
            text = " ".join(tokens)
            if tokens[:2] == ["-", "LAYER"]:
                for x1, y1, x2, y2 in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                    found.append((tokens[2], (int(x1), int(y1), int(x2), int(y2))))
            elif tokens[:2] == ["-", "VIA"]:
                for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", text):
                    for layer, rect in self.via_shapes(tokens[2]):
                        found.append((layer, turned_rect(rect, "N", int(x), int(y))))
            else:
                raise Unreadable(f"FILLS: cannot read '{' '.join(tokens[:8])}'")
        return found

    # --- Wiring ------------------------------------------------------------------
    def wire_width(self, layer, rule):
        if rule and layer in self.rule_widths.get(rule, {}):
            return self.rule_widths[rule][layer]
        width = self.lef["layers"].get(layer, {}).get("width")
        if width is None:
            raise Unreadable(f"layer {layer} has no width in the technology LEF")
        return self.units(width)

    def via_to(self, via, layer):
        """The metal layer on the far side of a via from the given one."""
        metals = [shape_layer for shape_layer, _ in self.via_shapes(via)
                  if self.lef["layers"].get(shape_layer, {}).get("type") == "ROUTING"]
        others = [metal for metal in metals if metal != layer]
        if layer not in metals or len(others) != 1:
            raise Unreadable(f"via {via} does not join {layer} to one other layer")
        return others[0]

    def route(self, tokens, start, rule, special):
        """Shapes of one routed path, from its layer name to the next NEW or '+'.

        Returns the shapes as (layer, rect, kind) and the index after the path.
        Regular wires reach half their width past each end point unless the
        point gives its own extension, and special wires end flush."""
        shapes = []
        layer = tokens[start]
        index = start + 1
        if special:
            width = int(tokens[index])
            index += 1
        else:
            width = self.wire_width(layer, rule)
        previous = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            token = tokens[index]
            if token == "(":
                values, index = points(tokens, index)
                if previous is None and "*" in values:
                    raise Unreadable(f"a path on {layer} starts with '*'")
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else (0 if special else width // 2)
                if previous is not None:
                    shapes.append((layer, self.segment(previous, (x, y, extension), width), "wire"))
                previous = (x, y, extension)
            elif token == "TAPER":
                width = self.wire_width(layer, None)
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "RECT":
                values, index = points(tokens, index + 1)
                offsets = [int(value) for value in values]
                shapes.append((layer, (previous[0] + offsets[0], previous[1] + offsets[1],
                                       previous[0] + offsets[2], previous[1] + offsets[3]), "patch"))
            elif token == "VIRTUAL":
                values, index = points(tokens, index + 1)
                previous = (int(values[0]), int(values[1]), 0)
            else:
                if previous is None:
                    raise Unreadable(f"via {token} before any point in a path on {layer}")
                orient = "N"
                index += 1
                if index < len(tokens) and tokens[index] in ORIENTATIONS:
                    orient = tokens[index]
                    index += 1
                copies = [(previous[0], previous[1])]
                if index < len(tokens) and tokens[index] == "DO":
                    across, along = int(tokens[index + 1]), int(tokens[index + 3])
                    step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                    copies = [(previous[0] + column * step_x, previous[1] + row * step_y)
                              for column in range(across) for row in range(along)]
                    index += 7
                for x, y in copies:
                    for shape_layer, rect in self.via_shapes(token):
                        shapes.append((shape_layer, turned_rect(rect, orient, x, y), "via:" + token))
                if not special:
                    layer = self.via_to(token, layer)
                    width = self.wire_width(layer, rule)
        return shapes, index

    @staticmethod
    def segment(start, end, width):
        (x1, y1, extension1), (x2, y2, extension2) = start, end
        half = width // 2
        if y1 == y2:
            if x1 > x2:
                (x1, extension1), (x2, extension2) = (x2, extension2), (x1, extension1)
            return (x1 - extension1, y1 - half, x2 + extension2, y1 + width - half)
        if x1 == x2:
            if y1 > y2:
                (y1, extension1), (y2, extension2) = (y2, extension2), (y1, extension1)
            return (x1 - half, y1 - extension1, x1 + width - half, y2 + extension2)
        raise Unreadable(f"diagonal wire from ({x1} {y1}) to ({x2} {y2})")

    def read_net(self, tokens):
        if tokens[0] != "-":
            raise Unreadable(f"NETS: cannot read '{' '.join(tokens[:8])}'")
        name = tokens[1]
        net = {"pins": [], "use": "SIGNAL", "shapes": []}
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            values, index = points(tokens, index)
            net["pins"].append((values[0], values[1]))
        rule = None
        rule_at = tokens.index("NONDEFAULTRULE") if "NONDEFAULTRULE" in tokens else -1
        if rule_at > 0:
            rule = tokens[rule_at + 1]
        while index < len(tokens):
            if tokens[index] != "+":
                raise Unreadable(f"net {name}: cannot read '{' '.join(tokens[index:index + 6])}'")
            key = tokens[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index += 2
                while True:
                    shapes, index = self.route(tokens, index, rule, special=False)
                    net["shapes"].extend(shapes)
                    if index < len(tokens) and tokens[index] == "NEW":
                        index += 1
                        continue
                    break
            elif key in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ESTCAP"):
                if key == "USE":
                    net["use"] = tokens[index + 2]
                index += 3
            elif key == "PROPERTY":
                index += 2
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            else:
                raise Unreadable(f"net {name}: cannot read '+ {key}'")
        self.nets[name] = net

    def read_special(self, tokens):
        if tokens[0] != "-":
            raise Unreadable(f"SPECIALNETS: cannot read '{' '.join(tokens[:8])}'")
        name = tokens[1]
        # Shape, style and mask attributes stand inside a path; drop them so
        # that each '+' left starts an option of the net.
        cleaned = []
        index = 2
        while index < len(tokens):
            if tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            cleaned.append(tokens[index])
            index += 1
        tokens = cleaned
        index = 0
        while index < len(tokens) and tokens[index] == "(":
            _, index = points(tokens, index)
        while index < len(tokens):
            if tokens[index] != "+":
                raise Unreadable(f"special net {name}: cannot read '{' '.join(tokens[index:index + 6])}'")
            key = tokens[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 3 if key == "SHIELD" else 2
                while True:
                    shapes, index = self.route(tokens, index, None, special=True)
                    self.special.extend((name,) + shape for shape in shapes)
                    if index < len(tokens) and tokens[index] == "NEW":
                        index += 1
                        continue
                    break
            elif key == "RECT":
                layer = tokens[index + 2]
                low, after = points(tokens, index + 3)
                high, index = points(tokens, after)
                self.special.append((name, layer, (int(low[0]), int(low[1]), int(high[0]), int(high[1])), "rect"))
            elif key == "POLYGON":
                layer = tokens[index + 2]
                index += 3
                values = []
                while index < len(tokens) and tokens[index] == "(":
                    point, index = points(tokens, index)
                    values.extend(int(value) for value in point[:2])
                self.special.append((name, layer, (min(values[0::2]), min(values[1::2]),
                                                   max(values[0::2]), max(values[1::2])), "polygon"))
            elif key == "VIA":
                via = tokens[index + 2]
                index += 3
                orient = "N"
                if index < len(tokens) and tokens[index] in ORIENTATIONS:
                    orient = tokens[index]
                    index += 1
                while index < len(tokens) and tokens[index] == "(":
                    point, index = points(tokens, index)
                    for layer, rect in self.via_shapes(via):
                        self.special.append((name, layer, turned_rect(rect, orient, int(point[0]), int(point[1])), "via:" + via))
            elif key in ("USE", "SOURCE", "WEIGHT", "VOLTAGE", "PATTERN", "ESTCAP", "ORIGINAL", "FIXEDBUMP"):
                index += 3
            elif key == "PROPERTY":
                index += 2
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            else:
                raise Unreadable(f"special net {name}: cannot read '+ {key}'")

    # --- Derived views -------------------------------------------------------------
    def master_of(self, name):
        return self.lef["masters"][self.components[name]["master"]]

    def outline(self, name):
        """Placed outline of a component in DEF units."""
        component = self.components[name]
        if component["place"] is None:
            raise Unreadable(f"{name} is not placed")
        width, height = self.lef["masters"][component["master"]]["size"]
        return placed_rect((0, 0, self.units(width), self.units(height)),
                           (self.units(width), self.units(height)), component["place"])

    def site_size(self):
        """Width and height of the rows' site in DEF units."""
        if not self.rows:
            raise Unreadable(f"{self.path} has no rows")
        if self.site not in self.lef["sites"]:
            raise Unreadable(f"site {self.site} is in no LEF given")
        return tuple(self.units(value) for value in self.lef["sites"][self.site])

    def core(self):
        site_height = self.site_size()[1]
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[1] for row in self.rows) + site_height)
