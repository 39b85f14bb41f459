#!/usr/bin/env python3
"""Scan chain trace and shift simulation"""

import argparse
import fnmatch
import os
import re
import sys

import netlist
import simulation

# Chains of each level and the ring_clk chains (Secunda-DSR interface, Scan chains)
CHAIN_COUNT = {"dsr_top": 48, "dsr_encoder": 8, "dsr_lane": 8}
RING_CHAINS = {"dsr_top": {7}}

# Top scan bits of the partitions' chains 0 to 7
PARTITION_FIRST_BIT = {"u_encoder": 8, "u_lane0": 16, "u_lane1": 24, "u_lane2": 32, "u_lane3": 40}

# Cell kinds along a chain or a clock path
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")


def say(text):
    print(text, flush=True)


class Level:
    """One module of a gate-level netlist, with its drivers resolved"""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.alias[target] = source
        self.drivers = {}
        for instance in module.instances:
            if netlist.is_cell(instance.cell):
                outputs = [pin for pin in instance.pins if pin in netlist.CELL_OUTPUTS]
            elif instance.cell in modules:
                ports = modules[instance.cell].ports
                outputs = [pin for pin in instance.pins if ports.get(pin) == "output"]
            else:
                outputs = []
            for pin in outputs:
                bits = instance.pins[pin]
                for position, net in enumerate(bits):
                    self.drivers[net] = (instance, pin, len(bits) - 1 - position)
        self.clock_roots = {}

    def source(self, net):
        seen = 0
        while net in self.alias and seen < 1000:
            net = self.alias[net]
            seen += 1
        return net

    def is_input(self, net):
        base = net.split("[")[0]
        return self.module.ports.get(base) == "input"

    def clock_root(self, net):
        """Follow a clock net back through buffers, inverters and clock gates to a port"""
        start = net
        if start in self.clock_roots:
            return self.clock_roots[start]
        root = None
        for _ in range(256):
            net = self.source(net)
            if self.is_input(net):
                root = net
                break
            if net not in self.drivers:
                break
            instance, pin, _bit = self.drivers[net]
            if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                net = instance.pins["A"][0]
            elif CLOCK_GATE.match(instance.cell) and pin == "GCLK":
                net = instance.pins["CLK"][0]
            else:
                break
        self.clock_roots[start] = root
        return root

    def trace(self, index):
        """Walk from scan_out[index] back to a scan input, listing what the chain passes"""
        net = f"scan_out[{index}]"
        flops = []
        partitions = []
        inversions = 0
        for _ in range(200000):
            net = self.source(net)
            if net in ("0", "1", "x"):
                return None, flops, partitions, inversions, f"tied to {net}"
            if self.is_input(net):
                match = re.fullmatch(r"scan_in\[(\d+)\]", net)
                if not match:
                    return None, flops, partitions, inversions, f"reaches input {net}"
                return int(match.group(1)), flops[::-1], partitions[::-1], inversions, None
            if net not in self.drivers:
                return None, flops, partitions, inversions, f"net {net} has no driver"
            instance, pin, bit = self.drivers[net]
            if BUFFER.match(instance.cell):
                net = instance.pins["A"][0]
            elif INVERTER.match(instance.cell):
                inversions += 1
                net = instance.pins["A"][0]
            elif SCAN_FLOP.match(instance.cell) and pin == "QN":
                flops.append(instance)
                inversions += 1
                net = instance.pins["SI"][0]
            elif instance.cell in self.modules and pin == "scan_out":
                partitions.append((instance, bit))
                bits = instance.pins["scan_in"]
                net = bits[len(bits) - 1 - bit]
            else:
                return None, flops, partitions, inversions, \
                    f"net {net} is driven by {instance.cell} {instance.name} pin {pin}"
        return None, flops, partitions, inversions, "no end after 200,000 steps"


