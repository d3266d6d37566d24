#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
KIT_FILES = [
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
CHAINS = {"tile": 2, "slice": 37}
TOPS = {"tile": "cdeq_tile", "slice": "cdeq_slice"}

# Verilator reads no primitive tables, so each table the cells use becomes a module of the same
# function. The flop has no clock-to-output delay, because Verilator settles the whole clock
# tree before it updates any flop.
PRIMITIVES = """
module altos_dff (q, v, clk, d, xcr);
  output reg q;
  input v, clk, d, xcr;
  always @(posedge clk)
    q <= d;
endmodule

module altos_dff_err (q, clk, d);
  output q;
  input clk, d;
  assign q = 1'b0;
endmodule

module altos_latch (q, v, clk, d);
  output reg q;
  input v, clk, d;
  always @(clk or d)
    if (clk)
      q = d;
endmodule
"""


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def say(message, script="scan_shift"):
    print(f"{script}: {message}", flush=True)


# Kit cell models

def kit_modules():
    """Every module and primitive of the kit's RVT models, by name."""
    modules = {}
    primitives = {}
    for name in KIT_FILES:
        path = os.path.join(KIT_MODELS, name)
        if not os.path.isfile(path):
            fail(f"no kit model file {path}")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
    return modules, primitives


def cell_model(text, simulator, clock_to_output):
    """One kit module made readable without timing checks."""

    # Drop the timing block, which also drove the delayed copies of the inputs
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    header = re.match(r"module\s+\w+\s*\(([^)]*)\)", text)
    ports = header.group(1).replace(" ", "").split(",") if header else []
    delayed = sorted(set(re.findall(r"\bdelayed_(\w+)", text)) & set(ports))
    if delayed:
        if "\t// Function\n" not in text:
            fail("a kit model with delayed inputs has no function section")
        assigns = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
        text = text.replace("\t// Function\n", assigns + "\n\t// Function\n", 1)

    # Name the primitive instances, which Verilator builds as modules
    if simulator == "verilator":
        count = iter(range(1000))
        text = re.sub(r"^(\s*)(altos_\w+)\s*\(", lambda match: f"{match.group(1)}{match.group(2)} u_{match.group(2)}_{next(count)} (",
                      text, flags=re.M)

    # Delay the flop outputs, so that a clock tree of zero-delay buffers cannot race the data
    if simulator == "icarus" and clock_to_output and re.search(r"\baltos_dff\b", text):
        text = re.sub(r"\bbuf\s*\(\s*(QN?)\s*,", rf"buf #({clock_to_output}) (\1,", text)
    return text


def build_cells(cells, path, simulator="verilator", clock_to_output=None):
    """Write models of the named cells, renamed from RVT to each flavor."""
    modules, primitives = kit_modules()
    pieces = ["`timescale 1ns/10ps\n"]
    used_primitives = set()
    missing = []
    for cell in sorted(cells):
        match = re.match(r"(\w+_ASAP7_75t_)(R|L|SL)$", cell)
        source = match.group(1) + "R" if match else None
        if source not in modules:
            missing.append(cell)
            continue
        text = cell_model(modules[source], simulator, clock_to_output)
        text = re.sub(r"^module\s+\w+", f"module {cell}", text, count=1, flags=re.M)
        pieces.append(text + "\n")
        used_primitives.update(name for name in primitives if re.search(rf"\b{name}\b", text))
    if missing:
        fail(f"no kit model for {len(missing)} cells: {' '.join(missing[:8])}")
    if simulator == "verilator":
        known = {"altos_dff", "altos_dff_err", "altos_latch"}
        if used_primitives - known:
            fail(f"no stand-in for kit primitives {' '.join(sorted(used_primitives - known))}")
        pieces.append(PRIMITIVES)
    else:
        pieces.extend(primitives[name] + "\n" for name in sorted(used_primitives))
    with open(path, "w") as handle:
        handle.write("".join(pieces))
    return path


# Structural netlist

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, other = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("punct", other)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def parse_netlist(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no netlist {path}")
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        position = 0

        def take():
            nonlocal position
            position += 1
            return stream[position - 1]

        def peek():
            return stream[position] if position < len(stream) else ("end", "")

        def expression():
            """A net expression as a list of bit names, most significant first."""
            kind, value = take()
            if (kind, value) == ("punct", "{"):
                bits = []
                while True:
                    bits.extend(expression())
                    kind, value = take()
                    if value == "}":
                        return bits
                    if value != ",":
                        fail(f"{path}: unparsed concatenation near '{value}'")
            if kind == "const":
                width, digits = value.split("'")
                base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
                number = int(digits[1:].replace("_", ""), base)
                return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
            if kind != "name":
                fail(f"{path}: unparsed net expression near '{value}'")
            if peek() == ("punct", "["):
                take()
                high = int(take()[1])
                low = high
                if peek() == ("punct", ":"):
                    take()
                    low = int(take()[1])
                take()
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            if current is not None and current.widths.get(value):
                high, low = current.widths[value]
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            return [value]

        current = None
        while position < len(stream):
            kind, value = take()
            if value == "module":
                current = Module(take()[1])
                modules[current.name] = current
                while take()[1] != ";":
                    pass
            elif value == "endmodule":
                current = None
            elif value in ("input", "output", "inout", "wire"):
                width = None
                if peek() == ("punct", "["):
                    take()
                    high = int(take()[1])
                    take()
                    low = int(take()[1])
                    take()
                    width = (high, low)
                while True:
                    name = take()[1]
                    current.widths[name] = width
                    if value != "wire":
                        current.ports[name] = (value, width)
                    if take()[1] == ";":
                        break
            elif value == "assign":
                left = expression()
                take()
                right = expression()
                take()
                current.aliases.extend(zip(left, right))
            elif kind == "name" and current is not None:
                cell = value
                instance = take()[1]
                if take()[1] != "(":
                    fail(f"{path}: unparsed statement at {cell} {instance}")
                pins = {}
                while True:
                    token = take()
                    if token[1] == ")":
                        break
                    if token[1] == ",":
                        continue
                    if token[1] != ".":
                        fail(f"{path}: unparsed connection in {instance}")
                    pin = take()[1]
                    take()
                    bits = [] if peek() == ("punct", ")") else expression()
                    take()
                    pins[pin] = bits
                if take()[1] != ";":
                    fail(f"{path}: missing ';' after {instance}")
                current.instances.append((cell, instance, pins))
            elif current is not None:
                fail(f"{path}: unparsed text near '{value}'")
    return modules


def port_bits(module, name):
    direction, width = module.ports[name]
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


class Connectivity:
    """Loads of every net of one module, with assigns merged."""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.parent[self.find(left)] = self.find(right)
        self.loads = {}
        for cell, instance, pins in module.instances:
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    self.loads.setdefault(self.find(bit), []).append((cell, instance, pin, index, len(bits)))
        self.outputs = {}
        for name, (direction, width) in module.ports.items():
            if direction == "output":
                for bit in port_bits(module, name):
                    self.outputs.setdefault(self.find(bit), []).append(bit)
        self.pins = {instance: pins for cell, instance, pins in module.instances}

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net


BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_(R|L|SL)$")


def next_elements(connectivity, net, hierarchy):
    """Scan elements that a net reaches through buffers and inverters, with the inversions on the way."""
    found = []
    queue = [(connectivity.find(net), 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in connectivity.outputs.get(net, []):
            if port.startswith("scan_out"):
                found.append(("port", port, inversions))
        for cell, instance, pin, index, width in connectivity.loads.get(net, []):
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif cell in hierarchy and pin.startswith("scan_in"):
                bit = f"{pin}[{width - 1 - index}]" if width > 1 or hierarchy[cell].ports[pin][1] else pin
                found.append(("block", (cell, instance, bit), inversions))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                output = connectivity.pins[instance].get("Y", [])
                if output:
                    queue.append((connectivity.find(output[0]), inversions + (1 if INVERTER.match(cell) else 0)))
    return found


def pin_net(connectivity, instance, cell, pin_bit, hierarchy):
    """Net on one bit of an instance pin, given as name or name[bit]."""
    match = re.match(r"(\w+)\[(\d+)\]$", pin_bit)
    pins = connectivity.pins[instance]
    if not match:
        bits = pins.get(pin_bit, [])
        return bits[0] if bits else None
    name, bit = match.group(1), int(match.group(2))
    bits = pins.get(name, [])
    high, low = hierarchy[cell].ports[name][1]
    index = high - bit if high >= low else bit - high
    return bits[index] if 0 <= index < len(bits) else None


def trace_chain(modules, module_name, scan_in, cache):
    """Length, inversions and end port of the chain that starts at a scan input port bit."""
    key = (module_name, scan_in)
    if key in cache:
        return cache[key]
    module = modules[module_name]
    connectivity = cache.setdefault(("connectivity", module_name), Connectivity(module))
    hierarchy = {name: value for name, value in modules.items() if name != module_name}
    net = scan_in
    length = 0
    inversions = 0
    visited = set()
    while True:
        found = next_elements(connectivity, net, hierarchy)
        if not found and length == 0:
            fail(f"{module_name} {scan_in} reaches no scan flop, so its chain is not stitched")
        if len(found) != 1:
            targets = ", ".join(str(item[1]) for item in found[:4]) or "nothing"
            fail(f"{module_name} chain from {scan_in} breaks after {length} flops: it reaches {targets}")
        kind, target, inverted = found[0]
        inversions += inverted
        if kind == "port":
            result = (length, inversions % 2, target)
            cache[key] = result
            return result
        if kind == "flop":
            if target in visited:
                fail(f"{module_name} chain from {scan_in} loops at {target}")
            visited.add(target)
            length += 1
            inversions += 1
            output = connectivity.pins[target].get("QN") or connectivity.pins[target].get("Q")
            if not output:
                fail(f"{module_name} chain from {scan_in} ends at {target}, whose output is open")
            net = output[0]
        else:
            cell, instance, pin_bit = target
            inner_length, inner_inversions, inner_end = trace_chain(modules, cell, pin_bit, cache)
            length += inner_length
            inversions += inner_inversions
            net = pin_net(connectivity, instance, cell, inner_end, hierarchy)
            if net is None:
                fail(f"{module_name} chain from {scan_in} leaves {instance} at {inner_end}, which is open")


# Simulation

def run(command, log, timeout, what, script="scan_shift"):
    say(f"{what} (log {os.path.relpath(log, PROJECT)})", script)
    start = time.time()
    try:
        with open(log, "w") as handle:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=PROJECT,
                                       start_new_session=True)
    except FileNotFoundError:
        fail(f"{what}: the tool {command[0]} is not installed")
    # Stop the compilers that the tool started as well, on a time-out or when this script is stopped
    try:
        returncode = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{what} timed out after {timeout} s")
    finally:
        if process.poll() is None:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
    seconds = time.time() - start
    if returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{what} failed with exit code {returncode}")
    say(f"{what} done in {seconds:.0f} s", script)
    return seconds


def write_netlist(database, path, work, timeout):
    """Write a Verilog netlist from a database."""
    if not os.path.isfile(database):
        fail(f"no database {database}")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{os.path.abspath(database)}}}\nwrite_verilog {{{os.path.abspath(path)}}}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
        path + ".log", timeout, f"netlist from {os.path.relpath(database, PROJECT)}")
    return path


def netlist_of(source, name, work, timeout):
    if source.endswith(".odb"):
        return write_netlist(source, os.path.join(work, f"{name}.v"), work, timeout)
    if not os.path.isfile(source):
        fail(f"no netlist {source}")
    return source


def rename_instances(source, path):
    """Copy a netlist, renaming each instance that shares its name with a net.

    OpenROAD names a repair buffer and its output net alike, which Verilator refuses."""
    with open(source) as handle:
        text = handle.read()
    nets = set(re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?\\?(\S+?)\s*;", text, re.M))
    renamed = 0

    def rename(match):
        nonlocal renamed
        escaped, name = match.group(2), match.group(3)
        if name not in nets:
            return match.group(0)
        renamed += 1
        return f"{match.group(1)}{escaped}{name}_instance{' ' if escaped else ''}{match.group(4)}"

    text = re.sub(r"^(\s+\w+\s+)(\\?)([^\s(]+)(\s*\()", rename, text, flags=re.M)
    with open(path, "w") as handle:
        handle.write(text)
    return renamed


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--level", choices=sorted(CHAINS), required=True)
    parser.add_argument("--netlist", required=True, help="netlist (.v) or routed database (.odb) of the level")
    parser.add_argument("--tile-netlist", help="tile netlist or database, for the slice")
    parser.add_argument("--work", default=os.path.join(PROJECT, "build/checks/scan_shift"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--optimize", default="-O0", help="C++ optimization of the model")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    start = time.time()
    tools = ["verilator"]
    if any(path and path.endswith(".odb") for path in (arguments.netlist, arguments.tile_netlist)):
        tools.append("openroad")
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    work = os.path.join(os.path.abspath(arguments.work), arguments.level)
    os.makedirs(work, exist_ok=True)
    top = TOPS[arguments.level]

    # Collect the netlists
    sources = [netlist_of(arguments.netlist, top, work, arguments.timeout)]
    if arguments.level == "slice":
        if not arguments.tile_netlist:
            fail("the slice needs --tile-netlist")
        sources.append(netlist_of(arguments.tile_netlist, "cdeq_tile", work, arguments.timeout))
    say(f"reading {', '.join(os.path.relpath(path, PROJECT) for path in sources)}")
    modules = parse_netlist(sources)
    if top not in modules:
        fail(f"no module {top} in the netlists")
    if arguments.level == "slice" and "cdeq_tile" not in modules:
        fail("no module cdeq_tile in the netlists")

    # Trace every chain
    module = modules[top]
    chains = CHAINS[arguments.level]
    for name in ("scan_in", "scan_out"):
        if name not in module.ports or len(port_bits(module, name)) != chains:
            fail(f"{top} has no {chains}-bit {name} port")
    cache = {}
    table = []
    for chain in range(chains):
        length, inverted, end = trace_chain(modules, top, f"scan_in[{chain}]", cache)
        if end != f"scan_out[{chain}]":
            fail(f"chain from scan_in[{chain}] ends at {end}")
        if length == 0:
            fail(f"chain {chain} holds no flop: scan_in[{chain}] reaches scan_out[{chain}] directly")
        table.append((length, inverted))
        say(f"chain {chain}: {length} flops, {'inverting' if inverted else 'not inverting'}")
    flops = sum(1 for cell, instance, pins in module.instances if SCAN_FLOP.match(cell))
    say(f"{chains} chains, {sum(length for length, inverted in table)} flops in them in all")
    chain_file = os.path.join(work, "chains.txt")
    with open(chain_file, "w") as handle:
        handle.writelines(f"{length} {inverted}\n" for length, inverted in table)

    # Build the kit cell models that the netlists use
    cells = set()
    for module_name in modules:
        for cell, instance, pins in modules[module_name].instances:
            if cell not in modules:
                cells.add(cell)
    cell_file = build_cells(cells, os.path.join(work, "kit_cells.v"))
    say(f"{len(cells)} kit cells modeled from the platform's RVT models in {os.path.relpath(cell_file, PROJECT)}")

    # Copy the netlists for Verilator
    simulated = []
    for source in sources:
        path = os.path.join(work, "sim_" + os.path.basename(source))
        renamed = rename_instances(source, path)
        say(f"{os.path.basename(source)}: {renamed} instances renamed apart from their nets")
        simulated.append(path)

    # Build and run the bench
    bench = os.path.join(PROJECT, "tb/cdeq_scan_shift_tb.sv")
    defines = ["+define+CDEQ_SCAN_SLICE"] if arguments.level == "slice" else []
    binary_dir = os.path.join(work, "obj")

    # Keep the tile one module, so that its 16 copies share one model
    config = os.path.join(work, "no_inline.vlt")
    with open(config, "w") as handle:
        handle.write("`verilator_config\nno_inline -module \"cdeq_tile\"\n")
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-MAKEFLAGS", f"OPT_FAST={arguments.optimize} OPT_SLOW=-O0",
             "--top-module", "cdeq_scan_shift_tb", "--Mdir", binary_dir, "--build-jobs", str(arguments.threads),
             "-o", "scan_shift", *defines, config, cell_file, *simulated, bench]
    build_seconds = run(build, os.path.join(work, "build.log"), arguments.timeout, "verilator build")
    log = os.path.join(work, "run.log")
    run_seconds = run([os.path.join(binary_dir, "scan_shift"), f"+chains={chain_file}"], log,
                      arguments.timeout, "shift simulation")
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith(("chain", "SCAN")):
            print(line)
    if "SCAN PASS" not in (line.strip() for line in lines) or any(line.startswith("SCAN FAIL") for line in lines):
        fail(f"the shift simulation did not pass, see {os.path.relpath(log, PROJECT)}")
    say(f"build {build_seconds:.0f} s, simulation {run_seconds:.0f} s, total {time.time() - start:.0f} s")
    print(f"PASS scan shift {arguments.level}: {chains} chains, {flops} scan flops in {top}")


def stop(number, frame):
    print(f"FAIL {os.path.basename(sys.argv[0])}: stopped by signal {number}", flush=True)
    sys.exit(128 + number)


if __name__ == "__main__":
    signal.signal(signal.SIGTERM, stop)
    try:
        main()
    except CheckError as error:
        print(f"FAIL scan shift: {error}", flush=True)
        sys.exit(1)
    except Exception as error:
        print(f"FAIL scan shift: crashed with {type(error).__name__}: {error}", flush=True)
        sys.exit(1)
