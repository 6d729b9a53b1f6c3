import argparse
import re
import sys


class CheckError(Exception):
    """An input that a check cannot read, so the check fails."""


def finish(name, ok, figure, reason=""):
    if ok:
        print(f"PASS {name} {figure}")
        sys.exit(0)
    print(f"FAIL {name} {figure} {reason}".rstrip())
    sys.exit(1)


def run_check(name, main):
    try:
        main()
    except CheckError as error:
        finish(name, False, "-", f"cannot run: {error}")
    except (OSError, ValueError, KeyError, IndexError) as error:
        finish(name, False, "-", f"cannot run: {type(error).__name__}: {error}")


class CheckParser(argparse.ArgumentParser):
    """Argument errors end in a FAIL line like any other failure."""

    def __init__(self, name, **keywords):
        super().__init__(**keywords)
        self.check_name = name

    def error(self, message):
        self.print_usage()
        finish(self.check_name, False, "-", f"cannot run: {message}")


def read_text(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}") from None


def unescape(name):
    return name.replace("\\", "")


# CELL KINDS
# Physical-only cells never count as logic: fill, tap and decap.
PHYSICAL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")
VT_SUFFIXES = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_SRAM", "SRAM"), ("_ASAP7_75t_L", "LVT"),
               ("_ASAP7_75t_R", "RVT"))


def vt_of(master):
    for suffix, vt in VT_SUFFIXES:
        if master.endswith(suffix):
            return vt
    return None


def is_physical(master):
    return master.startswith(PHYSICAL_PREFIXES)


# LEF
class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")


class LefPin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []


class Library:
    def __init__(self):
        self.macros = {}
        self.sites = {}
        self.routing_layers = []

    def macro(self, master):
        if master not in self.macros:
            raise CheckError(f"no LEF for master {master}")
        return self.macros[master]


def read_lefs(paths):
    library = Library()
    for path in paths:
        read_lef(path, library)
    return library


def read_lef(path, library):
    macro = None
    pin = None
    layer = None
    layer_name = None
    site_name = None
    in_layer_block = False
    in_obs = False
    for line in read_text(path).splitlines():
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        key = words[0]
        if macro is None and key == "SITE" and len(words) == 2:
            site_name = words[1]
            continue
        if site_name is not None:
            if key == "SIZE" and len(words) >= 4:
                library.sites[site_name] = (float(words[1]), float(words[3]))
            if key == "END":
                site_name = None
            continue
        if macro is None and key == "LAYER" and len(words) == 2 and not in_layer_block:
            layer_name = words[1]
            in_layer_block = True
            continue
        if in_layer_block:
            if key == "TYPE" and len(words) >= 2 and words[1] == "ROUTING" and \
                    layer_name not in library.routing_layers:
                library.routing_layers.append(layer_name)
            if key == "END" and len(words) >= 2 and words[1] == layer_name:
                in_layer_block = False
            continue
        if key == "MACRO" and len(words) >= 2:
            macro = Macro(words[1])
            library.macros[macro.name] = macro
            continue
        if macro is None:
            continue
        if pin is None and not in_obs:
            if key == "CLASS":
                macro.kind = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE" and len(words) >= 4:
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif key == "PIN" and len(words) >= 2:
                pin = LefPin(words[1])
                macro.pins[pin.name] = pin
            elif key == "OBS":
                in_obs = True
            elif key == "END" and len(words) >= 2 and words[1] == macro.name:
                macro = None
            continue
        if in_obs:
            if key == "END" and len(words) == 1:
                in_obs = False
            continue
        if key == "DIRECTION" and len(words) >= 2:
            pin.direction = words[1]
        elif key == "USE" and len(words) >= 2:
            pin.use = words[1]
        elif key == "LAYER" and len(words) >= 2:
            layer = words[1]
        elif key == "RECT" and len(words) >= 5:
            values = [float(word) for word in words[1:5]]
            pin.shapes.append((layer, *values))
        elif key == "END" and len(words) >= 2 and words[1] == pin.name:
            pin = None
    return library


# DEF
class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient", "source")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = 0
        self.y = 0
        self.orient = "N"
        self.source = ""


