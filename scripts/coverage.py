#!/usr/bin/env python3
"""Line and branch coverage of the RTL per level, from Verilator's coverage data."""
import argparse
import concurrent.futures
import fnmatch
import json
import os
import re
import subprocess
import sys
import time
import tomllib

BAR = 90.0
LEVELS = ("tex_bank", "tex_l1")


# An unreadable input exits with 2, a level under the bar or a failed run with 1.
class InputError(Exception):
    pass


def load_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error}")


# Build inputs

def sources(design_path, config_path):
    design = load_json(design_path)
    try:
        with open(config_path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"{config_path}: {error}")
    bench = design["bench"]["files"]
    models = []
    for macro in config.get("macro", []):
        models += macro.get("model", [])
    packages = [name for name in bench if name.endswith("_pkg.sv")]
    rest = [name for name in bench if name not in packages]
    files = design["files"][:1] + packages + models + design["files"][1:] + rest
    for name in files:
        if not os.path.isfile(name):
            raise InputError(f"{name}: no such file")
    return files


# Runs

def run_name(plusargs):
    return ",".join(word[1:] if word.startswith("+") else word for word in plusargs.split())


def run_one(bench, plusargs, period, out, timeout):
    name = run_name(plusargs)
    data = os.path.join(out, name + ".dat")
    log = os.path.join(out, name + ".log")
    if os.path.exists(data):
        os.remove(data)
    command = [bench, "+verilator+seed+1"] + plusargs.split() + [
        f"+period_ns={period:g}", f"+verilator+coverage+file+{data}"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
        text = result.stdout
        status = result.returncode
    except subprocess.TimeoutExpired as error:
        text = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        status = None
    seconds = time.monotonic() - start
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + text)

    # Verilator's own report follows the bench's last line.
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    problems = []
    if status is None:
        problems.append(f"timed out after {timeout} s")
    elif status != 0:
        problems.append(f"exit status {status}")
    if not lines or lines[-1].strip() != "BENCH PASS":
        problems.append("last line is not BENCH PASS")
    if any("BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line for line in lines):
        problems.append("failure reported")
    if not os.path.isfile(data) or os.path.getsize(data) == 0:
        problems.append("no coverage data")
    return name, seconds, problems


def run_all(design_path, bench, out, jobs, timeout):
    design = load_json(design_path)
    plusargs = design["bench"]["plusargs"]
    period = float(design["clocks"][0]["period_ns"])
    if not os.access(bench, os.X_OK):
        raise InputError(f"{bench}: no bench executable")
    os.makedirs(out, exist_ok=True)
    failed = 0
    total = 0.0
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_one, bench, entry, period, out, timeout) for entry in plusargs]
        for future in futures:
            name, seconds, problems = future.result()
            total += seconds
            verdict = "pass" if not problems else "FAIL " + ", ".join(problems)
            print(f"{name:70s} {seconds:6.1f} s  {verdict}")
            failed += bool(problems)
    print(f"{len(plusargs)} runs, {total:.1f} s of simulation with coverage")
    return 1 if failed else 0


# Coverage data

def parse_lines(text, where):
    lines = set()
    for item in text.split(","):
        match = re.fullmatch(r"(\d+)(?:-(\d+))?", item)
        if not match:
            raise InputError(f"{where}: bad line list '{text}'")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        lines.update(range(first, last + 1))
    return lines


def read_points(path):
    """Every point of the data file as a dict of its keys, with its count."""
    try:
        with open(path, encoding="utf-8", errors="strict") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: {error}")
    rows = text.split("\n")
    if rows and rows[-1] == "":
        rows.pop()
    if not rows:
        raise InputError(f"{path}: empty")
    if not rows[0].startswith("# SystemC::Coverage-"):
        raise InputError(f"{path}:1: not a Verilator coverage file")
    points = []
    for number, row in enumerate(rows[1:], start=2):
        where = f"{path}:{number}"
        match = re.fullmatch(r"C '(.*)' (\d+)", row)
        if not match:
            raise InputError(f"{where}: unreadable line")
        keys = {}
        for field in match.group(1).split("\x01")[1:]:
            name, separator, value = field.partition("\x02")
            if not separator:
                raise InputError(f"{where}: unreadable key")
            keys[name] = value
        for name in ("f", "l", "t", "h"):
            if name not in keys:
                raise InputError(f"{where}: no '{name}' key")
        if not keys["l"].isdigit():
            raise InputError(f"{where}: bad line number")
        keys["count"] = int(match.group(2))
        keys["lines"] = parse_lines(keys["S"], where) if "S" in keys else set()
        points.append(keys)
    if not points:
        raise InputError(f"{path}: no coverage points")
    return points


def level_of(hierarchy, prefix):
    """tex_bank for anything under a bank instance, tex_l1 for the rest of the top."""
    if hierarchy == prefix:
        return "tex_l1"
    if not hierarchy.startswith(prefix + "."):
        return None
    first = hierarchy[len(prefix) + 1:].split(".")[0]
    if re.fullmatch(r"u_bank(\d+|\*)", first):
        return "tex_bank"
    if "*" in first and fnmatch.fnmatchcase("u_bank0", first):
        raise InputError(f"instance {hierarchy} may be a bank or not")
    return "tex_l1"


def collect(points, rtl, prefix):
    """Line and branch counts of each level, each merged over the instances of a module."""
    lines = {level: {} for level in LEVELS}
    branches = {level: {} for level in LEVELS}
    for point in points:
        if point["f"] not in rtl:
            continue
        level = level_of(point["h"], prefix)
        if level is None:
            raise InputError(f"point of {point['f']}:{point['l']} outside the design: {point['h']}")
        count = point["count"]
        for line in point["lines"]:
            key = (point["f"], line)
            lines[level][key] = max(lines[level].get(key, 0), count)
        if point["t"] == "branch" or (point["t"] == "line" and point.get("o") != "block"):
            key = (point["f"], int(point["l"]), int(point.get("n", "0")), point.get("o", ""))
            branches[level][key] = max(branches[level].get(key, 0), count)
    return lines, branches


