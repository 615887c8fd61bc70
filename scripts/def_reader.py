"""LEF and DEF reading for the layout checks"""

import re
from pathlib import Path


class ReadError(Exception):
    pass


def read_lef(paths):
    """Class, size and pin directions of every LEF macro, and site sizes"""
    macros = {}
    sites = {}
    for path in paths:
        if not Path(path).is_file():
            raise ReadError(f"LEF file {path} is missing")
        name = pin = site = None
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2 and name is None:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif site and words[0] == "END":
                site = None
            elif words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                macros[name] = {"class": "", "size": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise ReadError(f"{path}:{number}: cannot read the size of {name}")
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                macros[name]["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                if macros[name]["size"] is None:
                    raise ReadError(f"{path}:{number}: macro {name} has no size")
                name = pin = None
    return macros, sites


def section(text, keyword, path):
    match = re.search(rf"^\s*{keyword} (\d+) ;(.*?)^\s*END {keyword}\b", text, re.M | re.S)
    if not match:
        raise ReadError(f"{path}: no {keyword} section")
    entries = [entry for entry in match.group(2).split(";") if entry.strip()]
    if len(entries) != int(match.group(1)):
        raise ReadError(f"{path}: {keyword} declares {match.group(1)} entries and holds {len(entries)}")
    return entries


def unescape(name):
    return name.replace("\\", "")


class Design:
    """Rows, components, ports and connections of one DEF file"""

    def __init__(self, path):
        if not Path(path).is_file():
            raise ReadError(f"DEF file {path} is missing")
        text = Path(path).read_text()
        self.path = path

        match = re.search(r"^\s*DESIGN (\S+) ;", text, re.M)
        if not match:
            raise ReadError(f"{path}: no DESIGN line")
        self.name = match.group(1)
        match = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not match:
            raise ReadError(f"{path}: no UNITS line")
        self.units = int(match.group(1))
        match = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not match:
            raise ReadError(f"{path}: no rectangular DIEAREA")
        self.die = tuple(int(v) / self.units for v in match.groups())

        # Rows as rectangles in microns
        self.rows = []
        for line in re.findall(r"^\s*ROW .*$", text, re.M):
            match = re.match(r"\s*ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line)
            if not match:
                raise ReadError(f"{path}: cannot read row '{line.strip()}'")
            site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((site, int(x) / self.units, int(y) / self.units, orient, int(count_x), int(count_y),
                              int(step_x) / self.units, int(step_y) / self.units))

        # Components: master, location and orientation
        self.components = {}
        for entry in section(text, "COMPONENTS", path):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
            if not match:
                raise ReadError(f"{path}: cannot read component '{entry.strip()[:80]}'")
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
            location = (int(place.group(1)) / self.units, int(place.group(2)) / self.units, place.group(3)) if place else None
            self.components[unescape(match.group(1))] = (match.group(2), location)

        # Ports and their directions
        self.ports = {}
        for entry in section(text, "PINS", path):
            match = re.match(r"\s*-\s+(\S+)", entry)
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
            if not match or not direction:
                raise ReadError(f"{path}: cannot read pin '{entry.strip()[:80]}'")
            if "+ SPECIAL" not in entry:
                self.ports[unescape(match.group(1))] = direction.group(1)

        # Connections of each net, read up to its first property
        self.nets = {}
        self.net_of = {}
        for entry in section(text, "NETS", path):
            match = re.match(r"\s*-\s+(\S+)", entry)
            if not match:
                raise ReadError(f"{path}: cannot read net '{entry.strip()[:80]}'")
            net = unescape(match.group(1))
            head = re.split(r"\+\s*(?!SYNTHESIZED)[A-Z]", entry[match.end():], maxsplit=1)[0]
            pins = []
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)", head):
                inst = "PIN" if inst == "PIN" else unescape(inst)
                if inst != "PIN" and inst not in self.components:
                    raise ReadError(f"{path}: net {net} names an unknown component {inst}")
                if (inst, pin) in self.net_of:
                    raise ReadError(f"{path}: pin {pin} of {inst} is on nets {self.net_of[(inst, pin)]} and {net}")
                pins.append((inst, pin))
                self.net_of[(inst, pin)] = net
            self.nets[net] = pins

    def core(self, sites):
        """Bounding box of the placement rows, which the database takes as the core"""
        if not self.rows:
            raise ReadError(f"{self.path}: no rows")
        boxes = []
        for site, x, y, orient, count_x, count_y, step_x, step_y in self.rows:
            if site not in sites:
                raise ReadError(f"{self.path}: row site {site} is in no LEF")
            width, height = sites[site]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
        return tuple(f(b[i] for b in boxes) for i, f in enumerate((min, min, max, max)))


def box(design, lef, name):
    """Outline of a placed component in microns"""
    master, location = design.components[name]
    width, height = lef[master]["size"]
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)