class Port:
    def __init__(self, name):
        self.name = name
        self.net = ""
        self.direction = ""
        self.use = "SIGNAL"
        self.special = False
        self.placed = None
        self.shapes = []


class Design:
    def __init__(self):
        self.name = ""
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.net_layers = {}
        self.special_layers = {}
        self.special_uses = {}

    def core_box(self, library):
        """Bounding box of the rows, each as tall as its site unless it repeats upward."""
        if not self.rows:
            raise CheckError("the DEF has no rows, so the core is unknown")
        boxes = []
        for x, y, count_x, count_y, step_x, step_y, site in self.rows:
            if site not in library.sites:
                raise CheckError(f"no LEF for site {site}")
            site_width, site_height = (round(value * self.units) for value in library.sites[site])
            width = step_x * (count_x - 1) + site_width if count_x > 1 else site_width
            height = step_y * (count_y - 1) + site_height if count_y > 1 else site_height
            boxes.append((x, y, x + width, y + height))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))


def statements(lines):
    """Yields the words of each ';'-terminated statement."""
    words = []
    for line in lines:
        if "#" in line and '"' not in line:
            line = line.split("#", 1)[0]
        split = line.split()
        if split and split[0] == "END":
            # 'END SECTION' lines carry no ';'.
            if words:
                yield words
                words = []
            yield split
            continue
        for word in split:
            if word == ";":
                yield words
                words = []
            elif word.endswith(";") and not word.endswith("\\;"):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    if words:
        yield words


def point_list(words, start):
    """Reads '( x y )' groups from start; '*' repeats the previous coordinate."""
    points = []
    index = start
    last = [0, 0]
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        values = words[index + 1:end]
        current = []
        for axis, value in enumerate(values[:2]):
            current.append(last[axis] if value == "*" else int(float(value)))
        if len(current) == 2:
            points.append(tuple(current))
            last = current
        index = end + 1
    return points, index


SECTION_NAMES = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS")


def read_def(path):
    design = Design()
    with_lines = read_text(path).splitlines()
    section = None
    for words in statements(with_lines):
        if not words:
            continue
        key = words[0]
        if section is None:
            if key in SECTION_NAMES:
                section = key
            elif key == "DESIGN" and len(words) >= 2:
                design.name = unescape(words[1])
            elif key == "UNITS" and len(words) >= 4:
                design.units = float(words[3])
            elif key == "DIEAREA":
                points, _ = point_list(words, 1)
                if len(points) < 2:
                    raise CheckError("DIEAREA has fewer than two points")
                design.die = (min(p[0] for p in points), min(p[1] for p in points),
                              max(p[0] for p in points), max(p[1] for p in points))
            elif key == "ROW":
                read_row(words, design)
            continue
        if key == "END" and len(words) >= 2 and words[1] == section:
            section = None
            continue
        if key != "-":
            # The section header's count statement, such as 'COMPONENTS 12'.
            continue
        if section == "COMPONENTS":
            read_component(words, design)
        elif section == "PINS":
            read_port(words, design)
        elif section == "NETS":
            read_net(words, design, special=False)
        elif section == "SPECIALNETS":
            read_net(words, design, special=True)
    if section is not None:
        raise CheckError(f"{path} ends inside its {section} section")
    if design.die is None:
        raise CheckError(f"{path} has no DIEAREA")
    return design


def read_row(words, design):
    # ROW name site x y orient [DO nx BY ny [STEP sx sy]]
    x, y = int(words[3]), int(words[4])
    count_x = count_y = 1
    step_x = step_y = 0
    if "DO" in words:
        at = words.index("DO")
        count_x, count_y = int(words[at + 1]), int(words[at + 3])
    if "STEP" in words:
        at = words.index("STEP")
        step_x, step_y = int(words[at + 1]), int(words[at + 2])
    design.rows.append((x, y, count_x, count_y, step_x, step_y, words[2]))


def read_component(words, design):
    component = Component(unescape(words[1]), words[2])
    for index, word in enumerate(words):
        if word == "SOURCE" and words[index - 1] == "+":
            component.source = words[index + 1]
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            component.status = word
            points, after = point_list(words, index + 1)
            component.x, component.y = points[0]
            component.orient = words[after]
    design.components[component.name] = component


