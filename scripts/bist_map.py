#!/usr/bin/env python3
"""Memory test map of the block: every SRAM with its BIST engine, collar and register."""
import argparse
import re
import sys

ALGORITHM = "March C-, 10 operations a row"

# SRAM collars of a bank, in the order of their BANK_BIST fail bits
BANK_SRAMS = [
    ("u_data0", "fakeram7_64x256", "deletes its line (BIST delete bit)"),
    ("u_data1", "fakeram7_64x256", "deletes its line (BIST delete bit)"),
    ("u_parity", "fakeram7_64x28", "deletes its line (BIST delete bit)"),
    ("u_queue0", "fakeregfile_64x64", "cannot be repaired (mbist_fail)"),
    ("u_queue1", "fakeregfile_64x64", "cannot be repaired (mbist_fail)"),
]
TOP_SRAMS = [
    ("u_desc.u_desc0", "fakeregfile_128x64", "cannot be repaired (mbist_fail)"),
    ("u_desc.u_desc1", "fakeregfile_128x64", "cannot be repaired (mbist_fail)"),
]
BANK_ENGINE = "u_bist.u_mbist"
TOP_ENGINE = "u_desc.u_mbist"
BANKS = 4

CLOCK_PINS = {"clk", "wclk", "rclk"}
BUFFER = re.compile(r"^(BUF|HB[0-9]|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


class MapError(Exception):
    pass


def clean(name):
    """Hierarchical name with dots, without escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("/", ".")


def parse_modules(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise MapError(f"cannot read {path}: {error}")
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\))?\s*\((.*?)\)\s*;(.*?)\bendmodule",
                             text, flags=re.S):
        name = clean(match.group(1))
        ports = [clean(port) for port in match.group(2).split(",") if port.strip()]
        modules[name] = {"ports": ports, "body": match.group(3)}
    if not modules:
        raise MapError(f"{path} holds no module")
    return modules


IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def parse_body(body):
    """Instances as (type, name, {pin: net}) and assigns as (left, right)."""
    instances = []
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first == "assign":
            left, _, right = statement[len("assign"):].partition("=")
            assigns.append((clean(left), clean(right)))
            continue
        if first in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        pins = {clean(pin): clean(net) for pin, net in CONNECTION.findall(match.group(3))}
        instances.append((clean(match.group(1)), clean(match.group(2)), pins))
    return instances, assigns


class Netlist:
    """A netlist flattened from its top module, with one name for each net."""

    def __init__(self, path, top):
        self.path = path
        modules = parse_modules(path)
        if top not in modules:
            raise MapError(f"{path} has no module {top}")
        self.top = top
        self.ports = set(modules[top]["ports"])
        self.cells = {}
        self.parent = {}
        self.flatten(modules, top, "", {})
        self.loads = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.find(net), []).append((name, pin))

    def find(self, net):
        while self.parent.get(net, net) != net:
            self.parent[net] = self.parent.get(self.parent[net], self.parent[net])
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # A top-level port keeps its own name.
            if second in self.ports:
                first, second = second, first
            self.parent[second] = first

    def flatten(self, modules, module, prefix, bound):
        def net_name(net):
            if re.fullmatch(r"\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+", net):
                return "const"
            base = re.sub(r"\[\d+\]$", "", net)
            if net in bound:
                return bound[net]
            if base in bound and base != net:
                return bound[base] + net[len(base):]
            return prefix + net

        instances, assigns = parse_body(modules[module]["body"])
        for left, right in assigns:
            self.join(net_name(left), net_name(right))
        for kind, name, pins in instances:
            path = prefix + name
            if kind in modules:
                inner = {pin: net_name(net) for pin, net in pins.items()}
                self.flatten(modules, kind, path + ".", inner)
            else:
                self.cells[path] = (kind, {pin: net_name(net) for pin, net in pins.items()})

    def clock_port(self, cell, pin):
        """The input port that clocks a pin, through buffers, inverters and clock gates."""
        net = self.find(self.cells[cell][1][pin])
        inverted = False
        for _ in range(100):
            if net in self.ports:
                return net + (" (inverted)" if inverted else "")
            driver = None
            for name, driven in self.loads.get(net, []):
                kind = self.cells[name][0]
                if driven == "Y" and (BUFFER.match(kind) or INVERTER.match(kind)):
                    driver = (name, "A", bool(INVERTER.match(kind)))
                elif driven == "GCLK" and kind.startswith("ICG"):
                    driver = (name, "CLK", False)
            if driver is None:
                return None
            name, source, inverts = driver
            inverted ^= inverts
            net = self.find(self.cells[name][1][source])
        return None

    def clocks(self, cell):
        """Ports that clock a macro's clock pins, one name when they agree."""
        pins = sorted(pin for pin in self.cells[cell][1] if pin in CLOCK_PINS)
        if not pins:
            raise MapError(f"{self.top}: {cell} has no clock pin connected")
        ports = {pin: self.clock_port(cell, pin) for pin in pins}
        if None in ports.values():
            raise MapError(f"{self.top}: clock of {cell} reaches no port ({ports})")
        if len(set(ports.values())) == 1:
            return ports[pins[0]]
        return " ".join(f"{pin}:{port}" for pin, port in ports.items())

    def has_cells_under(self, path):
        prefix = path + "."
        return any(name.startswith(prefix) for name in self.cells)


def macros(netlist):
    return {name: kind for name, (kind, _) in netlist.cells.items() if kind.startswith("fake")}


def check_set(found, expected, where):
    missing = sorted(set(expected) - set(found))
    unexpected = sorted(set(found) - set(expected))
    faults = [f"{where}: expected SRAM {name} ({expected[name]}) not found" for name in missing]
    faults += [f"{where}: unexpected SRAM {name} ({found[name]})" for name in unexpected]
    faults += [f"{where}: {name} is {found[name]}, expected {expected[name]}"
               for name in sorted(set(found) & set(expected)) if found[name] != expected[name]]
    return faults


def build_rows(bank, top):
    faults = []
    bank_expected = {f"{collar}.u_macro": macro for collar, macro, _ in BANK_SRAMS}
    top_expected = {f"{collar}.u_macro": macro for collar, macro, _ in TOP_SRAMS}
    faults += check_set(macros(bank), bank_expected, f"tex_bank ({bank.path})")
    faults += check_set(macros(top), top_expected, f"tex_l1 ({top.path})")

    banks = sorted(name for name, (kind, _) in top.cells.items() if kind == "tex_bank")
    wanted = [f"u_bank{index}" for index in range(BANKS)]
    if banks != wanted:
        faults.append(f"tex_l1: bank instances {banks}, expected {wanted}")
    for netlist, engine in ((bank, BANK_ENGINE), (top, TOP_ENGINE)):
        if not netlist.has_cells_under(engine):
            faults.append(f"{netlist.top}: no BIST engine {engine}")
    if faults:
        raise MapError("\n".join(faults))

    rows = []
    for index in range(BANKS):
        bank_name = f"u_bank{index}"
        bank_clock = top.clock_port(bank_name, "clk")
        for bit, (collar, macro, repair) in enumerate(BANK_SRAMS, start=1):
            instance = f"{collar}.u_macro"
            if not bank.has_cells_under(collar):
                raise MapError(f"tex_bank: collar {collar} has no cells of its own")
            clock = bank.clocks(instance)
            if clock != "clk" or bank_clock is None:
                raise MapError(f"{bank_name}/{instance}: clock traced to {clock} in the bank "
                               f"and {bank_clock} at the top")
            registers = f"BANK_BIST[{index}] bit {bit} (0x{0x50 + 4 * index:03X})"
            if bit <= 3:
                registers += (f"; BANK_DELETED_LO/HI[{index}] (0x{0x20 + 8 * index:03X}, "
                              f"0x{0x24 + 8 * index:03X})")
            rows.append([f"{bank_name}/{instance}", macro, f"{bank_name}/{BANK_ENGINE}",
                         f"{bank_name}/{collar}", ALGORITHM, bank_clock, repair, registers])
    for bit, (collar, macro, repair) in enumerate(TOP_SRAMS, start=1):
        instance = f"{collar}.u_macro"
        if not top.has_cells_under(collar):
            raise MapError(f"tex_l1: collar {collar} has no cells of its own")
        clock = top.clocks(instance)
        rows.append([instance, macro, TOP_ENGINE, collar, ALGORITHM, clock, repair,
                     f"TOP_BIST bit {bit} (0x060)"])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank", required=True, help="tex_bank netlist (6_final.v or 1_2_yosys.v)")
    parser.add_argument("--top", required=True, help="tex_l1 netlist (6_final.v or 1_2_yosys.v)")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    try:
        bank = Netlist(options.bank, "tex_bank")
        top = Netlist(options.top, "tex_l1")
        rows = build_rows(bank, top)
    except MapError as error:
        print(f"bist_map: FAIL\n{error}", file=sys.stderr)
        return 1

    with open(options.out, "w") as out:
        sources = " and ".join(f"{level} {path.rsplit('/', 1)[-1]}"
                               for level, path in (("tex_bank", options.bank), ("tex_l1", options.top)))
        out.write(f"# Generated by scripts/bist_map.py from the netlists {sources}; do not edit\n")
        out.write("instance,macro,bist_engine,collar,algorithm,clocks,failing_row,registers\n")
        for row in rows:
            out.write(",".join(f'"{value}"' if "," in value else value for value in row) + "\n")
    print(f"bist_map: {len(rows)} SRAMs in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
