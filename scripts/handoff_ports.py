#!/usr/bin/env python3
"""Port slacks of the hand-off constraints against sign-off's"""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys
import tomllib

# Setup at the slow corner and hold at the fast one
CHECKS = (("SS", "max", "setup"), ("FF", "min", "hold"))
CORNERS = ("SS", "TT", "FF")

# Port groups by direction and name. A group may be left untimed by the
# constraints in some modes or on one side, for the reason given.
GROUPS = (
    ("s_axis inputs", "input", r"s_axis_(tdata|tkeep)\[\d+\]|s_axis_(tvalid|tlast)", {}),
    ("s_axis outputs", "output", r"s_axis_tready|s_axis_(carrier|weight)_ready\[\d+\]", {}),
    ("echo inputs", "input", r"echo_(strobe|slot|symbol)\[\d+\]", {}),
    ("ref outputs", "output", r"ref_(data|valid|first|last|miss)\[\d+\]", {}),
    ("ring inputs", "input", r"ring_in_data\[\d+\]|ring_in_frame", {}),
    ("ring outputs", "output", r"ring_out_data\[\d+\]|ring_out_frame", {}),
    ("scan controls", "input", r"scan_en|test_mode",
     {"*": "held by case analysis in every mode"}),
    ("scan inputs, core clock", "input", r"scan_in\[([0-689]|[1-4]\d)\]",
     {"func:*": "false path in the functional mode"}),
    ("scan input 7, ring clock", "input", r"scan_in\[7\]",
     {"func:*": "false path in the functional mode"}),
    ("scan outputs, core clock", "output", r"scan_out\[([0-689]|[1-4]\d)\]", {}),
    ("scan output 7, ring clock", "output", r"scan_out\[7\]", {}),
    ("resets", "input", r"(core|ring)_rst_n",
     {"*:hold": "hold cut by a false path"}),
    ("sector number", "input", r"sector_id\[\d+\]",
     {"*:hold": "hold cut by a false path"}),
)
CLOCK_PORTS = ("core_clk", "ring_clk")

# Lines of sign-off's timing table that this check does not read
OTHER_KINDS = {"call", "cell", "cell_arc", "clock", "loaded", "macro_pin", "nearest", "port", "register",
               "sdc", "sink", "width"}


def fail(text):
    sys.exit(f"handoff_ports: FAIL, {text}")


def progress(text):
    print(f"handoff_ports: {text}", flush=True)


def netlist_ports(path):
    """Return {port: direction} of the top module of a netlist"""
    ports = {}
    text = path.read_text()
    match = re.search(r"^module\s+dsr_top\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module dsr_top in {path}")
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;",
                                                match.group(1), re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        fail(f"no port declared in {path}")
    return ports


def port_groups(ports):
    """Return {port: group}, failing on a port in no group or in two"""
    found = {}
    for port, direction in ports.items():
        if port in CLOCK_PORTS:
            continue
        names = [name for name, kind, pattern, untimed in GROUPS
                 if kind == direction and re.fullmatch(pattern, port)]
        if len(names) != 1:
            fail(f"{direction} {port} falls in {len(names)} port groups")
        found[port] = names[0]
    return found


def untimed_reason(group, mode, check):
    """Return why the constraints leave a group untimed, or None"""
    reasons = next(untimed for name, kind, pattern, untimed in GROUPS if name == group)
    for key in (f"{mode}:{check}", f"{mode}:*", f"*:{check}", "*"):
        if key in reasons:
            return reasons[key]
    return None


