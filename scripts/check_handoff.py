#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

WARNING = re.compile(r"^(\[WARNING|\[ERROR|Warning|Error)")
LEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "bidirect"}
CLOCK_TO_OUTPUT = {"Reg_Clk_to_Q", "Latch_En_to_Q", "combinational", "tristate_enable", "tristate_disable"}
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
    "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_load", "set_driving_cell", "set_input_transition", "set_case_analysis", "set_timing_derate",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_disable_timing",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_units", "set_operating_conditions",
    "set_wire_load_mode", "set_logic_zero", "set_logic_one", "set_ideal_network",
}


class Judge:
    def __init__(self, level):
        self.level = level
        self.failures = 0
        self.lines = []

    def report(self, check, passed, detail):
        self.lines.append(f"handoff: {self.level} {check}: {'PASS' if passed else 'FAIL'} {detail}".rstrip())
        if not passed:
            self.failures += 1

    def flush(self):
        for line in self.lines:
            print(line, flush=True)
        self.lines = []


# SESSIONS
def run_session(command, part, work, name, env_extra):
    dump = os.path.join(work, f"{name}.dump")
    log = os.path.join(work, f"{name}.log")
    if os.path.exists(dump):
        os.remove(dump)
    env = dict(os.environ, CHECK_PART=part, CHECK_DUMP=dump, **env_extra)
    with open(log, "w") as out:
        status = subprocess.call(shlex.split(command) + [SCRIPT], env=env, stdout=out, stderr=subprocess.STDOUT,
                                 stdin=subprocess.DEVNULL)
    with open(log) as text:
        lines = text.read().splitlines()
    return status, lines, dump


def step_messages(lines, step):
    """The warnings and errors printed inside one marked step, and whether the step ended."""
    inside = False
    ended = False
    messages = []
    for line in lines:
        if line == f"handoff-step: begin {step}":
            inside = True
        elif line == f"handoff-step: end {step}":
            inside = False
            ended = True
        elif inside and WARNING.match(line):
            messages.append(line)
    return ended, messages


def session_ok(judge, check, status, lines, dump, part):
    errors = [line for line in lines if line.startswith("handoff-step: error")]
    if status != 0 or f"handoff-step: done {part}" not in lines or not os.path.exists(dump):
        detail = errors[0] if errors else (lines[-1] if lines else "no output")
        judge.report(check, False, f"session exited with {status}: {detail}")
        return False
    return True


def read_dump(dump):
    with open(dump) as text:
        return [line.split() for line in text.read().splitlines() if line.strip()]


def names(items, limit=6):
    items = sorted(items)
    shown = " ".join(items[:limit])
    return shown + (f" and {len(items) - limit} more" if len(items) > limit else "")


# NETLIST
def netlist_ports(judge, args, work):
    status, lines, dump = run_session(args.timer, "netlist", work, "netlist", {
        "CHECK_TOP": args.level, "CHECK_LIBS": args.libs["ss"], "CHECK_NETLIST": path(args, ".v"),
        "CHECK_SDC": path(args, f"_{args.liberty_mode}.sdc")})
    if not session_ok(judge, "netlist", status, lines, dump, "netlist"):
        return None
    ended, messages = step_messages(lines, "netlist")
    judge.report("netlist links", ended and not messages,
                 f"{len(messages)} warnings, first: {messages[0]}" if messages else "with no warning")
    ports = {}
    for fields in read_dump(dump):
        ports[fields[1]] = {"direction": fields[2], "late": fields[3] == "1", "early": fields[4] == "1",
                            "clock": fields[5] == "1"}
        ports[fields[1]]["timed"] = ports[fields[1]]["late"] or ports[fields[1]]["early"]
    timed = sum(1 for port in ports.values() if port["timed"])
    clocks = [name for name, port in ports.items() if port["clock"]]
    judge.report("netlist ports", bool(ports),
                 f"{len(ports)} ports, {timed} timed in {args.liberty_mode}, clocks {' '.join(sorted(clocks))}")
    return ports


