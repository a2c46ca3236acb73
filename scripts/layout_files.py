"""DEF and LEF readers for the layout scripts"""

import re
from dataclasses import dataclass, field
from pathlib import Path


@dataclass
class Master:
    name: str
    width: float = 0.0
    height: float = 0.0
    kind: str = ""
    pins: dict = field(default_factory=dict)


@dataclass
class Component:
    name: str
    master: str
    status: str = ""
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"

    @property
    def plain(self):
        return self.name.replace("\\", "")


@dataclass
class Pin:
    name: str
    net: str
    direction: str = ""
    use: str = ""
    layer: str = ""
    box: tuple = (0.0, 0.0, 0.0, 0.0)
    status: str = ""
    x: float = 0.0
    y: float = 0.0


@dataclass
class Row:
    name: str
    x: float
    y: float
    orient: str
    sites: int
    step: float


@dataclass
class Design:
    units: int = 1000
    die: tuple = (0.0, 0.0, 0.0, 0.0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)


def read_settings(path):
    """Plain NAME = value assignments of a make file and of the files it includes beside it."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        include = re.match(r"\s*include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)\s*$", line)
        if include:
            settings.update(read_settings(Path(path).parent / include.group(1)))
            continue
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match and not line.lstrip().startswith("#"):
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    """Masters with size, class and pin directions."""
    masters = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], Master(words[1]))
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "CLASS" and pin is None:
                master.kind = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = {"direction": "", "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                master.pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                master.pins[pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
    return masters


def _statements(lines):
    """Join the lines of a DEF section into statements that end with ';'."""
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path):
    design = Design()
    text = Path(path).read_text().splitlines()
    index = 0
    while index < len(text):
        line = text[index]
        words = line.split()
        index += 1
        if not words:
            continue
        if words[0] == "UNITS":
            design.units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(v) / design.units for v in re.findall(r"-?\d+", line)]
            xs, ys = numbers[0::2], numbers[1::2]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW":
            scale = design.units
            design.rows.append(Row(words[1], int(words[3]) / scale, int(words[4]) / scale, words[5],
                                   int(words[7]), int(words[11]) / scale))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            end = index
            while not text[end].startswith("END " + section):
                end += 1
            body = text[index:end]
            index = end + 1
            if section == "COMPONENTS":
                _components(design, body)
            elif section == "PINS":
                _pins(design, body)
            elif section == "NETS":
                _nets(design, body)
    return design


def _components(design, body):
    placement = re.compile(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")
    for statement in _statements(body):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        component = Component(words[1], words[2], "UNPLACED")
        match = placement.search(statement)
        if match:
            component.status = match.group(1)
            component.x = int(match.group(2)) / design.units
            component.y = int(match.group(3)) / design.units
            component.orient = match.group(4)
        design.components[component.name] = component


def _pins(design, body):
    for statement in _statements(body):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        pin = Pin(words[1], words[words.index("NET") + 1] if "NET" in words else words[1])
        if "DIRECTION" in words:
            pin.direction = words[words.index("DIRECTION") + 1]
        if "USE" in words:
            pin.use = words[words.index("USE") + 1]
        layer = re.search(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if layer:
            pin.layer = layer.group(1)
            pin.box = tuple(int(layer.group(i)) / design.units for i in range(2, 6))
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if place:
            pin.status = place.group(1)
            pin.x = int(place.group(2)) / design.units
            pin.y = int(place.group(3)) / design.units
        design.pins[pin.name] = pin


def _nets(design, body):
    for statement in _statements(body):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        connections = []
        position = 2
        while position + 3 < len(words) and words[position] == "(":
            connections.append((words[position + 1], words[position + 2]))
            position += 4
        design.nets[words[1]] = connections


def platform_lefs(platform):
    """The kit's technology, cell and macro LEF files that the flow reads."""
    root = Path(platform) / "lef"
    return sorted(root.glob("asap7sc7p5t_28_*_1x_*.lef")) + sorted(root.glob("fakeram7_*.lef"))
