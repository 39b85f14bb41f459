#!/usr/bin/env python3
"""Scan capture check against the synthesized netlist"""

import argparse
import os
import random
import re
import sys
import time

import netlist
import simulation
from scan_shift import BUFFER, CHAIN_COUNT, INVERTER, REGISTER, RING_CHAINS, SCAN_FLOP, Level, say

MEMORY = re.compile(r"^fakeram")
MEMORY_MODELS = ("fakeram7_64x256", "fakeram_256x128", "fakeram_256x64")
BENCH = "tb/scan_capture_tb.sv"

# Ports that the bench drives itself; the resets stay released
BENCH_PORTS = ("core_clk", "ring_clk", "scan_en", "test_mode", "scan_in", "scan_out")
RESET_PORTS = ("core_rst_n", "ring_rst_n")

# Register names listed with each chain's mismatches
LISTED = 5


def chain_elements(level, index):
    """Flops and partition chains of one chain from scan_in to scan_out.

    Returns the inversions between scan_in and the first element, and each
    element with the inversions between its output and the next element.
    """
    net = f"scan_out[{index}]"
    elements = []
    inversions = 0
    for _ in range(200000):
        net = level.source(net)
        if level.is_input(net):
            if net != f"scan_in[{index}]":
                raise RuntimeError(f"chain {index} starts at {net}")
            return inversions, elements[::-1]
        if net not in level.drivers:
            raise RuntimeError(f"chain {index}: net {net} has no driver")
        instance, pin, bit = level.drivers[net]
        if BUFFER.match(instance.cell):
            net = instance.pins["A"][0]
        elif INVERTER.match(instance.cell):
            inversions += 1
            net = instance.pins["A"][0]
        elif SCAN_FLOP.match(instance.cell) and pin == "QN":
            elements.append((instance, None, inversions))
            inversions = 0
            net = instance.pins["SI"][0]
        elif instance.cell in level.modules and pin == "scan_out":
            elements.append((instance, bit, inversions))
            inversions = 0
            bits = instance.pins["scan_in"]
            net = bits[len(bits) - 1 - bit]
        else:
            raise RuntimeError(f"chain {index}: net {net} is driven by {instance.cell} {instance.name} pin {pin}")
    raise RuntimeError(f"chain {index}: no end after 200,000 steps")


def flatten(level, index, block_chains):
    """Registers of one chain in shift order, each with the inversions from
    scan_in to its scan input, and the chain's inversions from scan_in to scan_out"""
    lead, elements = chain_elements(level, index)
    parity = lead & 1
    registers = []
    for instance, bit, after in elements:
        if bit is None:
            registers.append(((instance.name,), parity))
            parity ^= 1 ^ (after & 1)
            continue
        inner, inner_parity = block_chains[instance.cell][bit]
        registers += [((instance.name,) + key, parity ^ position) for key, position in inner]
        parity ^= inner_parity ^ (after & 1)
    return registers, parity


def storage(module, modules, prefix=()):
    """Registers, memories and spare flops of a level with its partitions, by hierarchical name"""
    registers = {}
    memories = {}
    spares = []
    for instance in module.instances:
        key = prefix + (instance.name,)
        if instance.cell in modules and not netlist.is_cell(instance.cell):
            inner_registers, inner_memories, inner_spares = storage(modules[instance.cell], modules, key)
            registers.update(inner_registers)
            memories.update(inner_memories)
            spares += inner_spares
        elif netlist.is_cell(instance.cell) and REGISTER.match(instance.cell):
            # Spare flops hold no state: their clock pins are tied low and
            # synthesis never saw them
            if netlist.is_spare(instance.name) and not SCAN_FLOP.match(instance.cell):
                spares.append(key)
            else:
                registers[key] = instance
        elif MEMORY.match(instance.cell):
            memories[key] = len(instance.pins.get("rd_out", []))
    return registers, memories, spares


def label(key):
    return "/".join(key)


def scope(key):
    return "level." + ".".join(f"\\{part} " for part in key)


