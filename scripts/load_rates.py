#!/usr/bin/env python3
"""Load rates of register groups from the LOAD lines of a workload run."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the workload run with the load counters bound in")
    parser.add_argument("--tsv", help="write the table here as well")
    parser.add_argument("--gates-tsv", help="write the clock edges at each gate and port clock here")
    args = parser.parse_args()

    rows = []
    gates = []
    passed = False
    for line in open(args.log):
        if line.strip() == "BENCH PASS":
            passed = True
        gate = re.match(r"GATE (\S+) edges (\d+) gated (\d+) window_ns ([\d.]+)$", line.strip())
        if gate:
            path = gate.group(1).split(".")
            if path[:2] == ["fcj_lane_tb", "dut"]:
                name = ".".join(path[2:-1]) + ".u_icg"
            else:
                name = path[-1]
            gates.append((name, int(gate.group(2)), int(gate.group(3)), float(gate.group(4))))
        match = re.match(r"LOAD (\S+) words (\d+) width (\d+) edges (\d+) loads (\d+)$", line.strip())
        if match:
            name = match.group(1)
            words, width, edges, loads = (int(value) for value in match.groups()[1:])
            rows.append((name, words, width, edges, loads))
    if not passed:
        sys.exit(f"load rates: {args.log} has no BENCH PASS line")
    if not rows:
        sys.exit(f"load rates: {args.log} has no LOAD lines")

    lines = ["group\tflops\twords\tclock_edges\tloads\tloads_per_word_per_edge_pct"]
    for name, words, width, edges, loads in rows:
        if edges == 0:
            sys.exit(f"load rates: {name} saw no clock edge in the window")
        rate = 100.0 * loads / (words * edges)
        lines.append(f"{name}\t{words * width}\t{words}\t{edges}\t{loads}\t{rate:.2f}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.tsv:
        with open(args.tsv, "w") as file:
            file.write(text)
    if args.gates_tsv:
        if not gates:
            sys.exit(f"load rates: {args.log} has no GATE lines")
        with open(args.gates_tsv, "w") as file:
            file.write("gate\tedges\tgated_edges\twindow_ns\n")
            for name, edges, gated, window in gates:
                file.write(f"{name}\t{edges}\t{gated}\t{window:.1f}\n")


if __name__ == "__main__":
    main()
