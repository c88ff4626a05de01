#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : scan shift simulation through every chain
# ----------------------------------------------------------------------------

import argparse
import os
import random
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
MODEL_DIR = ROOT / "tb/models"
BUILD = ROOT / "build/scan"

CLOCK_PORTS = ("clk", "reg_clk")
HELD_HIGH = ("scan_en", "scan_mode")
FILL_MARGIN = 128

# Cells that may sit on a chain: role, input pin, output pin, inversion.
# Only the scan flops add a cycle. A DLL lockup latch is transparent while
# CLK is low, so it passes the value launched at the rising edge within the
# same cycle and is counted apart from the length.
CHAIN_CELLS = (
    (re.compile(r"SDFH"), "flop", "SI", "QN", True),
    (re.compile(r"DLL"), "latch", "D", "Q", False),
    (re.compile(r"(BUF|HB)"), "buffer", "A", "Y", False),
    (re.compile(r"INV"), "buffer", "A", "Y", True),
)
SCAN_FLOP = re.compile(r"SDF")
PLAIN_FLOP = re.compile(r"DFF")
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|FILLCELL|DECAP)")

CONSTANT_ZERO = ("", 0)
CONSTANT_ONE = ("", 1)


class CheckError(Exception):
    pass


def log(message):
    print(message, flush=True)