def check_level(name, level, limit, off_chain_allowed, blocks):
    """Trace every chain of a level; return the chain records and the faults"""
    faults = []
    records = []
    on_chain = {}
    ring_chains = RING_CHAINS.get(name, set())
    for index in range(CHAIN_COUNT[name]):
        start, flops, partitions, inversions, problem = level.trace(index)
        expected_clock = "ring_clk" if index in ring_chains else "core_clk"
        record = {"index": index, "flops": len(flops), "inversions": inversions, "clock": expected_clock,
                  "length": len(flops), "ok": problem is None}
        if problem is not None:
            faults.append(f"chain {index}: broken {len(flops)} flops back from scan_out: {problem}")
            for flop in flops:
                on_chain.setdefault(flop.name, []).append(index)
            records.append(record)
            continue
        if start != index:
            faults.append(f"chain {index}: scan_out[{index}] starts at scan_in[{start}]")
            record["ok"] = False

        # Clock of every flop on the chain
        clocks = {}
        for flop in flops:
            root = level.clock_root(flop.pins["CLK"][0])
            clocks.setdefault(root, []).append(flop.name)
            on_chain.setdefault(flop.name, []).append(index)

        # Partition chains passed on the way, each with its own flops
        for instance, bit in partitions:
            root = level.clock_root(instance.pins["core_clk"][0])
            clocks.setdefault(root, []).append(f"{instance.name} chain {bit}")
            expected_bit = PARTITION_FIRST_BIT.get(instance.name, -1) + bit
            if expected_bit != index:
                faults.append(f"chain {index}: passes {instance.name} chain {bit}, which belongs on bit {expected_bit}")
                record["ok"] = False
            block = blocks.get(instance.cell)
            if block is None or bit not in block:
                faults.append(f"chain {index}: no traced chain {bit} of {instance.cell}")
                record["ok"] = False
                continue
            record["length"] += block[bit]["length"]
            record["inversions"] += block[bit]["inversions"]
        if len(clocks) != 1:
            summary = ", ".join(f"{root}: {len(names)}" for root, names in clocks.items())
            faults.append(f"chain {index}: mixes clock domains ({summary})")
            record["ok"] = False
        elif list(clocks)[0] != expected_clock:
            faults.append(f"chain {index}: clocked by {list(clocks)[0]}, planned on {expected_clock}")
            record["ok"] = False
        if record["length"] > limit:
            faults.append(f"chain {index}: {record['length']} flops, above the limit of {limit}")
            record["ok"] = False
        if record["length"] == 0:
            faults.append(f"chain {index}: holds no flop")
            record["ok"] = False
        passed = "".join(f", through {instance.name} chain {bit}" for instance, bit in partitions)
        say(f"scan: chain {index} {expected_clock}: {len(flops)} own flops{passed}, "
            f"length {record['length']}, {record['inversions']} inversions")
        records.append(record)

    # Every register on exactly one chain, apart from the allowed ones.
    # Spare flops have no scan pins and their clock pins tied low, so they
    # stay off the chains.
    off_chain = []
    spares = 0
    for instance in level.module.instances:
        if not netlist.is_cell(instance.cell) or not REGISTER.match(instance.cell):
            continue
        chains = on_chain.get(instance.name, [])
        if len(chains) > 1:
            faults.append(f"register {instance.name} sits on chains {chains}")
        if not chains:
            if netlist.is_spare(instance.name) and not SCAN_FLOP.match(instance.cell):
                spares += 1
            elif SCAN_FLOP.match(instance.cell) or not any(fnmatch.fnmatch(instance.name, pattern)
                                                           for pattern in off_chain_allowed):
                off_chain.append(instance.name)
            else:
                say(f"scan: {instance.name} ({instance.cell}) stays off the chains as allowed")
    if spares:
        say(f"scan: {spares} spare flops of {name} stay off the chains")
    if off_chain:
        faults.append(f"{len(off_chain)} registers on no chain, such as {', '.join(off_chain[:5])}")
    return records, faults


