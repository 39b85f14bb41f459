#!/usr/bin/env python3
"""Faulty copies of a stitched netlist for the scan check's own test"""

import argparse
import re
import sys

import netlist
from scan_shift import Level


def rewire(text, instance, pin, connection):
    """Connect one pin of one instance to another net in the netlist text"""
    name = re.escape(instance.name)
    header = re.search(rf"\s{re.escape(instance.cell)}\s+\\?{name}\s*\(", text)
    if header is None:
        raise RuntimeError(f"no instance {instance.name} in the text")
    end = text.index(";", header.end())
    body = text[header.end():end]
    changed, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}({connection})", body, count=1)
    if count != 1:
        raise RuntimeError(f"no pin {pin} on {instance.name}")
    return text[:header.end()] + changed + text[end:]


def invert_pin(text, module, instance, pin, net):
    """Drive one pin of one instance through a new inverter from its old net"""
    name = re.escape(instance.name)
    header = re.search(rf"\s{re.escape(instance.cell)}\s+\\?{name}\s*\(", text)
    if header is None:
        raise RuntimeError(f"no instance {instance.name} in the text")
    end = text.index(";", header.end())
    connection = re.search(rf"\.{pin}\s*\(([^()]*)\)", text[header.end():end])
    if connection is None:
        raise RuntimeError(f"no pin {pin} on {instance.name}")
    text = rewire(text, instance, pin, net)
    body = re.search(rf"^\s*module\s+{re.escape(module)}\b[^;]*;\n(.*?)^\s*endmodule", text, re.M | re.S)
    if body is None:
        raise RuntimeError(f"no module {module} in the text")
    inverter = f" INVx1_ASAP7_75t_R {net}_inverter (.A({connection.group(1).strip()} ),\n    .Y({net}));\n"
    return (text[:body.start(1)] + f" wire {net};\n" + text[body.start(1):body.end(1)] + inverter
            + text[body.end(1):])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN", help="tie the SI of the chain's middle flop low")
    parser.add_argument("--swap", type=int, nargs=2, metavar="CHAIN", help="exchange the drivers of two scan outputs")
    parser.add_argument("--ring-flop", type=int, metavar="CHAIN", help="clock the chain's middle flop from ring_clk")
    parser.add_argument("--invert-data", type=int, metavar="CHAIN",
                        help="put an inverter before the D input of the chain's middle flop")
    parser.add_argument("--rename-flop", type=int, metavar="CHAIN", help="rename the chain's middle flop")
    arguments = parser.parse_args()

    modules = netlist.read_netlists([arguments.netlist])
    level = Level(modules[arguments.level], modules)
    with open(arguments.netlist) as handle:
        text = handle.read()

    def middle_flop(chain):
        _start, flops, _partitions, _inversions, problem = level.trace(chain)
        if problem is not None or not flops:
            raise RuntimeError(f"chain {chain} of {arguments.netlist} cannot be traced: {problem}")
        return flops[len(flops) // 2]

    if arguments.break_chain is not None:
        flop = middle_flop(arguments.break_chain)
        text = rewire(text, flop, "SI", "1'b0")
        print(f"scan fault: chain {arguments.break_chain} broken at {flop.name}")
    if arguments.swap:
        first, second = arguments.swap
        drivers = [level.drivers[level.source(f"scan_out[{index}]")] for index in (first, second)]
        (first_instance, first_pin, _), (second_instance, second_pin, _) = drivers
        text = rewire(text, first_instance, first_pin, f"scan_out[{second}]")
        text = rewire(text, second_instance, second_pin, f"scan_out[{first}]")
        print(f"scan fault: scan_out[{first}] and scan_out[{second}] exchanged")
    if arguments.ring_flop is not None:
        flop = middle_flop(arguments.ring_flop)
        text = rewire(text, flop, "CLK", "ring_clk")
        print(f"scan fault: {flop.name} on chain {arguments.ring_flop} clocked from ring_clk")

    if arguments.invert_data is not None:
        flop = middle_flop(arguments.invert_data)
        text = invert_pin(text, arguments.level, flop, "D", "scan_fault_data")
        print(f"scan fault: D input of {flop.name} on chain {arguments.invert_data} inverted")

    if arguments.rename_flop is not None:
        flop = middle_flop(arguments.rename_flop)
        pattern = rf"(\s{re.escape(flop.cell)}\s+)\\?{re.escape(flop.name)}(\s*\()"
        text, count = re.subn(pattern, lambda match: f"{match.group(1)}\\{flop.name}_renamed {match.group(2)}",
                              text, count=1)
        if count != 1:
            raise RuntimeError(f"no instance {flop.name} in the text")
        print(f"scan fault: {flop.name} on chain {arguments.rename_flop} renamed {flop.name}_renamed")

    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
