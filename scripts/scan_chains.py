#!/usr/bin/env python3
"""Trace the scan chains of a netlist and shift a random pattern through every one."""

import argparse
import os
import re
import shlex
import subprocess
import sys

import netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB[0-9]|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


class Failure(Exception):
    pass


class Chain:
    def __init__(self, start, flops, inversions, clocks, through=()):
        self.start = start
        self.flops = flops
        self.inversions = inversions
        self.clocks = clocks
        self.through = list(through)


class Level:
    """One module with the pin directions of everything it instantiates."""

    def __init__(self, modules, name, cell_outputs):
        self.module = modules[name]
        self.drivers = {}
        self.connections = {}
        self.clock_roots = {}
        for left, right in self.module.assigns:
            self.drivers[left] = ("assign", right)
        for instance in self.module.instances:
            bits = {}
            child = modules.get(instance.cell)
            for pin, nets in instance.pins.items():
                if child:
                    names = netlist.port_bits(child, pin)
                elif len(nets) > 1:
                    names = [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
                else:
                    names = [pin]
                if len(names) != len(nets):
                    raise Failure(f"{instance.name}: pin {pin} has {len(nets)} bits, {len(names)} expected")
                bits.update(zip(names, nets))
            self.connections[instance.name] = bits
            if child:
                outputs = {p for p, d in child.directions.items() if d == "output"}
            elif instance.cell in cell_outputs:
                outputs = cell_outputs[instance.cell]
            else:
                raise Failure(f"{instance.name}: no model of cell {instance.cell}")
            for pin_bit, net in bits.items():
                if pin_bit.split("[")[0] in outputs and not net.startswith("1'b"):
                    if net in self.drivers:
                        raise Failure(f"net {net} has two drivers")
                    self.drivers[net] = (instance, pin_bit)


def clock_root(level, net):
    """The input port that clocks a net, through buffers, inverters and clock gates."""
    start = net
    if start in level.clock_roots:
        return level.clock_roots[start]
    for _ in range(1000):
        if level.module.directions.get(net.split("[")[0]) == "input":
            break
        driver = level.drivers.get(net)
        if driver is None:
            net = f"undriven net {net}"
            break
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance, pin = driver
        pins = level.connections[instance.name]
        if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
            net = pins["A"]
        elif instance.cell.startswith("ICG") and pin == "GCLK":
            net = pins["CLK"]
        else:
            net = f"{instance.cell} {instance.name}"
            break
    level.clock_roots[start] = net
    return net


def trace(level, start_net, blocks, what):
    """Follow a chain back from a scan output to the scan input that feeds it."""
    flops = []
    inversions = 0
    clocks = set()
    through = []
    net = start_net
    seen = set()
    while True:
        if net in seen:
            raise Failure(f"{what}: loop at net {net}")
        seen.add(net)
        if level.module.directions.get(net.split("[")[0]) == "input":
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if not match:
                raise Failure(f"{what}: begins at input {net}, not at a scan input")
            return Chain(int(match.group(1)), flops, inversions, clocks, reversed(through))
        driver = level.drivers.get(net)
        if driver is None:
            raise Failure(f"{what}: net {net} has no driver")
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance, pin = driver
        pins = level.connections[instance.name]
        if instance.cell in blocks:
            match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if not match:
                raise Failure(f"{what}: passes through pin {pin} of block {instance.name}")
            inner = blocks[instance.cell][int(match.group(1))]
            if inner.start is None:
                raise Failure(f"{what}: passes through the broken chain {match.group(1)} of {instance.name}")
            flops.extend(f"{instance.name}/{flop}" for flop in reversed(inner.flops))
            inversions += inner.inversions
            through.append(f"{instance.name}[{match.group(1)}]")
            clocks.update(clock_root(level, pins[port]) if port in pins else f"{instance.name}/{port}"
                          for port in inner.clocks)
            net = pins[f"scan_in[{inner.start}]"]
        elif SCAN_FLOP.match(instance.cell) and pin == "QN":
            flops.append(instance.name)
            inversions += 1
            clocks.add(clock_root(level, pins["CLK"]))
            net = pins["SI"]
        elif BUFFER.match(instance.cell):
            net = pins["A"]
        elif INVERTER.match(instance.cell):
            inversions += 1
            net = pins["A"]
        else:
            raise Failure(f"{what}: passes through {instance.name} ({instance.cell}, pin {pin})")
        if net.startswith("1'b"):
            raise Failure(f"{what}: tied to a constant before {flops[-1] if flops else start_net}")


def follows_scan_enable(level, net):
    inversions = 0
    for _ in range(1000):
        if net == "scan_en":
            return inversions % 2 == 0
        driver = level.drivers.get(net)
        if driver and driver[0] == "assign":
            net = driver[1]
        elif driver and (BUFFER.match(driver[0].cell) or INVERTER.match(driver[0].cell)):
            inversions += bool(INVERTER.match(driver[0].cell))
            net = level.connections[driver[0].name]["A"]
        else:
            return False
    return False


def check_enables(level, what, problems):
    """Every scan flop's SE must follow scan_en through buffers and pairs of inverters."""
    bad = [instance.name for instance in level.module.instances
           if SCAN_FLOP.match(instance.cell) and not follows_scan_enable(level, level.connections[instance.name]["SE"])]
    if bad:
        problems.append(f"{what}: {len(bad)} scan flops do not take SE from scan_en, first {bad[0]}")


def chains_of(modules, name, cell_outputs, blocks, problems):
    level = Level(modules, name, cell_outputs)
    check_enables(level, name, problems)
    chains = {}
    for bit in netlist.port_bits(level.module, "scan_out"):
        index = int(re.fullmatch(r"scan_out\[(\d+)\]", bit).group(1))
        try:
            chain = trace(level, bit, blocks, f"{name} chain {index}")
            chain.flops.reverse()
        except Failure as error:
            problems.append(str(error))
            chain = Chain(None, [], 0, set())
        chains[index] = chain

    # every scan flop in exactly one chain
    scan_flops = {i.name for i in level.module.instances if SCAN_FLOP.match(i.cell)}
    for instance in level.module.instances:
        if instance.cell in blocks:
            for chain in blocks[instance.cell].values():
                scan_flops.update(f"{instance.name}/{flop}" for flop in chain.flops)
    counted = {}
    repeated = []
    for index, chain in chains.items():
        for flop in chain.flops:
            if flop in counted:
                repeated.append(f"{flop} (chains {counted[flop]} and {index})")
            counted[flop] = index
    if repeated:
        problems.append(f"{name}: {len(repeated)} scan flops are in two chains, first {repeated[0]}")
    missing = sorted(scan_flops - set(counted))
    if missing:
        problems.append(f"{name}: {len(missing)} scan flops are in no chain, first {missing[0]}")
    plain = sorted(i.name for i in level.module.instances if PLAIN_FLOP.match(i.cell))
    return chains, plain, len(scan_flops)


def simulate(arguments, chains, scan_flops, work):
    # a chain that could not be traced may be as long as all flops together
    if any(chain.start is None for chain in chains.values()):
        length = scan_flops
    else:
        length = max(len(chain.flops) for chain in chains.values())
    cycles = length + arguments.margin
    os.makedirs(work, exist_ok=True)
    listing = os.path.join(work, "files.f")
    with open(listing, "w") as out:
        if arguments.top_level:
            out.write("+define+SCAN_TOP\n")
        for path in arguments.sources:
            out.write(os.path.abspath(path) + "\n")
    command = shlex.split(arguments.sim) + ["scan_shift_tb", "-f", listing, f"+cycles={cycles}", f"+seed={arguments.seed}"]
    log = os.path.join(work, "shift.log")
    print("run:", " ".join(command))
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"the shift simulation ran past {arguments.timeout} s")
    except OSError as error:
        raise Failure(f"the simulator did not start: {error}")
    if result.returncode != 0:
        raise Failure(f"the simulator exited with {result.returncode}, see {log}")

    count = len(chains)
    outputs = []
    inputs = []
    ended = False
    for line in open(log):
        if not line.startswith("SCAN"):
            continue
        fields = line.split()
        if fields == ["SCAN", "END"]:
            ended = True
        elif fields[1] == "chains":
            if int(fields[2]) != count:
                raise Failure(f"the bench drives {fields[2]} chains, the netlist has {count}")
        elif len(fields) == 4 and fields[1].isdigit() and len(fields[2]) == count and len(fields[3]) == count:
            if int(fields[1]) != len(outputs):
                raise Failure(f"{log}: cycle {fields[1]} out of order")
            outputs.append(fields[2][::-1])
            inputs.append(fields[3][::-1])
        else:
            raise Failure(f"{log}: unreadable line {line.strip()!r}")
    if not ended or len(outputs) != cycles:
        raise Failure(f"{log}: {len(outputs)} of {cycles} cycles, the run did not finish")

    return {index: shifted(index, [row[index] for row in outputs], [row[index] for row in inputs])
            for index in sorted(chains)}