def compare_pins(judge, check, pins, ports):
    missing = set(ports) - set(pins)
    extra = set(pins) - set(ports)
    turned = {name for name in set(pins) & set(ports) if pins[name] != ports[name]["direction"]}
    faults = []
    if missing:
        faults.append(f"missing {names(missing)}")
    if extra:
        faults.append(f"not in the netlist {names(extra)}")
    if turned:
        faults.append(f"other direction {names(turned)}")
    judge.report(check, not faults, "; ".join(faults) if faults else f"{len(pins)} pins equal the netlist's ports")


# LIBERTY
def check_liberty(judge, args, work, corner, ports):
    check = f"liberty {corner.upper()}"
    liberty = path(args, f"_{corner}.lib")
    status, lines, dump = run_session(args.timer, "liberty", work, f"liberty_{corner}", {
        "CHECK_TOP": args.level, "CHECK_LIBERTY": liberty})
    if not session_ok(judge, check, status, lines, dump, "liberty"):
        return
    ended, messages = step_messages(lines, "liberty")
    errors = [line for line in messages if "ERROR" in line or line.startswith("Error")]
    judge.report(f"{check} loads", ended and not errors,
                 f"{len(errors)} errors" if errors else f"{len(messages)} warnings")
    pins = {}
    arcs = []
    for fields in read_dump(dump):
        if fields[0] == "pin":
            pins[fields[1]] = fields[2]
        elif fields[0] == "arc":
            arcs.append((fields[1], fields[2], fields[3]))
    compare_pins(judge, f"{check} pins", pins, ports)

    # An input timed late needs a setup check against a clock, and one timed early a hold check, unless a
    # path leads through it to an output; a timed output needs an arc from a clock or from an input. A clock port must start arcs, and a port
    # that the mode holds by case analysis needs none.
    constants = parse_sdc(path(args, f"_{args.liberty_mode}.sdc"))[2]
    roles_to = {}
    roles_from = {}
    for source, sink, role in arcs:
        roles_to.setdefault(sink, set()).add(role)
        roles_from.setdefault(source, set()).add(role)
    bare = []
    for name, port in ports.items():
        if name not in pins:
            continue
        into = roles_to.get(name, set())
        out_of = roles_from.get(name, set())
        if port["clock"]:
            ok = bool(out_of)
        elif not port["timed"] or name in constants:
            continue
        elif port["direction"] == "input":
            needed = {"setup"} if port["late"] else set()
            needed |= {"hold"} if port["early"] else set()
            ok = needed <= into or "combinational" in out_of
        else:
            ok = bool(into & CLOCK_TO_OUTPUT)
        if not ok:
            bare.append(name)
    timed = sum(1 for name, port in ports.items() if port["clock"] or (port["timed"] and name not in constants))
    judge.report(f"{check} arcs", not bare,
                 f"{len(bare)} timed ports without arcs: {names(bare)}" if bare
                 else f"every one of {timed} timed ports has its arcs ({len(arcs)} arcs)")


