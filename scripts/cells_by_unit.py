#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# UNITS
# First match wins. A named cell is matched by its instance name, and a cell that synthesis named itself by the
# name of the net it drives. Flattening names a register on a submodule output after the parent's net, so those
# nets are listed with the unit that drives them.
UNITS = [
    ("rxb entry register", r"entry_"),
    ("Deskew FIFOs", r"u_rx_path\.(g_lane\[|fifo_|overflow)|overflows\["),
    ("Reassembler", r"u_rx_path\.(u_reassembler\.|column_(fields|lanes|valid)(?!\w))"
                    r"|(rx_flit_(data|valid)|rx_drops|marker_drops|rx_in_use)(?!\w)"),
    ("Schedule builders", r"u_rx_path\.u_reweight_ctrl\.u_(rx|tx)_builder\."),
    ("Reweighting controller", r"u_rx_path\.(u_reweight_ctrl\.|next_|table_wait)"
                               r"|(tx_(slot_lane|group|length|weights|announce_fields|request_fields|epoch"
                               r"|countdown|switching)|rx_(epoch|weights|resync)|resyncs)(?!\w)"),
    ("Flit ingress", r"u_tx_path\.u_ingress\.|tx_flit_ready(?!\w)"),
    ("Striper staging queues", r"u_tx_path\.u_striper\.g_queue\["),
    ("Striper", r"u_tx_path\.|txb_(data|valid|marker|phase)\[|tx_drops\[|column_(sent|type)(?!\w)"),
    ("Register file", r"u_regs\.|(am_interval|marker_timer|marker_wait|req_cap|s_axi_\w+|txb_req_\w+)(?!\w)"),
    ("Clocks, resets and scan", r"u_(core|cfg)_reset_sync\.|(core|cfg)_(clock|reset_n)(?!\w)|scan_out\["),
]
UNIT_PATTERNS = [(unit, re.compile(pattern)) for unit, pattern in UNITS]

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
FLOP = re.compile(r"^(DFF|SDF)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SYNTHESIS_NAME = re.compile(r"^(_\d+_|\$.*)$")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)


class NetlistError(Exception):
    pass


def unit_of(name):
    name = re.sub(r"_reg$", "", name)
    for unit, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return unit
    return None


# NETLIST READING
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise NetlistError("unexpected character %r" % match.group())
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.aliases = {}
        self.instances = []


class Parser:
    def __init__(self, text):
        self.tokens = list(tokens(text))
        self.position = 0

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return ("end", "")

    def take(self, expected=None):
        kind, value = self.peek()
        if kind == "end":
            raise NetlistError("unexpected end of netlist")
        if expected is not None and value != expected:
            raise NetlistError("expected %r, found %r near token %d" % (expected, value, self.position))
        self.position += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.skip_statement()
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                for target, source in zip(left, right):
                    if target is not None and source is not None:
                        module.aliases[target] = source
            elif word in ("parameter", "localparam", "defparam"):
                self.skip_statement()
            else:
                self.instance(module)

    def declaration(self, module):
        self.take()
        bits = None
        while True:
            kind, value = self.peek()
            if value == "[":
                self.take()
                high = int(self.take())
                self.take(":")
                low = int(self.take())
                self.take("]")
                bits = (high, low)
            elif value in ("signed", "wire", "reg"):
                self.take()
            elif kind == "name":
                break
            else:
                raise NetlistError("bad declaration near %r" % value)
        while True:
            name = self.take()
            if bits is not None:
                module.ranges[name] = bits
            if self.take() == ";":
                return

    def instance(self, module):
        cell_type = self.take()
        if self.peek()[1] == "#":
            self.take()
            self.balanced("(", ")")
        name = self.take()
        self.take("(")
        pins = []
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            pins.append((pin, bits))
            if self.peek()[1] != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell_type, name, pins))

    def balanced(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "constant":
            self.take()
            width = value.split("'")[0].strip()
            return [None] * (int(width) if width else 1)
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take()
                high = int(self.take())
                low = high
                if self.peek()[1] == ":":
                    self.take()
                    low = int(self.take())
                self.take("]")
            elif value in module.ranges:
                high, low = module.ranges[value]
            else:
                return [value]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (value, index) for index in range(high, low + step, step)]
        raise NetlistError("bad connection near %r" % value)


def read_netlist(path, top):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError("cannot read %s (%s)" % (path, error))
    modules = Parser(text).modules()
    if top is None:
        if len(modules) != 1:
            raise NetlistError("%d modules in %s, name the top with --top" % (len(modules), path))
        top = next(iter(modules))
    if top not in modules:
        raise NetlistError("no module %s in %s" % (top, path))
    return modules[top]


# ATTRIBUTION
def resolve(module, net):
    seen = set()
    while net in module.aliases and net not in seen:
        seen.add(net)
        net = module.aliases[net]
    return net