def read_signoff_table(path, side):
    """Return the slack lines of one side, sign-off's reference registers and its port list"""
    if not path.is_file():
        fail(f"no sign-off table {path}")
    slacks = []
    references = {}
    ports = {}
    worst = None
    ended = False
    for number, line in enumerate(path.read_text().split("\n"), 1):
        if ended:
            if line:
                fail(f"{path}:{number} follows the end line")
            continue
        fields = line.split("\t")
        kind = fields[0]
        if kind == "end" and len(fields) == 1:
            ended = True
        elif kind == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                fail(f"{path}:{number} is an unreadable slack line: {line}")
            if fields[1] == side:
                slacks.append((float(fields[4]) * 1000.0, fields[5], fields[6]))
        elif kind == "worst":
            if len(fields) != 3 or fields[1] not in ("max", "min"):
                fail(f"{path}:{number} is an unreadable worst line: {line}")
            if fields[1] == side:
                worst = float(fields[2]) * 1000.0
        elif kind == "reference":
            if len(fields) != 4:
                fail(f"{path}:{number} is an unreadable reference line: {line}")
            references[fields[1]] = (fields[2], float(fields[3]) * 1000.0)
        elif kind == "port":
            if len(fields) < 6 or fields[2] not in ("input", "output", "inout"):
                fail(f"{path}:{number} is an unreadable port line: {line}")
            ports[fields[1]] = fields[2]
        elif kind not in OTHER_KINDS:
            fail(f"{path}:{number} is a line of unknown kind: {line[:120]}")
    if not ended:
        fail(f"{path} has no end line, so the run did not finish")
    if not slacks or worst is None:
        fail(f"{path} has no {side} slack")
    if abs(min(slack for slack, end, start in slacks) - worst) > 0.001:
        fail(f"{path}: the worst {side} slack {worst:.3f} ps is not the least of its endpoints")
    return slacks, references, ports


def read_report_worst(path):
    """Return the least slack of sign-off's path report, in ps"""
    if not path.is_file():
        fail(f"no sign-off report {path}")
    slacks = [float(value) * 1000.0 for value in
              re.findall(r"^\s+(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", path.read_text(), re.M)]
    if not slacks:
        fail(f"no slack read from {path}")
    return min(slacks)


def read_session_table(path, side):
    """Return the slack lines that the hand-off session wrote"""
    if not path.is_file():
        fail(f"no table {path} from the hand-off session")
    lines = path.read_text().split("\n")
    if lines[-2:] != ["end", ""]:
        fail(f"{path} has no end line, so the session did not finish")
    slacks = []
    for number, line in enumerate(lines[:-2], 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] != "slack" or fields[1] != side:
            fail(f"{path}:{number} is an unreadable slack line: {line}")
        slacks.append((float(fields[2]), fields[3], fields[4]))
    if not slacks:
        fail(f"{path} has no slack")
    return slacks


def worst_by_group(slacks, groups, ports):
    """Return {group: least slack} of the paths that start or end at a port"""
    worst = {}
    for slack, endpoint, startpoint in slacks:
        touched = set()
        if ports.get(endpoint) == "output" and endpoint in groups:
            touched.add(groups[endpoint])
        if ports.get(startpoint) == "input" and startpoint in groups:
            touched.add(groups[startpoint])
        for group in touched:
            worst[group] = min(worst.get(group, slack), slack)
    return worst


def read_references(path):
    """Return {corner: {clock: (register, latency)}} from the hand-off reference file"""
    if not path.is_file():
        fail(f"no reference file {path}")
    found = {}
    corner = None
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"    (ss|tt|ff) \{", line)
        if match:
            corner = match.group(1).upper()
            found[corner] = {}
            continue
        match = re.fullmatch(r"        (\S+) \{register \{(\S+)\} latency_ps (-?[\d.]+)\}", line)
        if match:
            if corner is None:
                fail(f"{path}: a register outside a corner: {line}")
            found[corner][match.group(1)] = (match.group(2), float(match.group(3)))
        elif line.strip() == "}":
            corner = None
    if sorted(found) != sorted(CORNERS) or not all(found.values()):
        fail(f"{path} does not name a register of every clock at {', '.join(CORNERS)}")
    return found


def same_extraction(ours, theirs):
    """Tell whether two SPEF files differ in no line but their date"""
    with open(ours) as first, open(theirs) as second:
        for line_one, line_two in zip(first, second, strict=False):
            if line_one != line_two and not (line_one.startswith("*DATE") and line_two.startswith("*DATE")):
                return False
        return first.read(1) == "" and second.read(1) == ""