# LEF
def check_lef(judge, args, work, ports):
    lef = args.lef or path(args, ".lef")
    status, lines, dump = run_session(args.layout, "lef", work, "lef", {
        "CHECK_TOP": args.level, "CHECK_TECH_LEF": args.tech_lef, "CHECK_LEF": lef})
    if not session_ok(judge, "lef", status, lines, dump, "lef"):
        return
    ended, messages = step_messages(lines, "lef")
    errors = [line for line in messages if "ERROR" in line or line.startswith("Error")]
    judge.report("lef loads", ended and not errors, f"{len(errors)} errors" if errors else f"{len(messages)} warnings")
    width = height = None
    shapes = {}
    kinds = {}
    obstructions = set()
    for fields in read_dump(dump):
        if fields[0] == "size":
            width, height = float(fields[1]), float(fields[2])
        elif fields[0] == "pin":
            name, io_type, sig_type, layer = fields[1:5]
            kinds[name] = (io_type, sig_type)
            shapes.setdefault(name, []).append((layer, *map(float, fields[5:9])))
        elif fields[0] == "obs":
            obstructions.add(fields[1])

    signal = {name: LEF_DIRECTIONS.get(kind[0], kind[0]) for name, kind in kinds.items() if kind[1] == "SIGNAL"}
    compare_pins(judge, "lef pins", signal, ports)

    settings = read_settings(args.settings)
    supply_layer = settings.get("grid_pin_layer")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        layers = {shape[0] for shape in shapes.get(supply, [])}
        ok = kinds.get(supply, ("", ""))[1] == use and supply_layer in layers
        judge.report(f"lef supply {supply}", ok,
                     f"{use} on {' '.join(sorted(layers)) or 'no layer'} (grid pins on {supply_layer})")
    judge.report("lef obstructions", bool(obstructions), f"on {' '.join(sorted(obstructions)) or 'no layer'}")

    # Each signal pin must touch an edge of the outline on a layer that the floorplan gives that side.
    sides = {}
    faults = []
    for name in signal:
        found = None
        for layer, x_min, y_min, x_max, y_max in shapes[name]:
            touching = [side for side, at_edge in (
                ("west", x_min <= 0.0), ("east", x_max >= width), ("south", y_min <= 0.0),
                ("north", y_max >= height)) if at_edge]
            for side in touching:
                if layer in settings.get(f"pin_layers({side})", "").split():
                    found = (side, layer)
        if found:
            sides[found] = sides.get(found, 0) + 1
        else:
            faults.append(name)
    summary = ", ".join(f"{side} {layer} {count}" for (side, layer), count in sorted(sides.items()))
    judge.report("lef pin sides", bool(signal) and not faults,
                 f"{len(faults)} pins off their side's layers: {names(faults)}" if faults
                 else f"outline {width} x {height} um; {summary}")


def read_settings(file_name):
    settings = {}
    with open(file_name) as text:
        for line in text:
            sourced = re.match(r"^source\s+(\S+)\s*$", line)
            if sourced:
                settings.update(read_settings(sourced.group(1)))
                continue
            match = re.match(r"^set\s+(\S+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


# SDC
def sdc_commands(file_name):
    with open(file_name) as text:
        joined = re.sub(r"\\\n", " ", text.read())
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.strip().startswith("#")]


def sdc_ports(text):
    found = []
    for group in re.findall(r"get_ports\s+(\{[^}]*\}|[^\]\s]+)", text):
        found.extend(group.strip("{}").split())
    return found


def parse_sdc(file_name):
    """The commands outside SDC, the clock ports, the ports held by case analysis, the ports that start a
    max delay, and the sides of each port's input and output delays."""
    unknown = set()
    clocks, constants, max_from = set(), set(), set()
    delays = {"set_input_delay": {}, "set_output_delay": {}}
    for command in sdc_commands(file_name):
        word = command.split()[0]
        if word not in SDC_COMMANDS:
            unknown.add(word)
        elif word == "create_clock":
            clocks.update(sdc_ports(command))
        elif word == "set_case_analysis":
            constants.update(sdc_ports(command))
        elif word in delays:
            sides = [side for side in ("min", "max") if f" -{side}" in command] or ["min", "max"]
            for name in sdc_ports(command):
                delays[word].setdefault(name, set()).update(sides)
        elif word == "set_max_delay" and " -from " in command:
            start = command.split(" -from ", 1)[1].split(" -to ", 1)[0].split(" -through ", 1)[0]
            max_from.update(sdc_ports(start))
    return unknown, clocks, constants, max_from, delays