def shifted(index, seen, driven):
    """Length and polarity of one chain, from the first known output on.

    Every flop starts unknown and the input is unknown before the first cycle,
    so the first known output is the first input bit, one cycle per flop later.
    """
    cycles = len(seen)
    lag = next((cycle for cycle, bit in enumerate(seen) if bit in "01"), None)
    if lag is None:
        return f"chain {index}: scan_out stays unknown for {cycles} cycles"
    if cycles - lag < 64:
        return f"chain {index}: only {cycles - lag} cycles compared"
    polarity = None
    for cycle in range(lag, cycles):
        if seen[cycle] not in "01":
            return f"chain {index}: scan_out is {seen[cycle]} in cycle {cycle}, after {lag} known cycles"
        flipped = int(seen[cycle] != driven[cycle - lag])
        if polarity is None:
            polarity = flipped
        elif flipped != polarity:
            return f"chain {index}: scan_out in cycle {cycle} is not the input of cycle {cycle - lag}"
    return lag, polarity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--models", action="append", default=[], help="cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--sim", required=True, help="simulator command, ending in its option that names the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top-level", action="store_true", help="the bench drives the 19 chains of the top")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=200, help="cycles shifted beyond the longest chain")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--clocks", nargs="+", default=["clk", "reg_clk"], help="clock inputs of the top")
    arguments = parser.parse_args()

    problems = []
    try:
        cell_outputs = netlist.output_pins_of_models(arguments.models)
        modules = {}
        blocks = {}
        for path in arguments.block:
            block_modules = netlist.read(path)
            for name in block_modules:
                block_chains, _, _ = chains_of(block_modules, name, cell_outputs, {}, problems)
                blocks[name] = block_chains
            modules.update(block_modules)
        netlist.read(arguments.netlist, modules)
        if arguments.top not in modules:
            raise Failure(f"{arguments.netlist}: no module {arguments.top}")
        chains, plain, scan_flops = chains_of(modules, arguments.top, cell_outputs, blocks, problems)
        for index, chain in sorted(chains.items()):
            if chain.start is not None and chain.start != index:
                problems.append(f"scan_out[{index}] is fed from scan_in[{chain.start}]")
            if len(chain.clocks) > 1:
                problems.append(f"chain {index} mixes clocks: {', '.join(sorted(chain.clocks))}")
            elif chain.clocks and not all(clock in arguments.clocks for clock in chain.clocks):
                problems.append(f"chain {index} is clocked from {', '.join(chain.clocks)}, not from a clock input")
        total = sum(len(chain.flops) for chain in chains.values())
        print(f"{arguments.top}: {len(chains)} chains, {total} scan flops, {len(plain)} flops outside scan")
        for name in plain:
            print(f"  outside scan: {name}")

        arguments.sources = arguments.models + arguments.block + [arguments.netlist, arguments.bench]
        measured = simulate(arguments, chains, scan_flops, arguments.work)
    except (OSError, netlist.ParseError, Failure) as error:
        for problem in problems + [str(error)]:
            print(f"FAIL scan_chains: {problem}")
        return 1

    failed = 0
    print(f"{'chain':>5} {'clock':>8} {'traced':>7} {'inverts':>7} {'shifted':>7} {'inverts':>7}  through")
    for index, chain in sorted(chains.items()):
        inverts = chain.inversions % 2
        clock = ",".join(sorted(chain.clocks)) or "-"
        if chain.start is None:
            row = f"{index:5d} {clock:>8} {'broken':>7} {'':>7}"
        else:
            row = f"{index:5d} {clock:>8} {len(chain.flops):7d} {'yes' if inverts else 'no':>7}"
        result = measured.get(index)
        if isinstance(result, str):
            problems.append(result)
            row += "  no shift"
        elif result:
            lag, polarity = result
            row += f" {lag:7d} {'yes' if polarity else 'no':>7}"
            if chain.start is not None and (lag != len(chain.flops) or polarity != inverts):
                row += "  mismatch"
                failed += 1
        if chain.through:
            row += "  " + " ".join(chain.through)
        print(row)
    if failed:
        problems.append(f"{failed} chains shift otherwise than traced")
    if problems:
        for problem in problems:
            print(f"FAIL scan_chains: {problem}")
        return 1
    print(f"PASS scan_chains: {arguments.top}, {len(chains)} chains, {sum(len(c.flops) for c in chains.values())} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
