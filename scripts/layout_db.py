# ============================================================================
# layout_db.py  DEF, LEF and flow settings reader for the checks
# ============================================================================

import os
import pathlib
import re

DEF_ORIENTS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
               "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}

# Macros the checks read sizes from, in the kit given by FLOW_HOME
KIT_LEFS = [
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram7_256x32.lef",
]


def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        return pathlib.Path(os.environ["PLATFORM_DIR"])
    return pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.cls = ""
        self.outputs = set()


def read_lef_masters(paths=None):
    """Size, class and output pins of each macro in the kit's cell and SRAM LEFs."""
    if paths is None:
        paths = [platform_dir() / lef for lef in KIT_LEFS]
    masters = {}
    for path in paths:
        current = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                current = Master(words[1])
                masters[current.name] = current
            elif current is None:
                continue
            elif words[0] == "SIZE":
                current.width = float(words[1])
                current.height = float(words[3])
            elif words[0] == "CLASS" and not current.cls:
                current.cls = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] in ("OUTPUT", "INOUT"):
                current.outputs.add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == current.name:
                current = None
    return masters


def read_settings(path="flow/settings.tcl"):
    """Plain `set name value` lines of the flow's settings."""
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(\S+)\s*$", line.strip())
        if match:
            text = match.group(2)
            try:
                values[match.group(1)] = float(text)
            except ValueError:
                values[match.group(1)] = text
    return values


class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "status")

    def __init__(self, name, master, x, y, orient, status):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.status = status


class Pin:
    __slots__ = ("name", "net", "layer", "x", "y", "box")

    def __init__(self, name):
        self.name = name
        self.net = name
        self.layer = None
        self.x = None
        self.y = None
        self.box = None


def _statements(text):
    """Split a DEF section body into its statements (each starts with '-')."""
    for chunk in re.split(r";\s*\n", text):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk


def _section(text, name):
    match = re.search(r"^%s\s+\d+\s*;\s*\n(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


class Design:
    """The parts of a DEF that the checks need, in microns."""

    def __init__(self, path, nets=False):
        text = pathlib.Path(path).read_text()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(v) / self.dbu for v in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count_x * step_x) / self.dbu))
        self.components = {}
        for statement in _statements(_section(text, "COMPONENTS")):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if place:
                status, x, y, orient = place.groups()
                comp = Component(unescape(words[1]), words[2], int(x) / self.dbu, int(y) / self.dbu, orient, status)
            else:
                comp = Component(unescape(words[1]), words[2], None, None, None, "UNPLACED")
            self.components[comp.name] = comp
        self.pins = {}
        for statement in _statements(_section(text, "PINS")):
            words = statement.split()
            pin = Pin(unescape(words[1]))
            net = re.search(r"\+ NET (\S+)", statement)
            if net:
                pin.net = unescape(net.group(1))
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
            if layer and place:
                pin.layer = layer.group(1)
                pin.x = int(place.group(2)) / self.dbu
                pin.y = int(place.group(3)) / self.dbu
                pin.box = tuple(int(v) / self.dbu for v in layer.groups()[1:])
            self.pins[pin.name] = pin
        # A soft blockage steers global placement only, so the rows under it
        # stay free for the area and density figures.
        self.blockages = []
        self.soft_blockages = []
        for statement in _statements(_section(text, "BLOCKAGES")):
            if statement.split()[1] != "PLACEMENT":
                continue
            kept = self.soft_blockages if "+ SOFT" in statement else self.blockages
            for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                kept.append(tuple(int(v) / self.dbu for v in rect.groups()))
        self.special = []
        body = _section(text, "SPECIALNETS")
        for statement in _statements(body):
            net = statement.split()[1]
            for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? \( (-?\d+) (-?\d+)(?: \S+)? \)(?: \( (\S+) (\S+)(?: \S+)? \))?(?: (\S+))?", statement):
                layer, width, x1, y1, x2, y2, via = match.groups()
                x1 = int(x1) / self.dbu
                y1 = int(y1) / self.dbu
                if x2 is not None:
                    x2 = x1 if x2 == "*" else int(x2) / self.dbu
                    y2 = y1 if y2 == "*" else int(y2) / self.dbu
                else:
                    x2, y2 = x1, y1
                self.special.append((net, layer, int(width) / self.dbu, x1, y1, x2, y2, via))
        self.nets = {}
        if nets:
            for statement in _statements(_section(text, "NETS")):
                name = unescape(statement.split()[1])
                self.nets[name] = [(unescape(comp), pin) for comp, pin in
                                   re.findall(r"\( (\S+) (\S+) \)", statement)]

    def core(self):
        """The row area's bounding box."""
        x1 = min(r[0] for r in self.rows)
        y1 = min(r[1] for r in self.rows)
        x2 = max(r[2] for r in self.rows)
        y2 = max(r[1] for r in self.rows)
        return x1, y1, x2, y2


def core_box(design, masters, row_height=0.27):
    x1, y1, x2, y2 = design.core()
    return x1, y1, x2, y2 + row_height


def box_of(comp, masters):
    master = masters[comp.master]
    if DEF_ORIENTS.get(comp.orient, "R0") in ("R90", "R270", "MXR90", "MYR90"):
        return comp.x, comp.y, comp.x + master.height, comp.y + master.width
    return comp.x, comp.y, comp.x + master.width, comp.y + master.height


# Buffers and inverters that the flow adds (repair, hold, fan-out cuts) carry
# no hierarchy in their names, unlike every cell of the synthesized netlist.
FLOW_BUFFER = re.compile(r"(BUF|INV|HB)")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s", re.M)
DEF_NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def def_net_blocks(text):
    """Each net statement of a DEF's NETS section, and its name."""
    body = text[text.index("\nNETS "):text.index("END NETS")]
    for block in re.split(r"\n\s*- ", body)[1:]:
        yield block.split(None, 1)[0], block


def chain_ends(text):
    """For each net of a DEF, the pins at the ends of its buffer chain.

    A buffer or inverter that the flow added is looked through, so every
    net of a repaired chain gets the cell pins and ports that the chain
    joins. Returns a dict from net name to a sorted list of (instance, pin),
    with PIN as the instance of a port."""
    comps = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    transparent = set(name for name, master in DEF_COMPONENT.findall(comps)
                      if "." not in name and FLOW_BUFFER.match(master))
    parent = {}

    def find(item):
        root = item
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(item, item) != root:
            parent[item], item = root, parent[item]
        return root

    net_pins = {}
    for name, block in def_net_blocks(text):
        pins = DEF_NET_PIN.findall(block.split("+ ROUTED")[0])
        net_pins[name] = pins
        for inst, _ in pins:
            if inst in transparent:
                a, b = find("net:" + name), find("inst:" + inst)
                if a != b:
                    parent[a] = b
    ends = {}
    for name, pins in net_pins.items():
        ends.setdefault(find("net:" + name), set()).update(
            (inst, pin) for inst, pin in pins if inst not in transparent)
    return {name: sorted(ends[find("net:" + name)]) for name in net_pins}
