"""Wall time of every gate-level run of a sign-off run, from the simulator's closing lines in each run's log."""
import argparse
import glob
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="a sign-off run's folder")
    args = parser.parse_args()
    logs = sorted(glob.glob(os.path.join(args.run, "gatesim", "*", "run.*.log")))
    if not logs:
        print(f"gatesim_times: FAIL: no gate-level run logs under {args.run}/gatesim")
        return 1
    rows = []
    for log in logs:
        text = open(log).read()
        finish = re.search(r"\$finish at ([\d.]+)(\w+)", text)
        wall = re.search(r"walltime ([\d.]+) s", text)
        netlist = os.path.basename(os.path.dirname(log))
        name = os.path.basename(log)[len("run."):-len(".log")]
        if not finish or not wall:
            print(f"gatesim_times: FAIL: {log} has no closing lines")
            return 1
        rows.append((netlist, name, f"{finish.group(1)} {finish.group(2)}", float(wall.group(1))))
    print("netlist run bench_time wall_s")
    for netlist, name, bench, wall in rows:
        print(f"{netlist} {name} {bench.replace(' ', '')} {wall:.1f}")
    for netlist in sorted({row[0] for row in rows}):
        slowest = max((row for row in rows if row[0] == netlist), key=lambda row: row[3])
        print(f"slowest {netlist} {slowest[1]} {slowest[3]:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