def run_tool(command, log_path, timeout, what):
    with open(log_path, "w") as log_file:
        process = subprocess.Popen(command, stdout=log_file, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{what} timed out after {timeout} s, see {log_path}")
    if status != 0:
        tail = log_path.read_text(errors="replace").splitlines()[-20:]
        print("\n".join(tail))
        raise CheckError(f"{what} failed with status {status}, see {log_path}")


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def build_cell_models(timeout):
    models = BUILD / "models"
    unpacked = models / "liberty"
    unpacked.mkdir(parents=True, exist_ok=True)

    sources = []
    for threshold in ("L", "R", "SL"):
        sources += sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_*_{threshold}VT_TT_*.lib*"))
    if not sources:
        raise CheckError(f"no Liberty files under {LIBERTY_DIR}")

    copies = []
    for source in sources:
        copy = unpacked / source.name.removesuffix(".gz")
        if not copy.exists() or copy.stat().st_mtime < source.stat().st_mtime:
            if source.suffix == ".gz":
                subprocess.run(f"gunzip -c '{source}' > '{copy}'", shell=True, check=True)
            else:
                copy.write_bytes(source.read_bytes())
        copies.append(copy)

    # Clock gates carry a statetable that read_liberty cannot turn into logic,
    # so they are skipped here and the testbench model is used instead.
    cells = models / "cells.v"
    script = "".join(f"read_liberty -overwrite -ignore_miss_func {copy}; " for copy in copies)
    script += f"opt_clean -purge; write_verilog -noattr {cells}"
    run_tool(["yosys", "-q", "-p", script], models / "yosys.log", timeout, "yosys read_liberty")
    return [cells] + sorted(MODEL_DIR.glob("*.sv"))


def read_model_ports(paths):
    declaration = re.compile(
        r"\b(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([A-Za-z_]\w*)")
    ports = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", path.read_text())
        for body in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for match in declaration.finditer(body.group(2)):
                width = None
                if match.group(2) is not None:
                    width = (int(match.group(2)), int(match.group(3)))
                pins[match.group(4)] = (match.group(1), width)
            ports[body.group(1)] = pins
    return ports


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


def plain_name(token):
    return token[1:] if token.startswith("\\") else token


def split_top_level(tokens, separator):
    parts = [[]]
    depth = 0
    for token in tokens:
        if token in "({[":
            depth += 1
        elif token in ")}]":
            depth -= 1
        if token == separator and depth == 0:
            parts.append([])
        else:
            parts[-1].append(token)
    return parts


def constant_bits(token):
    size, value = token.split("'")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value.lstrip("sS")[0].lower()]
    digits = value.lstrip("sS")[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise CheckError(f"unknown constant {token} in a connection")
    number = int(digits, base)
    width = int(size) if size else 32
    return [CONSTANT_ONE if number >> index & 1 else CONSTANT_ZERO
            for index in range(width - 1, -1, -1)]


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.driver = None

    def add_statement(self, words):
        head = words[0]
        if head in DECLARATIONS:
            rest = words[1:]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for word in rest:
                if word == ",":
                    continue
                name = plain_name(word)
                self.ranges[name] = width
                if head in ("input", "output", "inout"):
                    self.ports[name] = head
        elif head == "assign":
            left, right = split_top_level(words[1:], "=")
            self.assigns.append((left, right))
        else:
            position = 1
            if words[position] == "#":
                depth = 0
                while True:
                    position += 1
                    depth += {"(": 1, ")": -1}.get(words[position], 0)
                    if depth == 0:
                        break
                position += 1
            name = plain_name(words[position])
            connections = {}
            for part in split_top_level(words[position + 2:-1], ","):
                if not part:
                    continue
                if part[0] != ".":
                    raise CheckError(f"{self.path}: instance {name} connects by position")
                connections[part[1]] = part[3:-1]
            self.instances[name] = (head, connections)

    def declared_bits(self, name):
        width = self.ranges.get(name)
        if width is None:
            return [(name, None)]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def bits(self, expression):
        if not expression:
            return []
        if expression[0] == "{":
            inner = expression[1:-1]
            if inner[0].isdigit() and inner[1] == "{":
                return self.bits(inner[1:]) * int(inner[0])
            result = []
            for part in split_top_level(inner, ","):
                result += self.bits(part)
            return result
        if "'" in expression[0]:
            return constant_bits(expression[0])
        name = plain_name(expression[0])
        if len(expression) == 1:
            return self.declared_bits(name)
        if expression[3] == "]":
            return [(name, int(expression[2]))]
        msb, lsb = int(expression[2]), int(expression[4])
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


def read_netlist(path, modules):
    try:
        parse_modules(path, modules)
    except (IndexError, KeyError, ValueError) as error:
        raise CheckError(f"{path} cannot be read as a netlist ({error!r})")


def parse_modules(path, modules):
    tokens = TOKEN.findall(COMMENT.sub(" ", path.read_text()))
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        name = plain_name(tokens[position + 1])
        if name in modules:
            raise CheckError(f"module {name} is defined in {modules[name].path} and {path}")
        module = Module(name, path)
        position = tokens.index(";", position) + 1
        words = []
        while tokens[position] != "endmodule":
            if tokens[position] == ";":
                module.add_statement(words)
                words = []
            else:
                words.append(tokens[position])
            position += 1
        modules[name] = module
        position += 1


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

class Library:
    def __init__(self, modules, model_ports):
        self.modules = modules
        self.model_ports = model_ports
        self.traces = {}
        self.counts = {}

    def pins(self, master):
        if master in self.modules:
            module = self.modules[master]
            return {port: (direction, module.ranges.get(port))
                    for port, direction in module.ports.items()}
        if master in self.model_ports:
            return self.model_ports[master]
        if PHYSICAL_ONLY.match(master):
            return {}
        raise CheckError(f"no model or netlist for cell {master}")

    def driver_map(self, module):
        if module.driver is not None:
            return module.driver
        driver = {}
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in module.declared_bits(port):
                    driver[bit] = ("port", bit)
        for name, (master, connections) in module.instances.items():
            pins = self.pins(master)
            for pin, expression in connections.items():
                if pin not in pins:
                    raise CheckError(f"{module.name}: {master} {name} has no pin {pin}")
                direction, width = pins[pin]
                if direction != "output":
                    continue
                if width is None:
                    indexes = [None]
                else:
                    msb, lsb = width
                    step = -1 if msb >= lsb else 1
                    indexes = list(range(msb, lsb + step, step))
                for index, bit in zip(indexes, module.bits(expression)):
                    driver[bit] = ("pin", name, pin, index)
        for left, right in module.assigns:
            for bit, source in zip(module.bits(left), module.bits(right)):
                driver[bit] = ("assign", source)
        module.driver = driver
        return driver

    def connection_bit(self, module, instance, pin, index):
        master, connections = module.instances[instance]
        if pin not in connections or not connections[pin]:
            raise CheckError(f"{module.name}: pin {pin} of {instance} is open")
        bits = module.bits(connections[pin])
        width = self.pins(master)[pin][1]
        if width is None:
            return bits[0]
        msb, lsb = width
        offset = msb - index if msb >= lsb else index - msb
        return bits[offset]

    def trace(self, module, start):
        key = (module.name, start)
        if key in self.traces:
            return self.traces[key]
        driver = self.driver_map(module)
        flops = []
        latches = 0
        inverted = False
        net = start
        for _ in range(len(module.instances) + len(module.assigns) + 2):
            if net[0] == "":
                raise CheckError(f"{module.name}: chain tied to constant {net[1]} "
                                 f"after {len(flops)} flops")
            source = driver.get(net)
            if source is None:
                raise CheckError(f"{module.name}: net {format_bit(net)} has no driver")
            if source[0] == "port":
                result = (net, flops, latches, inverted)
                self.traces[key] = result
                return result
            if source[0] == "assign":
                net = source[1]
                continue

            _, instance, pin, index = source
            master = module.instances[instance][0]
            if master in self.modules:
                end, inner_flops, inner_latches, inner_inverted = self.trace(
                    self.modules[master], (pin, index))
                flops += [f"{instance}/{flop}" for flop in inner_flops]
                latches += inner_latches
                inverted ^= inner_inverted
                net = self.connection_bit(module, instance, end[0], end[1])
                continue

            for pattern, role, input_pin, output_pin, inverts in CHAIN_CELLS:
                if pattern.match(master):
                    break
            else:
                raise CheckError(f"{module.name}: {master} {instance} drives the chain "
                                 f"at {format_bit(net)}")
            if pin != output_pin:
                raise CheckError(f"{module.name}: chain leaves {instance} through {pin}")
            if role == "flop":
                flops.append(instance)
            elif role == "latch":
                latches += 1
            inverted ^= inverts
            net = self.connection_bit(module, instance, input_pin, None)
        raise CheckError(f"{module.name}: chain through {format_bit(start)} loops")

    def count(self, module, pattern):
        key = (module.name, pattern.pattern)
        if key not in self.counts:
            total = 0
            for master, _ in module.instances.values():
                if master in self.modules:
                    total += self.count(self.modules[master], pattern)
                elif pattern.match(master):
                    total += 1
            self.counts[key] = total
        return self.counts[key]


def format_bit(bit):
    name, index = bit
    if name == "":
        return f"1'b{index}"
    return name if index is None else f"{name}[{index}]"


# ----------------------------------------------------------------------------
# Testbench and simulation
# ----------------------------------------------------------------------------

def write_dut_wrapper(path, top, chains):
    lines = [
        "module scan_dut (",
        "  input  logic clock,",
        f"  input  logic [{chains - 1}:0] scan_in,",
        f"  output logic [{chains - 1}:0] scan_out",
        ");",
        "",
        f"  {top.name} dut (",
    ]
    connections = []
    for port, direction in top.ports.items():
        if port in CLOCK_PORTS:
            value = "clock"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif port in HELD_HIGH or (direction == "input" and port.startswith("rst")):
            value = "'1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port} ({value})")
    lines += [",\n".join(connections), "  );", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def write_stub_models(path, modules, model_ports):
    used = {master for module in modules.values()
            for master, _ in module.instances.values()}
    lines = []
    for master in sorted(used - set(modules) - set(model_ports)):
        if not PHYSICAL_ONLY.match(master):
            raise CheckError(f"no model for cell {master}")
        lines.append(f"module {master};\nendmodule\n")
    path.write_text("\n".join(lines))


def simulate(work, sources, top, modules, cycles, timeout):
    chains = len(top.declared_bits("scan_in"))
    wrapper = work / "scan_dut.sv"
    write_dut_wrapper(wrapper, top, chains)

    command = [
        "verilator", "--binary", "--timing", "-j", "3", "--threads", "1",
        "--timescale", "1ps/1ps", "--top-module", "scan_shift_tb", f"-GCHAINS={chains}",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
        "--Mdir", str(work / "obj"), "-o", "Vscan_shift_tb",
    ]

    # The C++ is compiled without optimization. That cuts its compile time
    # for the lane from about 140 s to 40 s, and the shift still takes seconds.
    command += ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]

    # The lane is built once as a hierarchical block for the top, because a
    # build with the lane merely kept out of inlining ran for over ten minutes.
    blocks = [name for name in modules if name != top.name]
    if blocks:
        config = work / "scan.vlt"
        config.write_text("`verilator_config\n" + "".join(
            f'hier_block -module "{name}"\n' for name in blocks))
        command += ["--hierarchical", str(config)]

    command += [str(source) for source in sources]
    command += [str(wrapper), str(ROOT / "tests/scan/scan_shift_tb.sv")]
    started = time.time()
    run_tool(command, work / "build.log", timeout, "verilator build")
    build_time = time.time() - started

    generator = random.Random(20260)
    pattern = [generator.getrandbits(chains) for _ in range(cycles)]
    digits = (chains + 3) // 4
    (work / "pattern.hex").write_text("".join(f"{word:0{digits}x}\n" for word in pattern))

    started = time.time()
    run_tool([str(work / "obj/Vscan_shift_tb"), f"+cycles={cycles}",
              f"+pattern={work / 'pattern.hex'}", f"+out={work / 'scan_out.hex'}"],
             work / "sim.log", timeout, "simulation")
    sim_time = time.time() - started
    if "SCAN_DONE" not in (work / "sim.log").read_text():
        raise CheckError(f"simulation ended early, see {work / 'sim.log'}")

    captured = [int(line, 16) for line in (work / "scan_out.hex").read_text().split()]
    if len(captured) != cycles:
        raise CheckError(f"{len(captured)} of {cycles} cycles captured")
    return pattern, captured, build_time, sim_time


