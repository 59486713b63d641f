"""Reading of placed DEF files and the LEF views they refer to."""

import re
from dataclasses import dataclass, field


@dataclass
class Component:
    name: str
    master: str
    status: str = ""
    x: int = 0
    y: int = 0
    orient: str = "N"
    halo: tuple = ()


@dataclass
class Pin:
    name: str
    net: str
    direction: str = ""
    use: str = "SIGNAL"
    layers: list = field(default_factory=list)
    x: int | None = None
    y: int | None = None


@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)


class Design:
    def __init__(self, path):
        self.path = path
        self.name = ""
        self.units = 1000
        self.die = (0, 0, 0, 0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_layers = {}
        self.special_layers = {}
        self.pin_net = {}
        self._read(path)

    def _read(self, path):
        with open(path) as handle:
            text = handle.read()
        name = re.search(r"^DESIGN (\S+) ;", text, re.M)
        if name:
            self.name = name.group(1)
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if units:
            self.units = int(units.group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if die:
            self.die = tuple(int(value) for value in die.groups())
        for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
            self.rows.append((x, y, x + count_x * max(step_x, 1), y + count_y * max(step_y, 1)))
        self._read_components(self._section(text, "COMPONENTS"))
        self._read_pins(self._section(text, "PINS"))
        self._read_nets(self._section(text, "NETS"), special=False)
        self._read_nets(self._section(text, "SPECIALNETS"), special=True)

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]

    def _read_components(self, statements):
        for statement in statements:
            tokens = statement.split()
            component = Component(tokens[1], tokens[2])
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if placed:
                component.status = placed.group(1)
                component.x = int(placed.group(2))
                component.y = int(placed.group(3))
                component.orient = placed.group(4)
            halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", statement)
            if halo:
                component.halo = tuple(int(value) for value in halo.groups())
            self.components[component.name] = component

    def _read_pins(self, statements):
        for statement in statements:
            tokens = statement.split()
            net = re.search(r"\+ NET (\S+)", statement)
            pin = Pin(tokens[1], net.group(1) if net else tokens[1])
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            if direction:
                pin.direction = direction.group(1)
            use = re.search(r"\+ USE (\S+)", statement)
            if use:
                pin.use = use.group(1)
            pin.layers = re.findall(r"\+ LAYER (\S+)", statement)
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            if placed:
                pin.x = int(placed.group(2))
                pin.y = int(placed.group(3))
            self.pins[pin.name] = pin

    def _read_nets(self, statements, special):
        for statement in statements:
            name = statement.split()[1]
            layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (M\d+|Pad)\b", statement))
            if special:
                self.special_layers[name] = layers
                continue
            self.net_layers[name] = layers
            members = []
            for owner, terminal in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0]):
                members.append((owner, terminal))
                if owner != "PIN":
                    self.pin_net[(owner, terminal)] = name
            self.nets[name] = members

    def um(self, value):
        return value / self.units


def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for block in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", text, re.M | re.S):
            master = Master(block.group(1))
            body = block.group(2)
            kind = re.search(r"^\s*CLASS (\S+)", body, re.M)
            if kind:
                master.kind = kind.group(1)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                master.width, master.height = float(size.group(1)), float(size.group(2))
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\S+)", pin.group(2))
                master.pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[master.name] = master
    return masters


@dataclass
class Block:
    """A hardened block placed in a level, with its own chains by scan_in pin."""
    design: Design
    chains: dict


def read_block(path):
    design = Design(path)
    ports = sorted(int(name[8:-1]) for name in design.pins if re.fullmatch(r"scan_in\[\d+\]", name))
    if not ports or ports != list(range(ports[0], ports[0] + len(ports))):
        raise ValueError(f"{path} has no contiguous scan_in ports")
    chains = trace_chains(design, ports[0], len(ports))
    return Block(design, {chain["scan_in"]: chain for chain in chains})