def input_constants(module, seed):
    """Fixed pseudo-random values of the level's data inputs, by port name"""
    constants = {}
    for port, direction in sorted(module.ports.items()):
        if direction != "input" or port in BENCH_PORTS:
            continue
        width = len(module.port_bits(port))
        if port in RESET_PORTS:
            constants[port] = (width, (1 << width) - 1)
        else:
            constants[port] = (width, random.Random(f"{seed}:input:{port}").getrandbits(width))
    return constants


def memory_words(memories, seed):
    return {key: (width, random.Random(f"{seed}:memory:{label(key)}").getrandbits(width))
            for key, width in memories.items()}


def write_wrapper(file_path, name, module, constants, chains, order, registers, words, forced):
    """Wrapper that ties the level's data inputs and reaches its registers by name"""
    lines = ["// Generated by scripts/scan_capture.py for one run",
             "module scan_capture_dut (",
             "    input core_clk,",
             "    input ring_clk,",
             "    input scan_en,",
             "    input test_mode,",
             f"    input [{chains - 1}:0] scan_in,",
             f"    output [{chains - 1}:0] scan_out",
             ");",
             "",
             f"    {name} level ("]
    connections = []
    for port, direction in sorted(module.ports.items()):
        if port in BENCH_PORTS:
            connections.append(f"        .{port}({port})")
        elif direction == "input":
            width, value = constants[port]
            connections.append(f"        .{port}({width}'h{value:x})")
        else:
            connections.append(f"        .{port}()")
    lines.append(",\n".join(connections))
    lines += ["    );", ""]

    # Register states, one character each in the given order
    lines.append("    task automatic report_state(input string label);")
    lines.append('        $write("state: %s ", label);')
    for key in order:
        pin = "QN" if "QN" in registers[key].pins else "Q"
        lines.append(f'        $write("%b", {scope(key)}.{pin});')
    lines += ['        $write("\\n");', "    endtask", ""]

    # Read data held at the memory outputs
    lines.append("    task automatic set_memories();")
    for key, (width, value) in sorted(words.items()):
        lines.append(f"        {scope(key)}.rd_out = {width}'h{value:x};")
    lines += ["    endtask", ""]

    # The kit's flop models keep the inverted data input on int_fwire_d, a
    # net of each cell's own. Force that net rather than the D pin, because a
    # D pin can share its net with other loads.
    lines.append("    task automatic force_state();")
    for key, value in sorted(forced.items()):
        level = {"0": "1'b1", "1": "1'b0"}.get(value, "1'bx")
        lines.append(f"        force {scope(key)}.int_fwire_d = {level};")
    lines += ["    endtask", "", "    task automatic release_state();"]
    for key in sorted(forced):
        lines.append(f"        release {scope(key)}.int_fwire_d;")
    lines += ["    endtask", "", "endmodule", ""]
    with open(file_path, "w") as handle:
        handle.write("\n".join(lines))


def run_bench(kind, name, paths, wrapper, models, template, folder, plusargs, timeout, reference):
    """Run the bench on one netlist; return its faults and its printed streams"""
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    memories = sorted(os.path.relpath(os.path.join(root, "sim", f"{model}.v")) for model in MEMORY_MODELS)
    config = os.path.join(folder, f"{kind}_config.sv")
    with open(config, "w") as handle:
        handle.write("// Generated by scripts/scan_capture.py for one run\n")
        handle.write(f"`define SCAN_CHAINS {CHAIN_COUNT[name]}\n")
        if reference:
            handle.write("`define SCAN_REFERENCE\n")
    file_list = os.path.join(folder, f"{kind}.f")
    simulation.write_list(file_list, models + memories + paths + [wrapper, config, BENCH])

    log_path = os.path.join(folder, f"{kind}_sim.log")
    say(f"scan: simulating the {kind} netlist, log in {log_path}")
    start = time.monotonic()
    code, output = simulation.run(template, file_list, "scan_capture_tb", plusargs, log_path, timeout)
    say(f"scan: {kind} simulation took {time.monotonic() - start:.1f} s")

    faults = []
    if code is None:
        return [f"{kind} simulation timed out after {timeout} s"], {}
    for line in output.splitlines():
        if re.search(r"edge .* ns after (scan_en|test_mode) changed", line):
            faults.append(f"{kind} run: {line.strip()}")
    if code != 0 or "SCAN CAPTURE BENCH PASS" not in output:
        faults.append(f"{kind} simulation failed (exit {code}), see {log_path}")
    streams = {}
    for match in re.finditer(r"^(load|unload): chain (\d+) ([01xz]+)\s*$", output, re.M):
        streams[(match.group(1), int(match.group(2)))] = match.group(3)
    for match in re.finditer(r"^state: (\w+) ([01xz]*)\s*$", output, re.M):
        streams[("state", match.group(1))] = match.group(2)
    return faults, streams