def read_port(words, design):
    port = Port(unescape(words[1]))
    index = 2
    layer = None
    while index < len(words):
        word = words[index]
        following = words[index + 1] if index + 1 < len(words) else ""
        if word == "NET":
            port.net = unescape(following)
        elif word == "DIRECTION":
            port.direction = following
        elif word == "USE":
            port.use = following
        elif word == "SPECIAL":
            port.special = True
        elif word == "LAYER":
            layer = following
            points, after = point_list(words, index + 2)
            if len(points) == 2:
                port.shapes.append((layer, points[0], points[1]))
            index = after
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            points, after = point_list(words, index + 1)
            port.placed = (points[0], words[after] if after < len(words) else "N")
            index = after
            continue
        index += 1
    design.ports[port.name] = port


ROUTE_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW")


def read_net(words, design, special):
    name = unescape(words[1])
    connections = []
    layers = set()
    use = "SIGNAL"
    index = 2
    # Connections come first; after the first '+' a parenthesis starts a routing point.
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        if end - index >= 3:
            connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
        index = end + 1
    while index < len(words):
        word = words[index]
        if word == "(":
            index = words.index(")", index) + 1
            continue
        if word in ROUTE_KEYWORDS and index + 1 < len(words):
            layers.add(words[index + 1])
            index += 2
            continue
        if word == "USE" and index + 1 < len(words):
            use = words[index + 1]
        index += 1
    if special:
        design.special_layers.setdefault(name, set()).update(layers)
        design.special_uses[name] = use
        return
    design.nets[name] = connections
    design.net_layers[name] = layers


# GEOMETRY
# A 90-degree orientation swaps width and height.
def placed_box(component, macro, units):
    width = round(macro.width * units)
    height = round(macro.height * units)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


# VERILOG
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri", "parameter",
            "localparam", "defparam", "integer", "genvar"}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_directions = {}
        self.instances = []
        self.assigns = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_verilog(path):
    text = strip_comments(read_text(path))
    tokens = [token if not token.startswith("\\") else token[1:] for token in TOKEN.findall(text)]
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        module = Module(tokens[index + 1])
        modules[module.name] = module
        index = parse_module(tokens, index + 2, module)
    if not modules:
        raise CheckError(f"{path} holds no module")
    return modules


def split_statements(tokens, index):
    statement = []
    depth = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token == "endmodule":
            if statement:
                yield statement, index
            yield None, index
            return
        if token in ("(", "{"):
            depth += 1
        elif token in (")", "}"):
            depth -= 1
        if token == ";" and depth == 0:
            yield statement, index
            statement = []
        else:
            statement.append(token)
    raise CheckError("a module has no endmodule")


def expand_range(statement, start):
    """Returns the bit indices of '[msb:lsb]' at start, or None, and the index after it."""
    if start < len(statement) and statement[start] == "[":
        end = statement.index("]", start)
        inside = statement[start + 1:end]
        if ":" in inside:
            colon = inside.index(":")
            high, low = int("".join(inside[:colon])), int("".join(inside[colon + 1:]))
            step = -1 if high >= low else 1
            return list(range(high, low + step, step)), end + 1
        return [int("".join(inside))], end + 1
    return None, start