def simulate(name, paths, records, template, folder, timeout):
    """Shift every chain in the simulator and compare with the trace"""
    faults = []
    models = simulation.cell_models(os.path.join(folder, "cells"))
    ring_mask = sum(1 << index for index in RING_CHAINS.get(name, set()))
    longest = max([record["length"] for record in records] + [1000])
    cycles = longest + 64

    config = os.path.join(folder, "scan_config.sv")
    with open(config, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py for one run\n")
        handle.write(f"`define SCAN_DUT {name}\n")
        handle.write(f"`define SCAN_CHAINS {CHAIN_COUNT[name]}\n")
        if ring_mask:
            handle.write("`define SCAN_RING\n")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    memories = sorted(os.path.relpath(path) for path in
                      [os.path.join(root, "sim", f"{memory}.v") for memory in
                       ("fakeram7_64x256", "fakeram_256x128", "fakeram_256x64")])
    file_list = os.path.join(folder, "scan.f")
    simulation.write_list(file_list, models + memories + paths + [config, "tb/scan_shift_tb.sv"])

    log_path = os.path.join(folder, "scan_sim.log")
    say(f"scan: simulating {cycles} shift cycles a domain, log in {log_path}")
    code, output = simulation.run(template, file_list, "scan_shift_tb",
                                  [f"+shift_cycles={cycles}", f"+ring_chains={ring_mask:x}"], log_path, timeout)
    if code is None:
        return [f"simulation timed out after {timeout} s"]
    measured = {}
    for match in re.finditer(r"^scan: chain (\d+) (\S+) length (\d+) (inverting|non-inverting)", output, re.M):
        measured[int(match.group(1))] = (int(match.group(3)), match.group(4) == "inverting")
    for line in output.splitlines():
        if line.startswith("scan: chain") and "carries no pattern" in line:
            say(line)
    if code != 0 or "SCAN SHIFT PASS" not in output:
        faults.append(f"simulation failed (exit {code}), see {log_path}")
    for record in records:
        index = record["index"]
        if index not in measured:
            faults.append(f"chain {index}: no pattern came out in simulation")
            continue
        length, inverted = measured[index]
        say(f"scan: chain {index} shifted: length {length}, {'inverting' if inverted else 'non-inverting'}")
        if length != record["length"]:
            faults.append(f"chain {index}: simulated length {length}, traced {record['length']}")
        if inverted != (record["inversions"] % 2 == 1):
            faults.append(f"chain {index}: simulated {'inverting' if inverted else 'non-inverting'}, "
                          f"traced {record['inversions']} inversions")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(CHAIN_COUNT))
    parser.add_argument("netlist", help="stitched netlist of the level")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="stitched netlist of a partition, for the top")
    parser.add_argument("--sim", help="simulator command with {files} and {top}; default $SIM")
    parser.add_argument("--out", default="build/checks/scan", help="work folder")
    parser.add_argument("--limit", type=int, default=1000, help="most flops in one chain")
    parser.add_argument("--allow-off-chain", action="append", default=["*reset_sync*"],
                        help="registers that may stay off the chains")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    folder = os.path.join(arguments.out, arguments.level)
    os.makedirs(folder, exist_ok=True)
    faults = []
    try:
        # Read the level's netlist
        template = simulation.simulator_template(arguments.sim)
        say(f"scan: reading {arguments.netlist}")
        paths = [arguments.netlist]
        modules = netlist.read_netlists([arguments.netlist])
        if arguments.level not in modules:
            raise RuntimeError(f"{arguments.netlist} holds no module {arguments.level}")

        # Trace the partitions first, so that the top can add up its chains
        blocks = {}
        for entry in arguments.block:
            block_name, block_path = entry.split("=", 1)
            say(f"scan: reading {block_path}")
            block_modules = netlist.read_netlists([block_path])
            if block_name not in block_modules:
                raise RuntimeError(f"{block_path} holds no module {block_name}")
            modules[block_name] = block_modules[block_name]
            paths.append(block_path)
            say(f"scan: tracing the chains of {block_name}")
            records, block_faults = check_level(block_name, Level(block_modules[block_name], block_modules),
                                                arguments.limit, arguments.allow_off_chain, {})
            faults += [f"{block_name} {fault}" for fault in block_faults]
            blocks[block_name] = {record["index"]: record for record in records if record["ok"]}

        # Trace the level, then shift it with its partitions
        top_level = Level(modules[arguments.level], modules)
        used = {instance.cell for instance in top_level.module.instances if instance.cell in CHAIN_COUNT}
        missing = used - set(blocks)
        if missing:
            raise RuntimeError(f"the netlist holds {', '.join(sorted(missing))}; give each with --block")

        say(f"scan: tracing the chains of {arguments.level}")
        records, level_faults = check_level(arguments.level, top_level, arguments.limit,
                                            arguments.allow_off_chain, blocks)
        faults += level_faults
        faults += simulate(arguments.level, paths, records, template, folder, arguments.timeout)
    except (RuntimeError, ValueError, OSError, KeyError, IndexError) as error:
        faults.append(f"cannot run: {error}")

    for fault in faults:
        say(f"scan: FAIL {fault}")
    if faults:
        say(f"SCAN FAIL {arguments.level}: {len(faults)} faults")
        return 1
    say(f"SCAN PASS {arguments.level}: {CHAIN_COUNT[arguments.level]} chains traced and shifted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