def check_sdc(judge, args, work, mode, ports):
    check = f"sdc {mode}"
    sdc = path(args, f"_{mode}.sdc")
    status, lines, dump = run_session(args.timer, "sdc", work, f"sdc_{mode}", {
        "CHECK_TOP": args.level, "CHECK_LIBS": args.libs["ss"], "CHECK_NETLIST": path(args, ".v"),
        "CHECK_SDC": sdc})
    if not session_ok(judge, check, status, lines, dump, "sdc"):
        return
    ended, messages = step_messages(lines, "constraints")
    judge.report(f"{check} reads alone", ended and not messages,
                 f"{len(messages)} warnings or errors, first: {messages[0]}" if messages
                 else "with no warning and no unmatched object")

    unknown, clocks, constants, max_from, delays = parse_sdc(sdc)
    judge.report(f"{check} stands alone", not unknown,
                 f"commands outside SDC: {' '.join(sorted(unknown))}" if unknown else "SDC commands only")

    bare = []
    for name, port in ports.items():
        if name in clocks or name in constants:
            continue
        kind = "set_input_delay" if port["direction"] == "input" else "set_output_delay"
        if delays[kind].get(name) == {"min", "max"}:
            continue
        if port["direction"] == "input" and name in max_from:
            continue
        bare.append(name)
    judge.report(f"{check} ports", not bare,
                 f"{len(bare)} ports without delay, clock or case: {names(bare)}" if bare
                 else f"{len(ports)} ports: {len(clocks)} clocks, {len(constants)} held by case analysis, "
                      f"{len(max_from)} bounded by a max delay, the rest with min and max delays")


# FILES
def check_files(judge, args):
    expected = [".gds", ".lef", ".v", "_chains.txt", "README.txt"] + [f"_{corner}.lib" for corner in args.corners] \
        + [f"_{corner}.spef" for corner in args.corners] + [f"_{mode}.sdc" for mode in args.modes]
    files = [path(args, ending) for ending in expected] + [os.path.join(args.folder, name) for name in args.extra_files]
    missing = [os.path.basename(name) for name in files if not os.path.exists(name) or not os.path.getsize(name)]
    judge.report("files", not missing, f"missing or empty: {' '.join(missing)}" if missing else f"{len(files)} files")
    if missing:
        return
    with open(path(args, ".gds"), "rb") as gds:
        header = gds.read(4)
    judge.report("gds", header == b"\x00\x06\x00\x02", "stream header" if header == b"\x00\x06\x00\x02"
                 else "no GDSII stream header")
    for corner in args.corners:
        with open(path(args, f"_{corner}.spef")) as spef:
            head = spef.read(4096)
        match = re.search(r'^\*DESIGN "([^"]*)"', head, re.MULTILINE)
        judge.report(f"spef {corner.upper()}", bool(match) and match.group(1) == args.level,
                     f"design {match.group(1) if match else 'not named'}")


def path(args, ending):
    if ending == "README.txt":
        return os.path.join(args.folder, ending)
    return os.path.join(args.folder, args.level + ending)


SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_handoff.tcl")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--libs", nargs=2, action="append", metavar=("CORNER", "FILES"), required=True)
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--liberty-mode", default="func")
    parser.add_argument("--extra-files", nargs="*", default=[])
    parser.add_argument("--lef", help="a LEF to judge in place of the folder's own")
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()
    args.libs = dict(args.libs)
    os.makedirs(args.work, exist_ok=True)

    judge = Judge(args.level)
    missing = [name for name in [path(args, ".v"), path(args, f"_{args.liberty_mode}.sdc")]
               if not os.path.exists(name)]
    if missing:
        judge.report("inputs", False, f"missing {' '.join(missing)}")
        judge.flush()
        print(f"handoff: {args.level} FAIL")
        return 1
    check_files(judge, args)
    ports = netlist_ports(judge, args, args.work)
    judge.flush()
    if ports:
        # Each session has a judge of its own, so that its lines stay together in the report.
        tasks = [(check_lef, ())] + [(check_liberty, (corner,)) for corner in args.corners] \
            + [(check_sdc, (mode,)) for mode in args.modes]
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            jobs = []
            for function, extra in tasks:
                part = Judge(args.level)
                jobs.append((part, pool.submit(function, part, args, args.work, *extra, ports)))
            for part, job in jobs:
                try:
                    job.result()
                except Exception as fault:
                    part.report("judge", False, f"{type(fault).__name__}: {fault}")
                part.flush()
                judge.failures += part.failures
    print(f"handoff: {args.level} {'PASS' if judge.failures == 0 and ports else 'FAIL'}")
    return 0 if judge.failures == 0 and ports else 1


if __name__ == "__main__":
    sys.exit(main())