def parse_module(tokens, index, module):
    first = True
    for statement, index in split_statements(tokens, index):
        if statement is None:
            return index
        if first:
            first = False
            continue
        if not statement:
            continue
        head = statement[0]
        if head in ("input", "output", "inout"):
            bits, after = expand_range(statement, 1 if statement[1] not in ("wire", "reg") else 2)
            for name in statement[after:]:
                if name == ",":
                    continue
                if bits is None:
                    module.port_directions[name] = head
                else:
                    for bit in bits:
                        module.port_directions[f"{name}[{bit}]"] = head
            continue
        if head in KEYWORDS:
            continue
        if head == "assign":
            equal = statement.index("=")
            module.assigns.append((signal_bits(statement[1:equal]), signal_bits(statement[equal + 1:])))
            continue
        master = head
        at = 1
        if statement[at] == "#":
            depth = 0
            while True:
                if statement[at] == "(":
                    depth += 1
                elif statement[at] == ")":
                    depth -= 1
                    if depth == 0:
                        at += 1
                        break
                at += 1
        name = statement[at]
        connections = {}
        at += 1
        if at < len(statement) and statement[at] == "(":
            at += 1
            while at < len(statement):
                if statement[at] == ".":
                    pin = statement[at + 1]
                    depth = 0
                    start = at + 2
                    end = start
                    while end < len(statement):
                        if statement[end] == "(":
                            depth += 1
                        elif statement[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    connections[pin] = signal_bits(statement[start + 1:end])
                    at = end + 1
                else:
                    at += 1
        module.instances.append((name, master, connections))
    return index


def signal_bits(tokens):
    """Bits of a connection, most significant first: names, 'name[3]', or constants '0' and '1'."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits.extend(signal_bits(part))
                part = []
                continue
            if token in ("[", "("):
                depth += 1
            elif token in ("]", ")"):
                depth -= 1
            part.append(token)
        bits.extend(signal_bits(part))
        return bits
    if "'" in tokens[0]:
        width, value = tokens[0].split("'", 1)
        base, digits = value[0].lower(), value[1:].replace("_", "")
        if base == "b":
            text = digits
        else:
            number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
            text = format(number, "b")
        text = text.rjust(int(width), "0")[-int(width):]
        return ["1'b" + bit for bit in text]
    if len(tokens) >= 4 and tokens[1] == "[" and tokens[-1] == "]":
        inside = tokens[2:-1]
        if ":" in inside:
            colon = inside.index(":")
            high, low = int("".join(inside[:colon])), int("".join(inside[colon + 1:]))
            step = -1 if high >= low else 1
            return [f"{tokens[0]}[{bit}]" for bit in range(high, low + step, step)]
        return [f"{tokens[0]}[{''.join(inside)}]"]
    if len(tokens) == 1:
        return [tokens[0]]
    raise CheckError(f"connection not understood: {' '.join(tokens)}")


def pick_top(modules, top):
    if top:
        if top not in modules:
            raise CheckError(f"module {top} not found")
        return top
    used = {master for module in modules.values() for _, master, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CheckError(f"cannot tell the top module among {sorted(tops)[:5]}: give --top")
    return tops[0]


def count_masters(modules, top):
    """Leaf cell counts under top, through any hierarchy the netlist keeps."""
    counts = {}
    memo = {}

    def walk(name, stack):
        if name in memo:
            return memo[name]
        if name in stack:
            raise CheckError(f"module {name} instantiates itself")
        result = {}
        for _, master, _ in modules[name].instances:
            if master in modules:
                for leaf, count in walk(master, stack | {name}).items():
                    result[leaf] = result.get(leaf, 0) + count
            else:
                result[master] = result.get(master, 0) + 1
        memo[name] = result
        return result

    counts.update(walk(top, frozenset()))
    return counts


# CONNECTIVITY
class Netlist:
    """A flat netlist: instance pins on nets, and the top ports."""

    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        self.port_nets = {}
        self.ports_on_net = {}

    def add_port(self, port, net):
        self.port_nets[port] = net
        self.ports_on_net.setdefault(net, []).append(port)

    def connect(self, instance, pin, net, direction):
        self.pins[(instance, pin)] = net
        if direction == "OUTPUT":
            self.drivers.setdefault(net, []).append((instance, pin))
        else:
            self.loads.setdefault(net, []).append((instance, pin))


def netlist_from_def(design, library):
    netlist = Netlist()
    for component in design.components.values():
        netlist.masters[component.name] = component.master
    for net, connections in design.nets.items():
        for owner, pin in connections:
            if owner == "PIN":
                netlist.add_port(pin, net)
                continue
            master = design.components.get(owner)
            if master is None:
                raise CheckError(f"net {net} names a missing component {owner}")
            lef_pin = library.macro(master.master).pins.get(pin)
            direction = lef_pin.direction if lef_pin else ""
            netlist.connect(owner, pin, net, direction)
    return netlist


def netlist_from_verilog(modules, top, library):
    module = modules[top]
    for _, master, _ in module.instances:
        if master in modules:
            raise CheckError(f"the netlist keeps hierarchy ({master}); a flat netlist is needed")
    alias = {}

    def root(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    for left, right in module.assigns:
        for target, source in zip(left, right):
            a, b = root(target), root(source)
            if a != b:
                alias[a] = b
    netlist = Netlist()
    for port in module.port_directions:
        netlist.add_port(port, root(port))
    for name, master, connections in module.instances:
        netlist.masters[name] = master
        macro = library.macro(master)
        for pin, bits in connections.items():
            if len(bits) == 1:
                lef_pin = macro.pins.get(pin)
                netlist.connect(name, pin, root(bits[0]), lef_pin.direction if lef_pin else "")
            else:
                for offset, bit in enumerate(bits):
                    index = len(bits) - 1 - offset
                    lef_pin = macro.pins.get(f"{pin}[{index}]")
                    netlist.connect(name, f"{pin}[{index}]", root(bit), lef_pin.direction if lef_pin else "")
    return netlist


# SCAN CHAINS
# A chain runs from scan_in[k] through SI/QN of scan flops to scan_out[k]. Buffers, inverters and
# hold cells may sit between them; each inverter and each QN flips the data once.
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


def trace_chains(netlist, count, in_name="scan_in", out_name="scan_out"):
    chains = []
    for index in range(count):
        start = f"{in_name}[{index}]"
        end = f"{out_name}[{index}]"
        if start not in netlist.port_nets or end not in netlist.port_nets:
            raise CheckError(f"port {start} or {end} is missing")
        chains.append(trace_chain(netlist, index, netlist.port_nets[start], end))
    return chains


def next_steps(netlist, net, end_port, inversions, depth=0):
    """Scan inputs and the end port that a net reaches through buffers and inverters. Paths into
    other logic are left, because a flop's QN also feeds its function."""
    found = []
    if end_port in netlist.ports_on_net.get(net, []):
        found.append(("end", None, inversions))
    if depth > 32:
        return found
    for instance, pin in netlist.loads.get(net, []):
        master = netlist.masters[instance]
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append(("flop", instance, inversions))
        elif BUFFER.match(master) or INVERTER.match(master):
            output = netlist.pins.get((instance, "Y"))
            if output is not None:
                flip = 1 if INVERTER.match(master) else 0
                found.extend(next_steps(netlist, output, end_port, inversions + flip, depth + 1))
    return found


def trace_chain(netlist, index, net, end_port):
    flops = []
    inversions = 0
    seen = set()
    while True:
        steps = next_steps(netlist, net, end_port, inversions)
        if len(steps) != 1:
            what = "ends" if not steps else f"forks to {len(steps)} ends"
            return {"index": index, "flops": flops, "inversions": inversions, "error": f"{what} at net {net}"}
        kind, instance, inversions = steps[0]
        if kind == "end":
            return {"index": index, "flops": flops, "inversions": inversions, "error": ""}
        if instance in seen:
            return {"index": index, "flops": flops, "inversions": inversions, "error": "loops"}
        seen.add(instance)
        flops.append(instance)
        inversions += 1
        net = netlist.pins.get((instance, "QN"))
        if net is None:
            return {"index": index, "flops": flops, "inversions": inversions,
                    "error": f"stops at {instance}, whose QN is unconnected"}


def clock_root(netlist, instance, clock_pin="CLK"):
    """The port that clocks a register, traced back through buffers, inverters and clock gates."""
    net = netlist.pins.get((instance, clock_pin))
    for _ in range(200):
        if net is None:
            return None
        if net in netlist.ports_on_net:
            return netlist.ports_on_net[net][0]
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        driver, _ = drivers[0]
        master = netlist.masters[driver]
        if master.startswith("ICG"):
            net = netlist.pins.get((driver, "CLK"))
        elif BUFFER.match(master) or INVERTER.match(master):
            net = netlist.pins.get((driver, "A"))
        else:
            return None
    return None
