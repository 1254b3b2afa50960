#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of a netlist.

The stitched netlist is simulated in Icarus with the kit's cell models,
scan_en and test_mode high, and each scan_out is compared with its
scan_in stream delayed by the chain's length from the scan map. Exits
non-zero on any broken chain, a length or inversion other than the map's,
a missing input or a simulator failure.
"""

import argparse
import csv
import os
import random
import re
import subprocess
import sys
from pathlib import Path

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
CLOCKS = ("clk", "fclk")
HELD_HIGH = ("scan_en", "test_mode")
PERIOD_NS = 10
# Checked cycles after the longest chain has filled
SETTLED = 64


def fail(message):
    print(f"scan shift: FAIL: {message}")
    sys.exit(1)


def read_map(spec):
    path, _, offsets = spec.partition("@")
    offsets = [int(value) for value in offsets.split(",")] if offsets else [0]
    if not Path(path).is_file():
        fail(f"no scan map {path}")
    with open(path) as handle:
        first = handle.readline()
        if not first.startswith("#"):
            fail(f"{path} does not begin with its generated-file line")
        rows = list(csv.DictReader(handle))
    columns = {"chain", "scan_in", "scan_out", "domain", "length", "first_flop",
               "last_flop", "inverted"}
    if not rows or not columns <= set(rows[0]):
        fail(f"{path} has no chains or lacks columns {sorted(columns)}")
    chains = {}
    for offset in offsets:
        for row in rows:
            port_in = re.fullmatch(r"scan_in\[(\d+)\]", row["scan_in"])
            port_out = re.fullmatch(r"scan_out\[(\d+)\]", row["scan_out"])
            if not port_in or not port_out or port_in.group(1) != port_out.group(1):
                fail(f"{path}: chain {row['chain']} has ports {row['scan_in']} and {row['scan_out']}")
            port = int(port_in.group(1)) + offset
            if port in chains:
                fail(f"port {port} is in two chains of the maps")
            chains[port] = {"length": int(row["length"]), "inverted": int(row["inverted"]),
                            "domain": row["domain"], "source": f"{Path(path).name} chain {row['chain']}"}
    return chains


def module_ports(text, top):
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(.*?\);\n", text, re.S | re.M)
    if not start:
        fail(f"no module {top} in the netlists")
    ports = {}
    for line in text[start.end():].splitlines():
        declaration = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", line)
        if declaration:
            direction, msb, name = declaration.groups()
            ports[name] = (direction, int(msb) + 1 if msb else 1)
        elif line.strip():
            break
    return ports


def lef_stub(lef_files, name):
    for lef in lef_files:
        text = Path(lef).read_text()
        macro = re.search(rf"^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$",
                          text, re.S | re.M)
        if not macro:
            continue
        pins = {}
        for pin, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
            use = re.search(r"USE\s+(\w+)", body)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            direction = re.search(r"DIRECTION\s+(\w+)", body).group(1).lower()
            bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            base, bit = (bus.group(1), int(bus.group(2))) if bus else (pin, None)
            width = pins.get(base, (direction, None))[1]
            if bit is not None:
                width = max(width or 0, bit + 1)
            pins[base] = (direction, width)
        lines = [f"// Port stub of {name} from {Path(lef).name}: outputs low",
                 f"module {name} ("]
        lines.append(",\n".join(
            f"  {direction} wire {f'[{width - 1}:0] ' if width else ''}{pin}"
            for pin, (direction, width) in sorted(pins.items())))
        lines.append(");")
        for pin, (direction, width) in sorted(pins.items()):
            if direction == "output":
                lines.append(f"  assign {pin} = '0;")
        lines.append("endmodule\n")
        return "\n".join(lines)
    fail(f"no LEF gives the macro {name}")


def flop_wrapper(cell):
    # The kit's models have no delay, so a flop whose clock comes through
    # more gates than its neighbour's (a clock gate now, a tree later) could
    # take the neighbour's new QN on the same edge. A small clock-to-QN
    # delay keeps every stage on the value from before the edge.
    return (f"module scan_shift_{cell} (QN, D, SE, SI, CLK);\n"
            "  output QN;\n  input D, SE, SI, CLK;\n  wire stored;\n"
            f"  {cell}_ASAP7_75t_R u_cell (.QN(stored), .D(D), .SE(SE), .SI(SI), .CLK(CLK));\n"
            "  assign #0.05 QN = stored;\nendmodule\n")


def prepare(netlists, work, lef_files):
    defined = set()
    used = set()
    flops = set()
    texts = []
    cell = re.compile(r"^(\s*)([A-Za-z][A-Za-z0-9_]*)_ASAP7_75t_(?:R|L|SL)(\s)", re.M)

    def rename(match):
        base = match.group(2)
        if base.startswith("SDF"):
            flops.add(base)
            return f"{match.group(1)}scan_shift_{base}{match.group(3)}"
        return f"{match.group(1)}{base}_ASAP7_75t_R{match.group(3)}"

    for netlist in netlists:
        if not Path(netlist).is_file():
            fail(f"no netlist {netlist}")
        text = Path(netlist).read_text()
        defined.update(re.findall(r"^module\s+(\w+)", text, re.M))
        used.update(re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", text, re.M))
        texts.append(cell.sub(rename, text))
    macros = sorted(name for name in used
                    if "_ASAP7_75t_" not in name and name not in defined
                    and name not in ("module", "input", "output", "wire", "assign"))
    sources = []
    for index, text in enumerate(texts):
        path = work / f"netlist_{index}.v"
        path.write_text(text)
        sources.append(path)
    models = work / "scan_shift_cells.v"
    parts = ["`timescale 1ns/1ps"] + [flop_wrapper(flop) for flop in sorted(flops)]
    parts += [lef_stub(lef_files, name) for name in macros]
    models.write_text("\n".join(parts))
    return sources + [models], "\n".join(texts), macros


def testbench(work, top, ports, cycles):
    width = ports["scan_in"][1]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  reg clock = 1'b0;",
             f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
             f"  reg [{width - 1}:0] scan_in = '0;", f"  wire [{width - 1}:0] scan_out;",
             "  integer cycle;", "  integer trace;", "", f"  {top} u_dut ("]
    connections = []
    for name, (direction, size) in sorted(ports.items()):
        if name in CLOCKS:
            connections.append(f"    .{name}(clock)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            value = "1'b1" if name in HELD_HIGH else f"{size}'d0"
            connections.append(f"    .{name}({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "  initial begin",
              '    $readmemb("pattern.txt", pattern);',
              '    trace = $fopen("scan_out.txt", "w");',
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              f"      #{PERIOD_NS * 0.2} scan_in = pattern[cycle];",
              f"      #{PERIOD_NS * 0.3} clock = 1'b1;",
              f"      #{PERIOD_NS * 0.4} $fdisplay(trace, \"%b\", scan_out);",
              f"      #{PERIOD_NS * 0.1} clock = 1'b0;",
              "    end", "    $fclose(trace);", "    $finish;", "  end", "", "endmodule", ""]
    path = work / "scan_shift_tb.v"
    path.write_text("\n".join(lines))
    return path, width


def measure(sent, seen):
    """Delay and inversion under which seen follows sent, or None."""
    cycles = len(sent)
    for delay in range(1, cycles - SETTLED + 2):
        if seen[delay - 1] not in "01":
            continue
        inverted = int(seen[delay - 1] != sent[0])
        if all(seen[k] == str(int(sent[k - delay + 1]) ^ inverted) for k in range(delay - 1, cycles)):
            return delay, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", action="append", required=True, help="stitched netlist; repeat for blocks")
    parser.add_argument("--top", required=True, help="module under test")
    parser.add_argument("--map", action="append", required=True,
                        help="scan map, optionally FILE@OFFSET,... for each copy of a block")
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros to stub")
    parser.add_argument("--work", required=True, help="folder for the simulation")
    parser.add_argument("--cells", default=f"{FLOW_HOME}/platforms/asap7/verilog/stdcell")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for compile and run each")
    args = parser.parse_args()

    chains = {}
    for spec in args.map:
        for port, chain in read_map(spec).items():
            if port in chains:
                fail(f"port {port} is in two chains of the maps")
            chains[port] = chain
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    models = [Path(args.cells).resolve() / name for name in CELL_MODELS]
    for model in models:
        if not model.is_file():
            fail(f"no cell model {model}")

    sources, text, macros = prepare(args.netlist, work, args.lef)
    ports = module_ports(text, args.top)
    for name in ("scan_in", "scan_out", "scan_en"):
        if name not in ports:
            fail(f"{args.top} has no port {name}")
    longest = max(chain["length"] for chain in chains.values())
    cycles = longest + SETTLED + 32
    bench, width = testbench(work, args.top, ports, cycles)
    if max(chains) >= width:
        fail(f"the maps name port {max(chains)}, but scan_in has {width} bits")

    generator = random.Random(args.seed)
    sent = {port: "".join(generator.choice("01") for _ in range(cycles)) for port in range(width)}
    with open(work / "pattern.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(sent[port][cycle] for port in reversed(range(width))) + "\n")

    print(f"scan shift: {args.top}, {len(chains)} chains, longest {longest}, {cycles} cycles, "
          f"stubs for {', '.join(macros) or 'no macros'}")
    compile_command = ["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb",
                       str(bench)] + [str(path) for path in sources + models]
    for command, log in ((compile_command, "compile.log"), (["vvp", "-n", "scan_shift.vvp"], "run.log")):
        try:
            result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran out of {args.timeout} s")
        except OSError as error:
            fail(f"{command[0]} cannot run: {error}")
        (work / log).write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            fail(f"{command[0]} exited with {result.returncode}, see {work / log}")

    trace = (work / "scan_out.txt")
    lines = trace.read_text().split() if trace.is_file() else []
    if len(lines) != cycles or any(len(line) != width for line in lines):
        fail(f"the simulation wrote {len(lines)} of {cycles} cycles to {trace}")
    seen = {port: "".join(line[width - 1 - port] for line in lines) for port in range(width)}

    faults = 0
    print("port  domain  map length  measured  inverted  result")
    for port in sorted(chains):
        chain = chains[port]
        found = measure(sent[port], seen[port])
        if found is None:
            measured, inverted, result = "none", "-", "BROKEN"
        else:
            measured, inverted = found
            result = "pass" if found == (chain["length"], chain["inverted"]) else "MISMATCH"
        faults += result != "pass"
        print(f"{port:4d}  {chain['domain']:6s}  {chain['length']:10d}  {measured!s:>8s}  "
              f"{inverted!s:>8s}  {result}  ({chain['source']})")
    unmapped = sorted(set(range(width)) - set(chains))
    if unmapped:
        print(f"scan shift: ports not in the maps and not checked: {unmapped}")
    if faults:
        fail(f"{faults} of {len(chains)} chains differ from the map")
    print(f"scan shift: PASS, {len(chains)} chains shift as mapped")


if __name__ == "__main__":
    main()
