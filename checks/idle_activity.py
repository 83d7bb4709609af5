#!/usr/bin/env python3
"""Activity of one window of the RTL workload run, carried onto the flat netlist for the timer."""

import argparse
import re
import sys

SCOPE = ("ksap_tb", "dut")
CLOCKS = {"clk", "pclk"}


def fail(message):
    print(f"idle_activity: {message}")
    sys.exit(1)


def read_saif(path):
    """{(scope, ..., net): (t0, t1, tx, tc)} under the design's scope, and the window's duration."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    duration = re.search(r"\(DURATION (\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE (\d+) (\w+)\)", text)
    if not duration or not timescale or timescale.groups() != ("1", "ps"):
        fail(f"{path} has no duration or no 1 ps timescale")
    nets = {}
    path_names = []
    depth_of_scope = []
    depth = 0
    for match in re.finditer(r"\(INSTANCE ((?:\\.|[^\s()])+)|\(((?:\\.|[^\s()])+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)|\(|\)", text):
        if match.group(1) is not None:
            depth += 1
            path_names.append(unescape(match.group(1)))
            depth_of_scope.append(depth)
        elif match.group(2) is not None:
            if tuple(path_names[:2]) == SCOPE:
                key = tuple(path_names[2:]) + (unescape(match.group(2)),)
                nets[key] = tuple(int(match.group(index)) for index in range(3, 7))
        elif match.group(0) == "(":
            depth += 1
        else:
            if depth_of_scope and depth_of_scope[-1] == depth:
                depth_of_scope.pop()
                path_names.pop()
            depth -= 1
    if not nets:
        fail(f"{path} has no nets under {'/'.join(SCOPE)}")
    return nets, int(duration.group(1))


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_netlist(path):
    """{module: [(cell, instance, {pin: net})]} and {module: [(direction, port)]} of a structural netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    modules = {}
    ports = {}
    for module in re.finditer(r"^module (\S+)\s*\((.*?)^endmodule", text, re.M | re.S):
        body = module.group(2)
        instances = []
        for instance in re.finditer(r"^ (\S+) (\\\S+ |\S+) *\((.*?)\);", body, re.M | re.S):
            cell, name = instance.group(1), instance.group(2).strip()
            if cell in ("input", "output", "inout", "wire", "assign"):
                continue
            if name.startswith("\\"):
                name = name[1:]
            pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", instance.group(3)))
            instances.append((cell, name, pins))
        modules[module.group(1)] = instances
        declared = []
        for direction, width, names in re.findall(r"^ (input|output) (\[\d+:\d+\] )?([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    declared += [(direction, f"{name}[{bit}]") for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    declared.append((direction, name))
        ports[module.group(1)] = declared
    return modules, ports


# Synthesis keeps register names, so a flop takes the activity of its RTL register, with the phases swapped at a QN
# output. Macros and the clock gates of the RTL sit in wrappers, whose outputs the simulation records.
def annotations(instances, rtl, scope, counts):
    """[(instance, pin, (t0, t1, tx, tc))] for the leaf instances of one level, under an RTL scope."""
    found = []
    for cell, name, pins in instances:
        if re.match(r"(SDF|DFF)", cell):
            counts["flops"] += 1
            output = "QN" if "QN" in pins else "Q" if "Q" in pins else None
            key = scope + tuple(name.split("$", 1)[0].split("."))
            if output is None or key not in rtl:
                counts["flops_unmatched"] += 1
                continue
            t0, t1, tx, tc = rtl[key]
            found.append((name, output, (t1, t0, tx, tc) if output == "QN" else (t0, t1, tx, tc)))
            counts["flops_matched"] += 1
        elif cell.startswith("ICG") and name.endswith(".u_cell"):
            counts["wrapped_gates"] += 1
            key = scope + tuple(name[: -len(".u_cell")].split(".")) + ("gated_clk",)
            if key not in rtl:
                fail(f"no gated_clk of the clock gate {'/'.join(scope)}/{name} in the simulation")
            found.append((name, "GCLK", rtl[key]))
        elif cell.startswith("ICG"):
            counts["inferred_gates"] += 1
        elif cell.startswith("fakeram"):
            counts["srams"] += 1
            wrapper = scope + tuple(name.rsplit(".", 1)[0].split("."))
            outputs = [pin for pin in pins if pin.startswith("rd_out")]
            width = 128 if "256x128" in cell else 32
            for bit in range(width):
                key = wrapper + (f"rd_out[{bit}]",)
                if key not in rtl:
                    fail(f"no rd_out[{bit}] of {'/'.join(wrapper)} in the simulation")
                found.append((name, f"rd_out[{bit}]", rtl[key]))
            if not outputs:
                fail(f"the macro {name} has no rd_out connection in the netlist")
    return found


def write_saif(path, duration, top, engines):
    with open(path, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        out.write(f"(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        out.write(f"(INSTANCE {SCOPE[0]}\n(INSTANCE {SCOPE[1]}\n")
        ports, leaves = top
        out.write("(NET\n")
        for port, values in ports:
            out.write(f"({escape(port)} (T0 {values[0]}) (T1 {values[1]}) (TX {values[2]}) (TC {values[3]}))\n")
        out.write(")\n")
        write_leaves(out, leaves)
        for engine, leaves in engines:
            out.write(f"(INSTANCE {escape(engine)}\n")
            write_leaves(out, leaves)
            out.write(")\n")
        out.write(")\n)\n)\n")


def write_leaves(out, leaves):
    by_instance = {}
    for instance, pin, values in leaves:
        by_instance.setdefault(instance, []).append((pin, values))
    for instance, pins in by_instance.items():
        out.write(f"(INSTANCE {escape(instance)}\n(NET\n")
        for pin, values in pins:
            out.write(f"({escape(pin)} (T0 {values[0]}) (T1 {values[1]}) (TX {values[2]}) (TC {values[3]}))\n")
        out.write(")\n)\n")


def read_bench(path):
    """The workload's window times in ns, from a run that passed."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[-1] != "status 0" or "BENCH PASS" not in lines:
        fail(f"{path} is not a passing workload run")
    figures = dict(line.split()[1:3] for line in lines if line.startswith("FIGURE "))
    windows = {}
    for name in ("solve", "idle", "colour"):
        try:
            windows[name] = (float(figures[f"{name}_start_ns"]), float(figures[f"{name}_end_ns"]))
        except (KeyError, ValueError):
            fail(f"{path} gives no {name} window")
        if windows[name][1] <= windows[name][0]:
            fail(f"the {name} window of {path} is empty")
    return windows


def check_window_run(path):
    """A window's run ends at its time limit, and must show no failure before it."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or not re.fullmatch(r"status \d+", lines[-1]):
        fail(f"{path} has no exit status")
    if lines[-1] not in ("status 0", "status 1"):
        fail(f"{path} ended with {lines[-1]}")
    for line in lines:
        if "BENCH FAIL" in line or re.search(r"\berror\b", line, re.I):
            fail(f"{path}: {line}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
window = commands.add_parser("window", help="print a window's start and end in ps")
window.add_argument("--bench-log", required=True, help="the passing workload run")
window.add_argument("--name", required=True, choices=("solve", "idle", "colour"))
mapping = commands.add_parser("map", help="write a window's activity by the netlist's names")
mapping.add_argument("--bench-log", required=True, help="the passing workload run")
mapping.add_argument("--name", required=True, choices=("solve", "idle", "colour"))
mapping.add_argument("--log", required=True, help="the window's run")
mapping.add_argument("--saif", required=True, help="the window's activity by RTL names")
mapping.add_argument("--cluster", required=True, help="the top's netlist")
mapping.add_argument("--engine", required=True, help="the engine's netlist")
mapping.add_argument("--out", required=True)
args = parser.parse_args()

start, end = read_bench(args.bench_log)[args.name]
if args.command == "window":
    print(f"{round(start * 1000)} {round(end * 1000)}")
    sys.exit(0)

check_window_run(args.log)
rtl, duration = read_saif(args.saif)
if abs(duration / 1000.0 - (end - start)) > 2.0:
    fail(f"the activity covers {duration / 1000.0:.1f} ns, where the {args.name} window is {end - start:.1f} ns")

cluster_modules, cluster_ports = read_netlist(args.cluster)
engine_modules, _ = read_netlist(args.engine)
if "ksap_cluster" not in cluster_modules or "ksap_engine" not in engine_modules:
    fail("the netlists lack ksap_cluster or ksap_engine")

counts = {key: 0 for key in ("flops", "flops_matched", "flops_unmatched", "wrapped_gates", "inferred_gates", "srams")}
ports = []
for direction, port in cluster_ports["ksap_cluster"]:
    if direction != "input" or port in CLOCKS:
        continue
    if (port,) not in rtl:
        fail(f"no activity of the port {port}")
    ports.append((port, rtl[(port,)]))
top_leaves = annotations(cluster_modules["ksap_cluster"], rtl, (), counts)
engines = []
for cell, name, _ in cluster_modules["ksap_cluster"]:
    if cell == "ksap_engine":
        engines.append((name, annotations(engine_modules["ksap_engine"], rtl, (name,), counts)))
if len(engines) != 8:
    fail(f"found {len(engines)} engines in the top's netlist")

write_saif(args.out, duration, (ports, top_leaves), engines)
print(f"window_ns {duration / 1000.0:.1f}")
for key, value in counts.items():
    print(f"{key} {value}")
print(f"flops_matched_pct {100.0 * counts['flops_matched'] / max(counts['flops'], 1):.1f}")
print(f"annotated_pins {len(ports) + len(top_leaves) + sum(len(leaves) for _, leaves in engines)}")