# ----------------------------------------------------------------------------
# Lag search
# ----------------------------------------------------------------------------

def chain_stream(words, chain):
    return int("".join(str(word >> chain & 1) for word in reversed(words)), 2)


def fitting_lags(sent, received, cycles):
    fits = []
    for lag in range(cycles // 2 + 1):
        mask = (1 << (cycles - lag)) - 1
        difference = ((received >> lag) ^ sent) & mask
        if difference == 0:
            fits.append((lag, False))
        elif difference == mask:
            fits.append((lag, True))
    return fits


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def netlist_from_odb(odb, work, timeout):
    netlist = work / f"{odb.parent.name}_{odb.stem}.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    run_tool(["openroad", "-exit", "-no_init", "-threads", "1", str(script)],
             work / "write_netlist.log", timeout, "openroad write_verilog")
    return netlist


def check(netlist, top_name, lane, work, timeout):
    work.mkdir(parents=True, exist_ok=True)
    for path in (netlist, lane):
        if path is not None and not path.is_file():
            raise CheckError(f"missing file {path}")

    started = time.time()
    files = []
    for path in (lane, netlist):
        if path is None:
            continue
        if path.suffix == ".odb":
            path = netlist_from_odb(path, work, timeout)
        files.append(path)

    model_files = build_cell_models(timeout)
    model_ports = read_model_ports(model_files)
    modules = {}
    for path in files:
        read_netlist(path, modules)
    if top_name not in modules:
        raise CheckError(f"module {top_name} is not in {', '.join(map(str, files))}")
    top = modules[top_name]
    for port in ("scan_in", "scan_out") + HELD_HIGH:
        if port not in top.ports:
            raise CheckError(f"{top_name} has no port {port}")
    stubs = work / "physical_cells.v"
    write_stub_models(stubs, modules, model_ports)
    prepare_time = time.time() - started

    # Trace
    library = Library(modules, model_ports)
    scan_outputs = top.declared_bits("scan_out")[::-1]
    scan_inputs = top.declared_bits("scan_in")[::-1]
    traces = []
    for chain, output in enumerate(scan_outputs):
        try:
            end, flops, latches, inverted = library.trace(top, output)
            if end != scan_inputs[chain]:
                raise CheckError(f"chain ends at {format_bit(end)}")
            traces.append((flops, latches, inverted, None))
        except CheckError as error:
            traces.append((None, 0, False, str(error)))
    on_chains = [flop for flops, _, _, _ in traces if flops for flop in flops]
    total = library.count(top, SCAN_FLOP)
    unscanned = library.count(top, PLAIN_FLOP)
    longest = max([len(flops) for flops, _, _, _ in traces if flops] + [-(-total // len(traces))])

    # Simulate
    cycles = 2 * (longest + FILL_MARGIN)
    sources = model_files + [stubs] + files
    pattern, captured, build_time, sim_time = simulate(work, sources, top, modules, cycles, timeout)

    # Compare
    failures = 0
    log(f"{'chain':<6} {'traced':>7} {'latches':>8} {'lag':>7} {'polarity':<9} result")
    for chain, (flops, latches, inverted, problem) in enumerate(traces):
        sent = chain_stream(pattern, chain)
        fits = fitting_lags(sent, chain_stream(captured, chain), cycles)
        length = "-" if flops is None else str(len(flops))
        lag = " ".join(str(fit[0]) for fit in fits) or "none"
        polarity = " ".join("inverted" if fit[1] else "true" for fit in fits) or "-"
        reasons = []
        if problem:
            reasons.append(f"trace: {problem}")
        if not fits:
            reasons.append("no lag fits every bit after the fill")
            for other in range(len(traces)):
                if other != chain and fitting_lags(chain_stream(pattern, other),
                                                   chain_stream(captured, chain), cycles):
                    reasons.append(f"output follows scan_in[{other}]")
        elif len(fits) > 1:
            reasons.append("more than one lag fits")
        elif flops is not None and fits[0] != (len(flops), inverted):
            reasons.append(f"netlist gives lag {len(flops)}, "
                           f"{'inverted' if inverted else 'true'}")
        result = "PASS" if not reasons else "FAIL " + "; ".join(reasons)
        failures += bool(reasons)
        log(f"{chain:<6} {length:>7} {latches:>8} {lag:>7} {polarity:<9} {result}")

    if len(on_chains) != len(set(on_chains)):
        log(f"ERROR {len(on_chains) - len(set(on_chains))} flops sit on more than one chain")
        failures += 1
    if unscanned:
        log(f"ERROR {unscanned} flops have no scan input")
        failures += 1
    if all(problem is None for _, _, _, problem in traces) and len(set(on_chains)) != total:
        log(f"ERROR {total - len(set(on_chains))} of {total} scan flops are on no chain")
        failures += 1

    log(f"NOTE {total} scan flops, {cycles} shift cycles, preparation {prepare_time:.0f} s, "
        f"build {build_time:.0f} s, simulation {sim_time:.1f} s")
    return failures == 0, traces, files[-1]


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def break_scan_input(netlist, flop, broken):
    text = netlist.read_text()
    name = "\\" + flop + " " if re.search(r"[^\w$]", flop) else flop
    match = re.search(re.escape(name) + r"\s*\(", text)
    if match is None:
        raise CheckError(f"instance {flop} not found in {netlist}")
    end = text.index(";", match.end())
    statement, count = re.subn(r"\.SI\s*\([^)]*\)", ".SI(1'b0)", text[match.end():end])
    if count != 1:
        raise CheckError(f"instance {flop} has {count} SI pins")
    broken.write_text(text[:match.end()] + statement + text[end:])


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a netlist or database.")
    parser.add_argument("netlist", type=Path, help="netlist (.v) or database (.odb)")
    parser.add_argument("top", help="top module, dftp_lane or dftp_top")
    parser.add_argument("--lane", type=Path, help="lane netlist or database, for the top")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    parser.add_argument("--self-test", action="store_true",
                        help="also confirm that a chain with one SI tied low fails")
    arguments = parser.parse_args()

    lane = arguments.lane and arguments.lane.resolve()
    work = BUILD / f"{arguments.top}_{arguments.netlist.stem}"
    try:
        passed, traces, netlist = check(arguments.netlist.resolve(), arguments.top, lane, work,
                                        arguments.timeout)
    except CheckError as error:
        log(f"ERROR {error}")
        log(f"SCAN_FAIL {arguments.top}")
        return 1
    log(f"SCAN_{'PASS' if passed else 'FAIL'} {arguments.top}")
    if not arguments.self_test:
        return 0 if passed else 1

    # Self-test
    own_flops = [flop for flop in traces[0][0] or [] if "/" not in flop]
    if not own_flops:
        log("SELF_TEST_FAIL chain 0 has no flop of its own to break")
        return 1
    flop = own_flops[len(own_flops) // 2]
    work = BUILD / f"{work.name}_self_test"
    work.mkdir(parents=True, exist_ok=True)
    broken = work / f"{arguments.top}_si_tied.v"
    log(f"NOTE self-test ties SI of {flop} low")
    try:
        break_scan_input(netlist, flop, broken)
        broken_passed, _, _ = check(broken, arguments.top, lane, work, arguments.timeout)
    except CheckError as error:
        log(f"ERROR {error}")
        log("SELF_TEST_FAIL broken netlist could not be checked")
        return 1
    if broken_passed:
        log("SELF_TEST_FAIL broken netlist passed")
        return 1
    log("SELF_TEST_PASS broken netlist rejected")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
