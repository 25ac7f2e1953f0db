import gzip
import os
import re


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = False

    def check(self, name, value, limit, passed):
        self.failed = self.failed or not passed
        print(f"CHECK {name} {value} {limit} {'PASS' if passed else 'FAIL'}")

    def note(self, text):
        print(f"  {text}")


def platform_dir():
    if "PLATFORM_DIR" in os.environ:
        return os.environ["PLATFORM_DIR"]
    if "FLOW_HOME" in os.environ:
        return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    raise CheckError("neither PLATFORM_DIR nor FLOW_HOME is set")


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def unescape(name):
    return name.replace("\\", "")


# LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height


def read_lef(paths):
    masters = {}
    vias = {}
    sites = {}
    for path in paths:
        master = None
        pin = None
        via = None
        site = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and master is None and len(words) == 2:
                site = words[1]
            elif site is not None and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif words[0] == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif words[0] == "VIA" and master is None and len(words) >= 2:
                via = words[1]
                vias[via] = set()
            elif via is not None and words[0] == "LAYER":
                vias[via].add(words[1])
            elif via is not None and words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = ""
            elif words[0] == "DIRECTION" and pin is not None:
                master.pins[pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
    return masters, vias, sites


def kit_lef_paths():
    lef = os.path.join(platform_dir(), "lef")
    paths = [os.path.join(lef, "asap7_tech_1x_201209.lef")]
    paths += [os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    paths += [os.path.join(lef, f"{memory}.lef") for memory in ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64")]
    return paths


def routing_width(paths, layer):
    for path in paths:
        inside = False
        for line in read_text(path).splitlines():
            words = line.split()
            if words == ["LAYER", layer]:
                inside = True
            elif inside and words[:1] == ["WIDTH"]:
                return float(words[1])
            elif inside and words[:2] == ["END", layer]:
                inside = False
    raise CheckError(f"no width of {layer} in the LEF")


# DEF
class Component:
    def __init__(self, name, master, x, y, orient, status, source):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.status = status
        self.source = source


class Pin:
    def __init__(self, name, net, layers, x, y, use):
        self.name = name
        self.net = net
        self.layers = layers
        self.x = x
        self.y = y
        self.use = use


class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.tracks = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.wires = []
        self.special_wires = []
        self.vias = {}


def statements(text):
    # END lines carry no semicolon, and comments run to the end of the line.
    statement = []
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "END":
            if statement:
                yield statement
                statement = []
            yield words
            continue
        for word in words:
            if word == ";":
                if statement:
                    yield statement
                statement = []
            else:
                statement.append(word)
    if statement:
        yield statement


def wiring(words, start):
    # Layer, width and points of each piece of a routing statement, with vias
    # given by name at their point.
    pieces = []
    layer = None
    points = []
    vias = []
    i = start
    while i < len(words):
        word = words[i]
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
            if layer is not None:
                pieces.append((layer, points, vias))
            layer = words[i + 1]
            points = []
            vias = []
            i += 2
            continue
        if word == "+" and i + 1 < len(words) and words[i + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            i += 1
            continue
        if word == "+":
            break
        if word == "(":
            end = words.index(")", i)
            values = words[i + 1:end]
            if words[i - 1] == "RECT" or len(values) == 4:
                i = end + 1
                continue
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            i = end + 1
            continue
        if layer is not None and not re.fullmatch(r"-?\d+", word) and word not in ("RECT", "MASK", "SHAPE", "STRIPE", "FOLLOWPIN", "RING", "BLOCKWIRE", "COREWIRE", "PADRING", "IOWIRE", "DRCFILL", "FILLWIRE", "BLOCKAGEWIRE", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"):
            if points:
                vias.append((word, points[-1]))
        i += 1
    if layer is not None:
        pieces.append((layer, points, vias))
    return pieces


def read_def(path, nets=True):
    text = read_text(path)
    design = Design()
    section = None
    for words in statements(text):
        head = words[0]
        if head == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            if head in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS", "VIAS"):
                section = head
            elif head == "UNITS":
                design.units = float(words[3])
            elif head == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design.die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif head == "ROW":
                x, y = int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x = int(words[12]) if len(words) > 12 else 0
                design.rows.append((words[2], x, y, count_x, count_y, step_x))
            elif head == "TRACKS":
                layers = words[words.index("LAYER") + 1:]
                design.tracks.append((words[1], int(words[2]), int(words[4]), int(words[6]), layers))
            continue
        if head != "-":
            continue
        if section == "COMPONENTS":
            name = unescape(words[1])
            status = orient = None
            x = y = 0
            source = ""
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[i + 1] == "(":
                    status = word
                    x, y = int(words[i + 2]), int(words[i + 3])
                    orient = words[i + 5]
                elif word == "SOURCE":
                    source = words[i + 1]
            design.components[name] = Component(name, words[2], x, y, orient, status, source)
        elif section == "PINS":
            name = unescape(words[1])
            layers = []
            x = y = None
            use = "SIGNAL"
            net = name
            for i, word in enumerate(words):
                if word == "LAYER":
                    layers.append(words[i + 1])
                elif word in ("PLACED", "FIXED", "COVER") and words[i + 1] == "(":
                    x, y = int(words[i + 2]), int(words[i + 3])
                elif word == "USE":
                    use = words[i + 1]
                elif word == "NET":
                    net = unescape(words[i + 1])
            design.pins[name] = Pin(name, net, layers, x, y, use)
        elif section == "BLOCKAGES":
            if "LAYER" in words and "RECT" in words:
                layer = words[words.index("LAYER") + 1]
                numbers = [int(word) for word in words[words.index("RECT"):] if re.fullmatch(r"-?\d+", word)]
                design.blockages.append((layer, *numbers[:4]))
        elif section == "VIAS":
            layers = {words[i + 1] for i, word in enumerate(words) if word == "LAYER"}
            if "LAYERS" in words:
                start = words.index("LAYERS") + 1
                layers.update(words[start:start + 3])
            design.vias[words[1]] = layers
        elif section == "NETS" and nets:
            name = unescape(words[1])
            terms = []
            i = 2
            while i < len(words) and words[i] == "(":
                terms.append((unescape(words[i + 1]), words[i + 2]))
                i += 4
            design.nets[name] = terms
            for i, word in enumerate(words):
                if word == "ROUTED" or word == "FIXED":
                    design.wires.append((name, wiring(words, i)))
                    break
        elif section == "SPECIALNETS" and nets:
            name = unescape(words[1])
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            for i, word in enumerate(words):
                if word == "ROUTED" or word == "FIXED":
                    design.special_wires.append((name, use, wiring(words, i)))
                    break
    if design.die is None or not design.components:
        raise CheckError(f"{path} holds no die area or no components")
    return design


# TRACKS
# Vertical tracks are the DEF's X tracks. A track counts as inside a band
# when a wire of the layer's width on it lies wholly within the band.
def vertical_tracks(design, layer):
    positions = set()
    for axis, start, count, step, layers in design.tracks:
        if axis == "X" and layer in layers:
            positions.update(start + index * step for index in range(count))
    if not positions:
        raise CheckError(f"the DEF has no vertical tracks on {layer}")
    return sorted(positions)


def tracks_inside(positions, bands, width):
    half = width / 2
    return sum(1 for x in positions if any(x0 <= x - half and x + half <= x1 for x0, x1 in bands))


def core_box(design, sites):
    if not design.rows:
        raise CheckError("the DEF holds no rows")
    boxes = []
    for site, x, y, count_x, count_y, step_x in design.rows:
        width, height = sites[site]
        boxes.append((x, y, x + round(count_x * width * design.units), y + round(height * design.units)))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
