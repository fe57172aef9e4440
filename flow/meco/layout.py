"""Cells, pins and nets of a DEF, and cell sizes from LEF."""

import re

PLACEMENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Layout:
    def __init__(self, path, lefs=()):
        self.path = path
        self.units = 1000
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.routing = {}
        self.special = []
        self.sizes = read_lef_sizes(lefs)
        section = None
        with open(path) as stream:
            statement = []
            for line in stream:
                match = UNITS.match(line)
                if match:
                    self.units = int(match.group(1))
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
                    section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section == "SPECIALNETS":
                    self.special.append(line)
                if section is None or section == "SPECIALNETS":
                    continue
                statement.append(line)
                if line.rstrip().endswith(";"):
                    self._read(section, statement)
                    statement = []

    def _read(self, section, lines):
        if section == "COMPONENTS":
            match = PLACEMENT.match(lines[0])
            if match:
                name, master, x, y, orient = match.groups()
                self.components[unescape(name)] = (master, int(x), int(y), orient)
            else:
                words = lines[0].split()
                self.components[unescape(words[1])] = (words[2], None, None, None)
            return
        text = " ".join(line.strip() for line in lines)
        if section == "PINS":
            name = unescape(text.split()[1])
            match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            self.pins[name] = (int(match.group(1)), int(match.group(2))) if match else None
            return
        name = unescape(text.split()[1])
        head, plus, rest = text.partition(" + ")
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        self.nets[name] = connections
        self.routing[name] = plus + rest

    def centre(self, name):
        """Centre of a placed instance, or the place of a port (instance PIN), in um."""
        if name in self.components:
            master, x, y, orient = self.components[name]
            width, height = self.sizes.get(master, (0, 0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            return (x / self.units + width / 2, y / self.units + height / 2)
        raise KeyError(name)

    def pin_place(self, inst, pin):
        if inst == "PIN":
            x, y = self.pins[pin]
            return (x / self.units, y / self.units)
        return self.centre(inst)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes
