#!/usr/bin/env python3
# Scan shift simulation

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

# Chains of each clock, as the plan assigns them
CHAINS = {
    "tess_tile": {"clk": [0, 1, 2, 3]},
    "tess_top": {"clk": [0, 1, 2, 3, 4, 5], "axi_clk": [6, 7]},
}
TILES = 16
TILE_CHAINS = 4

KEY_BITS = 64
MARGIN = 256

ROOT = Path(__file__).resolve().parent.parent
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)
CLOCK_BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

failures = []


def say(message):
    print(message, flush=True)


def fail(message):
    failures.append(message)
    say(f"FAIL: {message}")


def stop(message):
    say(f"ERROR: {message}")
    say("SCAN FAIL (could not run)")
    sys.exit(1)


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.instances = []
        self.assigns = {}


def expand_ports(direction_tokens):
    """Return the bit names of a declaration's tokens"""
    msb = lsb = None
    names = []
    index = 0
    while index < len(direction_tokens):
        token = direction_tokens[index]
        if token == "[":
            close = direction_tokens.index("]", index)
            msb, lsb = [int(value) for value in "".join(direction_tokens[index + 1:close]).split(":")]
            index = close + 1
            continue
        if token not in (",", "wire", "reg", "logic"):
            names.append(token)
        index += 1
    if msb is None:
        return names
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for name in names for bit in range(msb, lsb + step, step)]


def net_list(tokens):
    """Return the bits of a connection, most significant first"""
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            close = tokens.index("]", index)
            bits.append(f"{token}[{''.join(tokens[index + 2:close])}]")
            index = close + 1
            continue
        bits.append(token)
        index += 1
    return bits


def parse_verilog(path, modules):
    """Read the modules of a structural netlist: ports, cell instances and assigns"""
    text = Path(path).read_text()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    module = None
    statement = []
    for token in tokens:
        if token == "endmodule":
            modules[module.name] = module
            module = None
            statement = []
            continue
        statement.append(token)
        if token != ";":
            continue
        head = statement[0]
        if head == "module":
            module = Module(statement[1])
        elif head in ("input", "output", "inout"):
            bits = expand_ports(statement[1:-1])
            (module.inputs if head == "input" else module.outputs).update(bits)
        elif head == "assign":
            equal = statement.index("=")
            left = net_list(statement[1:equal])
            right = net_list(statement[equal + 1:-1])
            for target, source in zip(left, right):
                module.assigns[target] = source
        elif head not in ("wire", "reg", "supply0", "supply1", "timescale") and module is not None and len(statement) > 3:
            cell, name = statement[0], statement[1].replace("\\", "")
            pins = {}
            index = 3
            while index < len(statement) - 2:
                if statement[index] == ".":
                    pin = statement[index + 1]
                    depth = 0
                    close = index + 2
                    while True:
                        if statement[close] == "(":
                            depth += 1
                        elif statement[close] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        close += 1
                    pins[pin] = net_list(statement[index + 3:close])
                    index = close + 1
                else:
                    index += 1
            module.instances.append((cell, name, pins))
        statement = []
    return modules


def cell_library(path):
    """Return each model's output pins and whether it holds state on a clock edge"""
    outputs = {}
    flops = set()
    current = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*module\s+(\S+?)\s*\(", line)
        if found:
            current = found.group(1)
            outputs[current] = set()
            continue
        found = re.match(r"\s*output\s+(.*);", line)
        if found and current:
            outputs[current].update(name.strip() for name in found.group(1).split(","))
        if current and re.search(r"always\s*@\(\s*(posedge|negedge)", line):
            flops.add(current)
    return outputs, flops


def count_flops(modules, name, outputs, flops, cache):
    """Return the flops of a module by the input port that clocks them, and the flops that are not scan flops"""
    if name in cache:
        return cache[name]
    module = modules[name]
    drivers = {}
    shorted = []
    for cell, instance, pins in module.instances:
        cell_outputs = outputs.get(cell) or (modules[cell].outputs if cell in modules else set())
        for pin, bits in pins.items():
            if pin in cell_outputs or any(bit.startswith(f"{pin}[") for bit in cell_outputs):
                for bit in bits:
                    if bit in drivers:
                        shorted.append((bit, f"{instance}/{pin} and another cell"))
                    drivers[bit] = (cell, pins)
    shorted += [(net, "an assign and a cell") for net in module.assigns if net in drivers]
    for net, what in shorted[:5]:
        fail(f"{name}: net {net.replace(chr(92), '')} has two drivers, {what}")
    if len(shorted) > 5:
        fail(f"{name}: {len(shorted)} nets have two drivers")

    def clock_source(net):
        seen = set()
        while net not in module.inputs:
            if net in seen:
                return f"a loop at {net}"
            seen.add(net)
            if net in module.assigns:
                net = module.assigns[net]
                continue
            if net not in drivers:
                return f"undriven net {net}"
            cell, pins = drivers[net]
            if CLOCK_BUFFER.match(cell):
                net = pins["A"][0]
            elif CLOCK_GATE.match(cell):
                net = pins["CLK"][0]
            else:
                return f"{cell} output {net}"
        return net.lstrip("\\")

    by_clock = {}
    plain = 0
    for cell, instance, pins in module.instances:
        if cell in flops:
            source = clock_source(pins["CLK"][0])
            by_clock[source] = by_clock.get(source, 0) + 1
            if not cell.startswith("SDFH"):
                plain += 1
        elif cell in modules:
            inner, inner_plain = count_flops(modules, cell, outputs, flops, cache)
            plain += inner_plain
            for port, count in inner.items():
                if port in pins:
                    source = clock_source(pins[port][0])
                else:
                    source = f"{cell} port {port}"
                by_clock[source] = by_clock.get(source, 0) + count
    cache[name] = (by_clock, plain)
    return cache[name]


def read_records(path):
    """Return the flops that stitching recorded, by chain, and those without a record"""
    chains = {}
    unrecorded = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        chain, position, master, name = line.split(maxsplit=3)
        if chain == "-" or position == "-":
            unrecorded.append(name)
            continue
        chains.setdefault(int(chain), []).append((int(position), name))
    return chains, unrecorded


def check_records(design, records, netlist_flops):
    """Check that every chain's positions run from 0 without a gap and that every flop of the netlist has a record"""
    chains, unrecorded = records
    lengths = {}
    for chain, members in sorted(chains.items()):
        positions = sorted(position for position, name in members)
        if positions != list(range(len(positions))):
            fail(f"{design} chain {chain}: recorded positions are not 0 to {len(positions) - 1}")
        lengths[chain] = len(members)
    for name in unrecorded[:5]:
        fail(f"{design}: flop {name} carries no chain record")
    recorded = {name.replace("\\", "") for members in chains.values() for position, name in members}
    missing = netlist_flops - recorded
    extra = recorded - netlist_flops
    if missing:
        fail(f"{design}: {len(missing)} netlist flops have no chain record, e.g. {sorted(missing)[0]}")
    if extra:
        fail(f"{design}: {len(extra)} recorded flops are not in the netlist, e.g. {sorted(extra)[0]}")
    return lengths


def run(command, log, what):
    say(f"{what}: {' '.join(shlex.quote(part) for part in command)}")
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-20:]
        say("\n".join(tail))
        stop(f"{what} failed, see {log}")


def read_trace(path, columns):
    """Return every traced bit as an integer whose bit t is its value after shift t"""
    widths = None
    values = None
    cycles = 0
    with open(path) as trace:
        for line in trace:
            fields = line.split()
            if len(fields) != len(columns):
                stop(f"unreadable trace line {cycles + 1}: {line.strip()}")
            if widths is None:
                widths = [width for name, width in columns]
                values = [[0] * width for width in widths]
            for field, width, bits in zip(fields, widths, values):
                if re.search(r"[^0-9a-fA-F]", field):
                    stop(f"trace line {cycles + 1} holds unknown bits: {line.strip()}")
                word = int(field, 16)
                for bit in range(width):
                    if (word >> bit) & 1:
                        bits[bit] |= 1 << cycles
            cycles += 1
    streams = {}
    for (name, width), bits in zip(columns, values):
        for bit in range(width):
            streams[(name, bit)] = bits[bit]
    return streams, cycles


def key_index(sources, cycles):
    """Index every source's 64-bit windows by value"""
    index = {}
    mask = (1 << KEY_BITS) - 1
    for chain, stream in sources.items():
        bits = bin(stream)[2:].zfill(cycles)[::-1]
        key = stream & mask
        for start in range(cycles - KEY_BITS + 1):
            index.setdefault(key, []).append((chain, start))
            if start + KEY_BITS < cycles:
                key = (key >> 1) | (int(bits[start + KEY_BITS]) << (KEY_BITS - 1))
    return index


def measure(stream, sources, index, cycles):
    """Return the chain whose pattern a stream delivers, its delay and whether it arrives inverted"""
    mask = (1 << KEY_BITS) - 1
    start = cycles - KEY_BITS
    window = (stream >> start) & mask
    for inverted, key in ((False, window), (True, window ^ mask)):
        for chain, source_start in index.get(key, []):
            delay = start - source_start
            span = cycles - delay
            span_mask = (1 << span) - 1
            expected = sources[chain] & span_mask
            if inverted:
                expected ^= span_mask
            if (stream >> delay) & span_mask == expected:
                return chain, delay, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation")
    parser.add_argument("--design", choices=sorted(CHAINS), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-database")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--openroad", default="openroad -no_init -exit")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    design = arguments.design
    top = design == "tess_top"
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Check the inputs
    inputs = [arguments.netlist, arguments.database, arguments.cells]
    if top:
        if not arguments.tile_netlist or not arguments.tile_database:
            stop("the top needs --tile-netlist and --tile-database")
        inputs += [arguments.tile_netlist, arguments.tile_database]
    for path in inputs:
        if not Path(path).is_file():
            stop(f"missing {path}")
    say(f"scan shift of {design}: netlist {arguments.netlist}, records from {arguments.database}")

    # Read the chain records of each database
    databases = {design: arguments.database}
    if top:
        databases["tess_tile"] = arguments.tile_database
    records = {}
    for level, database in databases.items():
        path = work / f"{level}_records.txt"
        command = ["env", f"SCAN_DATABASE={Path(database).resolve()}", f"SCAN_RECORDS={path.resolve()}"]
        run(command + shlex.split(arguments.openroad) + [str(ROOT / "scripts/scan_shift.tcl")],
            work / f"{level}_records.log", f"{level}: chain records")
        records[level] = read_records(path)

    # Count the flops of the netlists by clock
    say("reading the netlists")
    outputs, flops = cell_library(arguments.cells)
    outputs.update({f"ICGx1_ASAP7_75t_{flavour}": {"GCLK"} for flavour in ("L", "R", "SL")})
    modules = parse_verilog(arguments.netlist, {})
    if top:
        parse_verilog(arguments.tile_netlist, modules)
    if design not in modules:
        stop(f"{arguments.netlist} holds no module {design}")
    if top and "tess_tile" not in modules:
        stop(f"{arguments.tile_netlist} holds no module tess_tile")
    by_clock, plain = count_flops(modules, design, outputs, flops, {})
    for source, count in sorted(by_clock.items()):
        say(f"{design}: {count} flops clocked from {source}")
    for source in by_clock:
        if source not in CHAINS[design]:
            fail(f"{design}: {by_clock[source]} flops are clocked from {source}, which is not a chain clock")
    if plain:
        fail(f"{design}: {plain} flops are not scan flops")

    # Check the records against the netlist
    own_flops = {name for cell, name, pins in modules[design].instances if cell in flops}
    expected = check_records(design, records[design], own_flops)
    tile_expected = {}
    if top:
        tile_flops = {name for cell, name, pins in modules["tess_tile"].instances if cell in flops}
        tile_expected = check_records("tess_tile", records["tess_tile"], tile_flops)
        for chain in range(TILE_CHAINS):
            say(f"tess_tile chain {chain}: {tile_expected.get(chain, 0)} flops recorded")
    for chain in sorted(expected):
        say(f"{design} chain {chain}: {expected[chain]} {'own ' if top else ''}flops recorded")

    # Give the physical-only cells empty modules
    known = set(outputs) | set(modules)
    stubs = set()
    used = {cell for module in modules.values() for cell, name, pins in module.instances}
    for module in modules.values():
        for cell, name, pins in module.instances:
            if cell not in known and not pins:
                stubs.add(cell)
    stub_file = work / "physical_cells.v"
    stub_file.write_text(
        "// Empty modules for physical-only cells, written by scripts/scan_shift.py\n"
        + "".join(f"module {cell};\nendmodule\n" for cell in sorted(stubs)))
    unknown = sorted(cell for cell in used - known - stubs if cell != "fakeram7_64x256")
    if unknown:
        stop(f"no model for {', '.join(unknown[:5])}")

    # Shift long enough for a chain through every flop of its clock
    longest = max(by_clock.values()) if by_clock else 0
    cycles = longest + MARGIN + KEY_BITS
    say(f"shifting {cycles} cycles, {MARGIN + KEY_BITS} more than the {longest} flops of the largest clock")

    # Build and run the simulation
    bench = "scan_top_tb" if top else "scan_tile_tb"
    sources = [str(ROOT / f"tb/{bench}.sv"), str(Path(arguments.netlist).resolve())]
    if top:
        sources += [str(Path(arguments.tile_netlist).resolve()), str(ROOT / "rtl/models/fakeram7_64x256.sv")]
    sources += [str(Path(arguments.cells).resolve()), str(stub_file.resolve()),
                str(ROOT / "tb/models/asap7_clock_gate.v")]
    objects = work / "obj"
    started = time.time()
    run(["verilator", "--binary", "--timing", "-j", arguments.threads, "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", bench, "-Mdir", str(objects), "-o", "sim"] + sources,
        work / "build.log", "building the simulation")
    say(f"built in {time.time() - started:.0f} s")
    trace = work / "shift.trace"
    started = time.time()
    run([str(objects / "sim"), f"+cycles={cycles}", f"+seed={arguments.seed}", f"+trace={trace.resolve()}"],
        work / "sim.log", "shifting")
    say(f"shifted in {time.time() - started:.0f} s")

    # Measure the delay of every chain's pattern at every observed port
    if top:
        columns = [("scan_in", 8), ("scan_out", 8), ("tile_scan_in", TILES * TILE_CHAINS),
                   ("tile_scan_out", TILES * TILE_CHAINS)]
    else:
        columns = [("scan_in", 4), ("scan_out", 4)]
    streams, traced = read_trace(trace, columns)
    if traced != cycles:
        stop(f"trace holds {traced} cycles, not {cycles}")
    chain_list = [chain for chains in CHAINS[design].values() for chain in chains]
    sources_by_chain = {chain: streams[("scan_in", chain)] for chain in chain_list}
    index = key_index(sources_by_chain, cycles)

    def report(port, found):
        if found is None:
            fail(f"{port} delivers no chain's pattern")
            return None
        chain, delay, inverted = found
        if inverted != bool(delay % 2):
            fail(f"{port} delivers chain {chain}'s pattern after {delay} shifts "
                 f"{'inverted' if inverted else 'as shifted in'}, against the polarity of {delay} flops")
        return chain, delay

    measured = {}
    for chain in chain_list:
        result = report(f"scan_out[{chain}]", measure(streams[("scan_out", chain)], sources_by_chain, index, cycles))
        if result is None:
            continue
        source, delay = result
        if source != chain:
            fail(f"scan_out[{chain}] delivers chain {source}'s pattern after {delay} shifts")
            continue
        measured[chain] = delay

    # Assign each tile segment to the chain that feeds it
    segments = {}
    if top:
        for segment in range(TILES * TILE_CHAINS):
            tile, tile_chain = divmod(segment, TILE_CHAINS)
            name = f"u_tile_{tile}"
            entry = measure(streams[("tile_scan_in", segment)], sources_by_chain, index, cycles)
            if entry is None:
                fail(f"{name} scan_in[{tile_chain}] carries no chain's pattern")
                continue
            entry = report(f"{name} scan_in[{tile_chain}]", entry)
            leave = report(f"{name} scan_out[{tile_chain}]",
                           measure(streams[("tile_scan_out", segment)], sources_by_chain, index, cycles))
            if leave is None:
                continue
            if entry[0] != leave[0]:
                fail(f"{name} chain {tile_chain} takes in chain {entry[0]} and delivers chain {leave[0]}")
                continue
            length = leave[1] - entry[1]
            if length != tile_expected.get(tile_chain):
                fail(f"{name} chain {tile_chain} is {length} flops long, recorded {tile_expected.get(tile_chain)}")
            if entry[0] not in CHAINS[design]["clk"]:
                fail(f"{name} chain {tile_chain} sits in chain {entry[0]}, which is not on clk")
            segments.setdefault(entry[0], []).append((entry[1], name, tile_chain, length))

    # Compare each chain with its records and the flops of its clock
    say("")
    if top:
        say(f"{'chain':>5}  {'clock':<8} {'measured':>8}  {'tile segments':>13}  {'own':>5}  {'recorded':>8}")
    else:
        say(f"{'chain':>5}  {'clock':<8} {'measured':>8}  {'recorded':>8}")
    for clock, chains in CHAINS[design].items():
        for chain in chains:
            delay = measured.get(chain)
            parts = sorted(segments.get(chain, []))
            in_tiles = sum(length for start, name, tile_chain, length in parts)
            own = None if delay is None else delay - in_tiles
            shown = "-" if delay is None else delay
            if top:
                say(f"{chain:>5}  {clock:<8} {shown:>8}  {len(parts):>4} {in_tiles:>8}  "
                    f"{'-' if own is None else own:>5}  {expected.get(chain, 0):>8}")
            else:
                say(f"{chain:>5}  {clock:<8} {shown:>8}  {expected.get(chain, 0):>8}")
            if own is not None and own != expected.get(chain, 0):
                fail(f"chain {chain} holds {own} {'own ' if top else ''}flops, recorded {expected.get(chain, 0)}")
        total = sum(measured.get(chain, 0) for chain in chains)
        in_clock = by_clock.get(clock, 0)
        say(f"{'':>5}  {clock:<8} {total:>8}  chains together, against {in_clock} flops on {clock} in the netlist")
        if total != in_clock:
            fail(f"the chains on {clock} hold {total} flops, the netlist {in_clock}")
    for chain, parts in sorted(segments.items()):
        say(f"chain {chain} runs through " + ", ".join(f"{name}.{tile_chain}" for start, name, tile_chain, length
                                                       in sorted(parts)))

    say("")
    if failures:
        say(f"SCAN FAIL ({len(failures)} failures)")
        sys.exit(1)
    say("SCAN PASS")


if __name__ == "__main__":
    main()