# Waivers

def read_waivers(path, rtl):
    """Entries 'FILE:LINE[-LINE] | text on the first line | reason'."""
    try:
        with open(path) as handle:
            rows = handle.read().split("\n")
    except OSError as error:
        raise InputError(f"{path}: {error}")
    waivers = []
    for number, row in enumerate(rows, start=1):
        if not row.strip() or row.lstrip().startswith("#"):
            continue
        where = f"{path}:{number}"
        fields = [field.strip() for field in row.split("|")]
        if len(fields) != 3 or not all(fields):
            raise InputError(f"{where}: expected 'FILE:LINES | text | reason'")
        place, anchor, reason = fields
        match = re.fullmatch(r"([\w./-]+):(\d+)(?:-(\d+))?", place)
        if not match:
            raise InputError(f"{where}: bad place '{place}'")
        name = match.group(1)
        first = int(match.group(2))
        last = int(match.group(3) or first)
        if name not in rtl:
            raise InputError(f"{where}: {name} is not an RTL file of the design")
        if last < first:
            raise InputError(f"{where}: empty range")
        if len(reason.split()) < 5:
            raise InputError(f"{where}: the reason must be a written sentence")
        with open(name) as handle:
            source = handle.read().split("\n")
        if first > len(source) or anchor not in source[first - 1]:
            raise InputError(f"{where}: line {first} of {name} no longer holds '{anchor}'")
        waivers.append({"where": where, "file": name, "first": first, "last": last,
                        "reason": reason, "matched": 0})
    return waivers


def apply_waivers(waivers, lines, branches):
    """Drops waived lines and branches; a waiver must match something that was never reached."""
    waived = {level: [] for level in LEVELS}
    for waiver in waivers:
        def inside(name, line):
            return name == waiver["file"] and waiver["first"] <= line <= waiver["last"]

        for level in LEVELS:
            for table, kind in ((lines[level], "line"), (branches[level], "branch")):
                for key in [key for key in table if inside(key[0], key[1])]:
                    if table[key] > 0:
                        raise InputError(f"{waiver['where']}: waived {kind} {key[0]}:{key[1]} "
                                         f"was reached {table[key]} times")
                    del table[key]
                    waiver["matched"] += 1
                    waived[level].append((kind, key, waiver["reason"]))
        if waiver["matched"] == 0:
            raise InputError(f"{waiver['where']}: matches no line or branch")
    return waived


# Report

def percent(hit, total):
    return 100.0 * hit / total if total else 0.0


def report(design_path, data_path, waivers_path, out_path):
    design = load_json(design_path)
    rtl = set(design["files"])
    prefix = design["bench"]["top"] + ".dut"
    points = read_points(data_path)
    lines, branches = collect(points, rtl, prefix)
    for level in LEVELS:
        if not lines[level] or not branches[level]:
            raise InputError(f"{data_path}: no points of {level}")
    waivers = read_waivers(waivers_path, rtl)
    waived = apply_waivers(waivers, lines, branches)

    table = [f"{'level':10s} {'lines':>20s} {'branches':>20s}"]
    verdict = 0
    for level in LEVELS:
        line_hit = sum(1 for count in lines[level].values() if count > 0)
        branch_hit = sum(1 for count in branches[level].values() if count > 0)
        line_total = len(lines[level])
        branch_total = len(branches[level])
        line_share = percent(line_hit, line_total)
        branch_share = percent(branch_hit, branch_total)
        table.append(f"{level:10s} {line_hit:6d}/{line_total:<6d} {line_share:5.1f}%"
                     f" {branch_hit:6d}/{branch_total:<6d} {branch_share:5.1f}%")
        if line_share < BAR or branch_share < BAR:
            verdict = 1

    text = [f"# Generated by scripts/coverage.py from {data_path}", ""] + table + [""]
    text.append(f"Bar: {BAR:.0f}% of lines and of branches at each level.")
    for level in LEVELS:
        text += ["", f"## {level}: waived"]
        for kind, key, reason in sorted(waived[level]):
            text.append(f"{kind:6s} {key[0]}:{key[1]}  {reason}")
        text += ["", f"## {level}: lines never reached"]
        text += [f"{name}:{line}" for (name, line), count in sorted(lines[level].items()) if count == 0]
        text += ["", f"## {level}: branches never taken"]
        text += [f"{name}:{line} column {column} {kind}"
                 for (name, line, column, kind), count in sorted(branches[level].items()) if count == 0]
    with open(out_path, "w") as handle:
        handle.write("\n".join(text) + "\n")

    print("\n".join(table))
    print(f"{'PASS' if verdict == 0 else 'FAIL'}: bar {BAR:.0f}%, report in {out_path}")
    return verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("sources")
    command.add_argument("design")
    command.add_argument("config")
    command = commands.add_parser("run")
    command.add_argument("design")
    command.add_argument("bench")
    command.add_argument("out")
    command.add_argument("--jobs", type=int, default=4)
    command.add_argument("--timeout", type=int, default=300)
    command = commands.add_parser("report")
    command.add_argument("design")
    command.add_argument("data")
    command.add_argument("--waivers", required=True)
    command.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if args.command == "sources":
            print("\n".join(sources(args.design, args.config)))
            return 0
        if args.command == "run":
            return run_all(args.design, args.bench, args.out, args.jobs, args.timeout)
        return report(args.design, args.data, args.waivers, args.out)
    except InputError as error:
        print(f"coverage.py: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