def state_of(character, inverted):
    if character not in "01":
        return "x"
    return str(int(character) ^ inverted)


def states(stream, order, registers):
    """Register states by name from a report of QN (or Q) pins"""
    if stream is None or len(stream) != len(order):
        raise RuntimeError(f"state report of {len(stream or '')} characters for {len(order)} registers")
    return {key: state_of(character, "QN" in registers[key].pins) for key, character in zip(order, stream)}


def read_level(name, path, blocks):
    say(f"scan: reading {path}")
    modules = netlist.read_netlists([path])
    if name not in modules:
        raise RuntimeError(f"{path} holds no module {name}")
    paths = [path]
    for entry in blocks:
        block_name, block_path = entry.split("=", 1)
        say(f"scan: reading {block_path}")
        block_modules = netlist.read_netlists([block_path])
        if block_name not in block_modules:
            raise RuntimeError(f"{block_path} holds no module {block_name}")
        modules[block_name] = block_modules[block_name]
        paths.append(block_path)
    used = {instance.cell for instance in modules[name].instances if instance.cell in CHAIN_COUNT}
    missing = used - set(modules)
    if missing:
        raise RuntimeError(f"{path} holds {', '.join(sorted(missing))}; give each as a block")
    return modules, paths


def prepare(arguments):
    """Trace the stitched netlist, match its registers with the synthesized one"""
    setup = argparse.Namespace(name=arguments.level, faults=[])
    name = arguments.level
    setup.models = simulation.cell_models(os.path.join(arguments.out, name, "cells"))

    # Trace every chain of the stitched netlist, partitions first
    setup.modules, setup.paths = read_level(name, arguments.netlist, arguments.block)
    block_chains = {}
    for block in sorted({entry.split("=", 1)[0] for entry in arguments.block}):
        block_level = Level(setup.modules[block], setup.modules)
        block_chains[block] = [flatten(block_level, index, {}) for index in range(CHAIN_COUNT[block])]
    level = Level(setup.modules[name], setup.modules)
    setup.chains = [flatten(level, index, block_chains) for index in range(CHAIN_COUNT[name])]
    setup.longest = max(len(registers) for registers, _parity in setup.chains)
    setup.registers, memories, spares = storage(setup.modules[name], setup.modules)
    on_chain = {key for chain, _parity in setup.chains for key, _position in chain}
    if spares:
        say(f"scan: {len(spares)} spare flops left out of the comparison")
    setup.off_chain = sorted(set(setup.registers) - on_chain)
    say(f"scan: {len(setup.chains)} chains, longest {setup.longest}, {len(on_chain)} registers on them, "
        f"{len(setup.off_chain)} on none, {len(memories)} memories")
    for key in setup.off_chain:
        say(f"scan: {label(key)} ({setup.registers[key].cell}) is on no chain, "
            "loaded from the stitched run's state")

    # Match the registers of the synthesized netlist by name
    setup.reference_modules, setup.reference_paths = read_level(name, arguments.reference,
                                                                arguments.reference_block)
    setup.reference_registers, reference_memories, _spares = storage(setup.reference_modules[name],
                                                                     setup.reference_modules)
    unmatched = sorted(set(setup.registers) - set(setup.reference_registers))
    extra = sorted(set(setup.reference_registers) - set(setup.registers))
    for key in unmatched:
        setup.faults.append(f"register {label(key)} of the stitched netlist is not in the synthesized netlist")
    for key in extra:
        setup.faults.append(f"register {label(key)} of the synthesized netlist is not in the stitched netlist")
    if set(memories) != set(reference_memories):
        differing = sorted(set(memories) ^ set(reference_memories))
        setup.faults.append(f"the two netlists hold different memories: {', '.join(map(label, differing))}")
    say(f"scan: {len(set(setup.registers) & set(setup.reference_registers))} registers matched by name, "
        f"{len(unmatched)} of the stitched netlist and {len(extra)} of the synthesized one unmatched")
    inputs = [{port for port, kind in modules[name].ports.items() if kind == "input"}
              for modules in (setup.modules, setup.reference_modules)]
    if inputs[0] != inputs[1]:
        raise RuntimeError(f"the two netlists differ in inputs {sorted(inputs[0] ^ inputs[1])}")

    # Same data inputs and memory read data in both runs
    setup.constants = input_constants(setup.modules[name], arguments.seed)
    setup.words = {} if arguments.unknown_read_data else memory_words(memories, arguments.seed)
    say(f"scan: {sum(width for width, _value in setup.constants.values())} input bits held at fixed values, "
        f"resets released, read data of {len(setup.words)} of {len(memories)} memories set after the load")
    return setup