def block_output(design, blocks, owner, terminal):
    block = blocks.get(design.components[owner].master) if blocks else None
    return block is not None and terminal in block.design.pins and block.design.pins[terminal].direction == "OUTPUT"


def scan_source(design, net, blocks=None):
    """Driver of a scan net behind the buffers and inverters that repair put on it, and the inverters passed."""
    inversions = 0
    for _ in range(64):
        driver = None
        for owner, terminal in design.nets.get(net, []):
            if owner == "PIN":
                if design.pins[terminal].direction == "INPUT":
                    driver = (owner, terminal)
            elif terminal in ("Y", "Q", "QN") or block_output(design, blocks, owner, terminal):
                driver = (owner, terminal)
        if driver is None or driver[0] == "PIN" or driver[1] != "Y":
            return driver, inversions
        master = design.components[driver[0]].master
        if not re.match(r"(BUF|HB|INV|CKINVDC)", master):
            return driver, inversions
        inversions += master.startswith(("INV", "CKINVDC"))
        net = design.pin_net.get((driver[0], "A"))
    raise ValueError(f"net {net} lies behind more than 64 buffers")


def trace_chains(design, first_port, count, blocks=None):
    """Follows each chain from scan_in[n] over SI and QN to its scan_out port, through repair buffers and lockup
    latches. A chain that enters a hardened block named in blocks (by master) follows that block's own chain
    from the scan_in pin to its scan_out pin."""
    blocks = blocks or {}
    successors = {}
    inverted = {}
    for (owner, terminal), net in design.pin_net.items():
        master = design.components[owner].master
        block = blocks.get(master)
        if terminal == "SI" or (terminal == "D" and master.startswith("DLL")) or (block and terminal in block.chains):
            source, inversions = scan_source(design, net, blocks)
            successors.setdefault(source, []).append((owner, terminal))
            inverted[(owner, terminal)] = inversions
    outputs = {}
    for name, pin in design.pins.items():
        if name.startswith("scan_out[") and pin.net:
            source, inversions = scan_source(design, pin.net, blocks)
            outputs[source] = (name, inversions)

    chains = []
    for n in range(first_port, first_port + count):
        port = f"scan_in[{n}]"
        if port not in design.pins:
            raise ValueError(f"{port} is not a port of the design")
        source = ("PIN", port)
        flops = []
        lockups = []
        lockup_last = False
        inversions = 0
        wire = 0.0
        previous = None
        seen = set()
        while source in successors:
            owners = successors[source]
            if len(owners) != 1:
                raise ValueError(f"{source[1] if source[0] == 'PIN' else source[0]} drives {len(owners)} scan inputs")
            element = owners[0]
            owner, terminal = element
            if element in seen:
                raise ValueError(f"chain from {port} loops at {owner}")
            seen.add(element)
            inversions += inverted[element]
            block = blocks.get(design.components[owner].master)
            if block is not None:
                inner = block.chains[terminal]
                if inner["scan_out"] is None:
                    raise ValueError(f"chain from {port} enters {owner} at {terminal} and reaches no scan_out pin there")
                flops.extend(f"{owner}/{flop}" for flop in inner["flops"])
                lockups.extend(f"{owner}/{lockup}" for lockup in inner["lockups"])
                lockup_last = inner["lockup"] is not None
                inversions += inner["inversions"]
                wire += inner["wire"]
                previous = None
                source = (owner, inner["scan_out"])
            elif terminal == "D":
                lockups.append(owner)
                lockup_last = True
                source = (owner, "Q")
            else:
                if previous is not None:
                    a, b = design.components[previous], design.components[owner]
                    wire += design.um(abs(a.x - b.x) + abs(a.y - b.y))
                flops.append(owner)
                lockup_last = False
                previous = owner
                source = (owner, "QN")
        output, passed = outputs.get(source, (None, 0))
        chains.append({"scan_in": port, "scan_out": output, "flops": flops, "lockups": lockups,
                       "lockup": lockups[-1] if lockup_last else None, "inversions": inversions + passed,
                       "wire": wire})
    return chains