def attribute(module):
    cells = []
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for cell_type, name, pins in module.instances:
        index = len(cells)
        standard = bool(STANDARD_CELL.search(cell_type))
        outputs, inputs = [], []
        for pin, bits in pins:
            for net in bits:
                if net is None:
                    continue
                net = resolve(module, net)
                if not standard:
                    outputs.append(net)
                    inputs.append(net)
                elif pin in OUTPUT_PINS:
                    outputs.append(net)
                else:
                    inputs.append(net)
        cells.append({"type": cell_type, "name": name, "standard": standard,
                      "outputs": outputs, "inputs": inputs, "unit": None, "how": None})
        for net in outputs:
            drivers[net].append(index)
        for net in inputs:
            loads[net].append(index)

    # Black boxes have no pin directions here, so a net with a standard cell driver is taken to be driven by it
    for net, indices in drivers.items():
        if any(cells[index]["standard"] for index in indices):
            drivers[net] = [index for index in indices if cells[index]["standard"]]

    unmatched = []
    for cell in cells:
        if not SYNTHESIS_NAME.match(cell["name"]):
            cell["unit"] = unit_of(cell["name"])
            cell["how"] = "name"
            if cell["unit"] is None and cell["standard"]:
                unmatched.append("cell %s" % cell["name"])
            continue
        if not cell["standard"]:
            continue
        named = [net for net in cell["outputs"] if not SYNTHESIS_NAME.match(net)]
        for net in named:
            unit = unit_of(net)
            if unit is None:
                unmatched.append("net %s (driven by %s)" % (net, cell["name"]))
            elif cell["unit"] is None:
                cell["unit"], cell["how"] = unit, "net"
    if unmatched:
        raise NetlistError("names that match no unit (%d): %s" % (len(unmatched), ", ".join(unmatched[:10])))

    # Synthesis names carry no hierarchy, so such a cell joins the unit that most of its loads belong to, or
    # failing that the unit of its drivers. Waves keep the result independent of the order of the netlist.
    order = {unit: rank for rank, (unit, _) in enumerate(UNITS)}

    def wave(neighbours, how):
        found = {}
        for index, cell in enumerate(cells):
            if cell["unit"] is not None or not cell["standard"]:
                continue
            votes = collections.Counter()
            for net in neighbours(cell):
                for other in (loads[net] if how == "loads" else drivers[net]):
                    if other != index and cells[other]["unit"] is not None:
                        votes[cells[other]["unit"]] += 1
            if votes:
                found[index] = min(votes, key=lambda unit: (-votes[unit], order[unit]))
        for index, unit in found.items():
            cells[index]["unit"], cells[index]["how"] = unit, how
        return len(found)

    while True:
        while wave(lambda cell: cell["outputs"], "loads"):
            pass
        if not wave(lambda cell: cell["inputs"], "drivers"):
            break
    return cells


# REPORT
def table(module, cells):
    standard = [cell for cell in cells if cell["standard"]]
    orphans = [cell["name"] for cell in standard if cell["unit"] is None]
    if orphans:
        raise NetlistError("cells with no unit by name or connection (%d): %s"
                          % (len(orphans), ", ".join(orphans[:10])))
    total = len(standard)
    if total == 0:
        raise NetlistError("no standard cells in module %s" % module.name)

    counts = collections.Counter(cell["unit"] for cell in standard)
    flops = collections.Counter(cell["unit"] for cell in standard if FLOP.match(cell["type"]))
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 40 15 15 15", "",
             "   * - Unit", "     - Cells", "     - Flops", "     - Share"]
    for unit, _ in UNITS:
        lines += ["   * - %s" % unit, "     - {:,}".format(counts[unit]), "     - {:,}".format(flops[unit]),
                  "     - %.1f%%" % (100.0 * counts[unit] / total)]
    lines += ["   * - Total", "     - {:,}".format(total), "     - {:,}".format(sum(flops.values())),
              "     - 100.0%"]
    print("\n".join(lines))

    methods = collections.Counter(cell["how"] for cell in standard)
    blocks = collections.Counter(cell["type"] for cell in cells if not cell["standard"])
    print("%s: %d standard cells, by instance name %d, by driven net %d, by loads %d, by drivers %d"
          % (module.name, total, methods["name"], methods["net"], methods["loads"], methods["drivers"]),
          file=sys.stderr)
    if blocks:
        print("not counted: %s" % ", ".join("%d %s" % (count, name) for name, count in sorted(blocks.items())),
              file=sys.stderr)


def main():
    parser = argparse.ArgumentParser(description="Cells of a synthesized netlist by unit")
    parser.add_argument("netlist")
    parser.add_argument("--top", help="module to count when the netlist holds more than one")
    arguments = parser.parse_args()
    try:
        module = read_netlist(arguments.netlist, arguments.top)
        table(module, attribute(module))
    except NetlistError as error:
        sys.exit("cells_by_unit: FAIL: %s" % error)


if __name__ == "__main__":
    main()