def wait_for(session):
    """Wait for one timing session, failing if it failed"""
    process, channel, name, tag, log = session
    status = process.wait()
    channel.close()
    if status != 0:
        print(log.read_text()[-2000:])
        fail(f"the hand-off session of {name} at {tag} ended with {status}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", type=pathlib.Path, help="sign-off configuration of the revision")
    parser.add_argument("handoff", type=pathlib.Path, help="hand-off folder of the revision")
    parser.add_argument("signoff", type=pathlib.Path, help="sign-off run of the configuration (its --out)")
    parser.add_argument("out", type=pathlib.Path, help="folder for the sessions' tables and logs")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--libs", nargs=2, action="append", default=[], metavar=("CORNER", "FILES"),
                        help="timing views of a corner, in reading order")
    parser.add_argument("--modes", nargs="*", help="time these modes only")
    parser.add_argument("--checks", nargs="*", choices=[check for tag, side, check in CHECKS],
                        help="make these checks only")
    parser.add_argument("--jobs", type=int, default=1, help="sessions side by side")
    parser.add_argument("--limit", type=float, default=1.0, help="largest difference in ps")
    args = parser.parse_args()
    views = {corner.upper(): files.split() for corner, files in args.libs}
    args.out.mkdir(parents=True, exist_ok=True)

    modes = tomllib.loads(args.config.read_text()).get("mode", [])
    if not modes:
        fail(f"{args.config} lists no mode")
    ports = netlist_ports(args.handoff / "dsr_top.v")
    groups = port_groups(ports)
    failures = []

    # Take sign-off's run only if it extracted the same wires
    for tag in ("SS", "FF"):
        ours = args.handoff / f"dsr_top_{tag.lower()}.spef"
        theirs = args.signoff / "parasitics" / f"{tag}.spef"
        if not ours.is_file() or not theirs.is_file():
            fail(f"no extraction {ours if not ours.is_file() else theirs}")
        if not same_extraction(ours, theirs):
            fail(f"{theirs} differs from {ours}: the sign-off run is of another layout")
    progress(f"sign-off's extraction in {args.signoff} is the hand-off extraction")

    # Hold the reference registers to those that sign-off took
    references = read_references(args.handoff / "sdc" / "port_reference.sdc")
    rows = []
    for mode in modes:
        for tag in CORNERS:
            table = args.signoff / "timing" / mode["name"] / tag / "sta.tsv"
            slacks, taken, signoff_ports = read_signoff_table(table, "max")
            if signoff_ports != ports:
                fail(f"the ports of {table} are not those of {args.handoff / 'dsr_top.v'}")
            if sorted(taken) != sorted(references[tag]):
                failures.append(f"{mode['name']} {tag}: sign-off takes references of {sorted(taken)}")
            for clock, (register, latency) in sorted(references[tag].items()):
                if clock not in taken:
                    continue
                signoff_register, signoff_latency = taken[clock]
                same = register == signoff_register and abs(latency - signoff_latency) < 0.01
                rows.append(f"  {mode['name']:6}{tag:4}{clock:10}{latency:10.3f}{signoff_latency:10.3f}  "
                            f"{'same register' if same else 'sign-off takes ' + signoff_register}")
                if not same:
                    failures.append(f"{mode['name']} {tag} {clock}: the copy counts from {register}, "
                                    f"sign-off from {signoff_register}")
    print("handoff_ports: reference registers, latency in ps (hand-off, sign-off)")
    print("\n".join(rows))

    # Time each mode from the hand-off folder
    timer = shlex.split(args.timer)
    sessions = []
    for mode in modes:
        if args.modes is not None and mode["name"] not in args.modes:
            continue
        files = [pathlib.Path(name).name for name in mode["sdc"]]
        for tag, side, check in CHECKS:
            if args.checks is not None and check not in args.checks:
                continue
            if not views.get(tag) or any(not os.path.isfile(lib) for lib in views[tag]):
                fail(f"no timing view of {tag} among {views.get(tag)}")
            corner = tag.lower()
            output = args.out / f"{mode['name']}_{corner}.tsv"
            log = args.out / f"{mode['name']}_{corner}.log"
            output.unlink(missing_ok=True)
            environment = dict(os.environ, PORTS_HANDOFF=str(args.handoff), PORTS_MODE=mode["name"],
                               PORTS_CORNER=corner, PORTS_SIDE=side, PORTS_OUT=str(output),
                               PORTS_SDC=" ".join(files), PORTS_LIBS=" ".join(views[tag]))
            sessions.append((mode["name"], tag, side, check, output, log, environment))
    if not sessions:
        fail("no mode or check left to time")
    running = []
    for name, tag, side, check, output, log, environment in sessions:
        while len(running) >= args.jobs:
            wait_for(running.pop(0))
        progress(f"timing {name} {check} at {tag} from {args.handoff} (log {log})")
        channel = open(log, "w")
        process = subprocess.Popen([*timer, "scripts/handoff_ports.tcl"], env=environment,
                                   stdout=channel, stderr=subprocess.STDOUT)
        running.append((process, channel, name, tag, log))
    for session in running:
        wait_for(session)

    # Compare the worst slack of each port group
    table = [f"{'mode':7}{'check':7}{'port group':28}{'sign-off':>10}{'hand-off':>10}{'difference':>12}"]
    for name, tag, side, check, output, log, environment in sessions:
        ours = worst_by_group(read_session_table(output, side), groups, ports)
        signoff_table = args.signoff / "timing" / name / tag / "sta.tsv"
        signoff_slacks, taken, signoff_ports = read_signoff_table(signoff_table, side)
        theirs = worst_by_group(signoff_slacks, groups, ports)
        report = args.signoff / "timing" / name / tag / f"{check}.rpt"
        report_worst = read_report_worst(report)
        table_worst = min(slack for slack, end, start in signoff_slacks)
        if abs(report_worst - table_worst) > 0.05:
            fail(f"{report} gives {report_worst:.1f} ps and its table {table_worst:.1f} ps")

        for group, kind, pattern, untimed in GROUPS:
            reason = untimed_reason(group, name, check)
            start = f"{name:7}{check:7}{group:28}"
            if group not in ours and group not in theirs:
                if reason:
                    table.append(f"{start}{'untimed':>10}{'untimed':>10}  {reason}")
                else:
                    table.append(f"{start}{'none':>10}{'none':>10}  FAIL, no path in either")
                    failures.append(f"{name} {check} {group}: no path in either session")
            elif group not in ours or group not in theirs:
                missing = "hand-off" if group not in ours else "sign-off"
                table.append(f"{start}  FAIL, no path in the {missing} session")
                failures.append(f"{name} {check} {group}: no path in the {missing} session")
            else:
                difference = round(ours[group] - theirs[group], 2) + 0.0
                mark = ""
                if abs(difference) > args.limit:
                    mark = "  over"
                    failures.append(f"{name} {check} {group}: {difference:+.2f} ps, "
                                    f"over the limit of {args.limit} ps")
                elif reason:
                    mark = "  timed, where the table expects no path"
                    failures.append(f"{name} {check} {group}: timed, where the table expects no path")
                table.append(f"{start}{theirs[group]:10.2f}{ours[group]:10.2f}{difference:12.2f}{mark}")

    print("handoff_ports: worst slack of each port group in ps")
    print("\n".join(table))
    (args.out / "ports.txt").write_text("\n".join(rows + [""] + table) + "\n")
    if failures:
        for text in failures:
            print(f"handoff_ports: {text}")
        fail(f"{len(failures)} differences or missing groups")
    progress(f"PASS, every port group within {args.limit} ps of sign-off")


if __name__ == "__main__":
    main()