def capture_pattern(setup, arguments, test_mode, template):
    """Load, capture and unload the stitched netlist, and capture the synthesized one from the same state"""
    name = setup.name
    folder = os.path.join(arguments.out, name, f"test_mode_{test_mode}")
    os.makedirs(folder, exist_ok=True)
    say(f"scan: pattern with test_mode {test_mode} at the capture")
    faults = []
    plusargs = [f"+load_cycles={setup.longest}", f"+unload_cycles={setup.longest}",
                f"+capture_delay_ps={arguments.capture_delay_ps}",
                f"+test_mode_delay_ps={arguments.test_mode_delay_ps}",
                f"+capture_test_mode={test_mode}"]

    # Load, capture and unload the stitched netlist
    registers = setup.registers
    order = sorted(registers)
    wrapper = os.path.join(folder, "stitched_dut.sv")
    write_wrapper(wrapper, name, setup.modules[name], setup.constants, CHAIN_COUNT[name], order, registers,
                  setup.words, {})
    run_faults, streams = run_bench("stitched", name, setup.paths, wrapper, setup.models, template, folder,
                                    plusargs, arguments.timeout, reference=False)
    faults += run_faults
    loaded = states(streams.get(("state", "loaded")), order, registers)
    in_place = states(streams.get(("state", "captured")), order, registers)

    # Expected load of every chained register from the shifted pattern
    expected_load = {}
    for index, (chain, _parity) in enumerate(setup.chains):
        pattern = streams.get(("load", index))
        if pattern is None or len(pattern) != setup.longest:
            raise RuntimeError(f"chain {index}: no load pattern in the stitched run")
        for position, (key, inversions) in enumerate(chain):
            expected_load[key] = str(int(pattern[setup.longest - 1 - position]) ^ inversions)

    # Set the synthesized netlist to the same state and capture once
    reference_registers = setup.reference_registers
    forced = dict(expected_load)
    forced.update({key: loaded[key] for key in setup.off_chain})
    forced = {key: value for key, value in forced.items() if key in reference_registers}
    reference_order = sorted(reference_registers)
    reference_wrapper = os.path.join(folder, "synthesized_dut.sv")
    write_wrapper(reference_wrapper, name, setup.reference_modules[name], setup.constants, CHAIN_COUNT[name],
                  reference_order, reference_registers, setup.words, forced)
    run_faults, reference_streams = run_bench("synthesized", name, setup.reference_paths, reference_wrapper,
                                              setup.models, template, folder, plusargs, arguments.timeout,
                                              reference=True)
    faults += run_faults
    reference_loaded = states(reference_streams.get(("state", "loaded")), reference_order, reference_registers)
    expected = states(reference_streams.get(("state", "captured")), reference_order, reference_registers)
    wrong_force = [key for key, value in forced.items() if reference_loaded[key] != value]
    if wrong_force:
        faults.append(f"{len(wrong_force)} registers of the synthesized netlist did not take the loaded state, "
                      f"such as {', '.join(label(key) for key in wrong_force[:LISTED])}")

    # Compare the unloaded bits with the synthesized netlist's capture
    totals = [0, 0, 0, 0]
    for index, (chain, parity) in enumerate(setup.chains):
        samples = streams.get(("unload", index))
        if samples is None or len(samples) != setup.longest:
            faults.append(f"chain {index}: no unload stream in the stitched run")
            continue
        length = len(chain)
        bad_loads = [key for key, _inversions in chain if loaded[key] != expected_load[key]]
        compared = 0
        unknown = 0
        changed = 0
        mismatches = []
        for position, (key, inversions) in enumerate(chain):
            unloaded = state_of(samples[length - 1 - position], parity ^ inversions)
            want = expected.get(key, "x")
            if want == "x":
                unknown += 1
                continue
            compared += 1
            changed += want != expected_load[key]
            if unloaded != want:
                mismatches.append((key, unloaded, in_place[key], want))
        totals[0] += compared
        totals[1] += len(mismatches)
        totals[2] += unknown
        totals[3] += changed
        clock = "ring_clk" if index in RING_CHAINS.get(name, set()) else "core_clk"
        say(f"scan: chain {index} {clock}: {length} registers, {compared} bits compared, "
            f"{len(mismatches)} mismatches, {unknown} expected X, {changed} changed by the capture")
        if bad_loads:
            faults.append(f"chain {index}: {len(bad_loads)} registers did not load the shifted pattern, "
                          f"such as {', '.join(label(key) for key in bad_loads[:LISTED])}")
        if mismatches:
            listed = "; ".join(f"{label(key)} unloaded {got}, held {held}, expected {want}"
                               for key, got, held, want in mismatches[:LISTED])
            faults.append(f"chain {index}: {len(mismatches)} of {compared} bits mismatch: {listed}")
    say(f"scan: test_mode {test_mode}: {totals[0]} bits compared, {totals[1]} mismatches, {totals[2]} expected X, "
        f"{totals[3]} changed by the capture")
    return [f"test_mode {test_mode}: {fault}" for fault in faults]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(CHAIN_COUNT))
    parser.add_argument("netlist", help="stitched netlist of the level")
    parser.add_argument("reference", help="synthesized netlist of the level, before scan insertion")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="stitched netlist of a partition, for the top")
    parser.add_argument("--reference-block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="synthesized netlist of a partition, for the top")
    parser.add_argument("--sim", help="simulator command with {files} and {top}; default $SIM")
    parser.add_argument("--out", default="build/checks/scan_capture", help="work folder")
    parser.add_argument("--seed", type=int, default=1, help="seed of the input and memory values")
    parser.add_argument("--capture-test-mode", type=int, nargs="+", choices=(0, 1), default=[0, 1],
                        help="test_mode during the capture edge, one pattern each")
    parser.add_argument("--capture-delay-ps", type=int, default=10000,
                        help="time from the fall of scan_en to the capture edge")
    parser.add_argument("--test-mode-delay-ps", type=int, default=0,
                        help="time from the fall of scan_en to the fall of test_mode")
    parser.add_argument("--unknown-read-data", action="store_true",
                        help="leave the memories' read data as each run leaves it, mostly unknown")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    faults = []
    try:
        template = simulation.simulator_template(arguments.sim)
        setup = prepare(arguments)
        faults += setup.faults
        for test_mode in arguments.capture_test_mode:
            faults += capture_pattern(setup, arguments, test_mode, template)
    except (RuntimeError, ValueError, OSError, KeyError, IndexError) as error:
        faults.append(f"cannot run: {error}")

    name = arguments.level
    for fault in faults:
        say(f"scan: FAIL {fault}")
    if faults:
        say(f"SCAN CAPTURE FAIL {name}: {len(faults)} faults")
        return 1
    say(f"SCAN CAPTURE PASS {name}: {CHAIN_COUNT[name]} chains loaded, captured once and unloaded "
        f"for test_mode {' and '.join(map(str, arguments.capture_test_mode))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
