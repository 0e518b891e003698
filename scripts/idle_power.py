#!/usr/bin/env python3
"""Standard-cell power in the bench's idle window against the workload, from two sign-off power runs."""

import argparse
import json
import os
import subprocess
import sys
import tomllib

RATIO_MAX = 15.0
IDLE_VARS = {"power_run": None, "power_from": "idle_start_ns", "power_to": "idle_end_ns"}


def fail(text):
    print("idle_power: " + text, file=sys.stderr)
    sys.exit(1)


def read_config(config):
    """The layout that the configuration names, after checking that its power window can be switched."""
    try:
        settings = tomllib.load(open(config, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail("cannot read %s: %s" % (config, error))
    missing = [name for name in IDLE_VARS if name not in settings.get("vars", {})]
    if missing:
        fail("%s has no [vars] entries %s, so the power window cannot be switched" % (config, ", ".join(missing)))
    files = settings.get("files", {})
    layout = files.get("def") or files.get("odb")
    if not layout:
        fail("%s names no def or odb under [files]" % config)
    return layout, settings.get("design", "design.json")


def idle_run(design):
    """Name of the bench run that starts with the idle test, as the sign-off names runs."""
    try:
        entries = json.load(open(design))["bench"]["plusargs"]
    except (OSError, ValueError, KeyError) as error:
        fail("cannot read the bench runs of %s: %s" % (design, error))
    for entry in entries:
        words = [word.lstrip("+") for word in entry.split()]
        if words and words[0].startswith("test=") and words[0][5:].split(",")[0] == "idle":
            return ",".join(words)
    fail("no run of the bench in %s starts with the idle test" % design)


def power_run(config, out, defines, cores):
    command = ["signoff", "run", config, "--only", "power", "-j", str(cores), "--out", out]
    for name, value in defines.items():
        command += ["-D", "%s=%s" % (name, value)]
    print("idle_power: " + " ".join(command))
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = result.stdout.strip().splitlines()
    print("\n".join("    " + line for line in lines[-4:]))
    if any("[vars] has no such entry" in line for line in lines):
        fail("%s has no [vars] entries %s, so the power window cannot be switched" % (config, ", ".join(defines)))
    if result.returncode != 0 and not os.path.exists(os.path.join(out, "report.json")):
        fail("the power run into %s ended with exit %d and no report" % (out, result.returncode))
    return os.path.join(out, "report.json")


def power_figures(report_path):
    """Total, macro and pad power and the window length of one power run."""
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        fail("cannot read %s: %s" % (report_path, error))
    check = report.get("checks", {}).get("power")
    if not check:
        fail("%s has no power check" % report_path)
    if check.get("status") not in ("pass", "open"):
        problems = [item.get("text", "") for item in check.get("items", []) if item.get("status") != "pass"]
        fail("the power check of %s is %s: %s" % (report_path, check.get("status"), "; ".join(problems[:3]) or "no items"))
    figures = {}
    for name, figure in check.get("figures", {}).items():
        figures[name] = figure.get("value") if isinstance(figure, dict) else figure
    figures.update(report.get("figures", {}))
    values = {}
    for name in ("power_mw", "macro_power_mw", "workload_ns"):
        if not isinstance(figures.get(name), (int, float)):
            fail("%s has no figure %s" % (report_path, name))
        values[name] = float(figures[name])
    values["pad_power_mw"] = float(figures.get("pad_power_mw", 0.0))
    values["cells_mw"] = values["power_mw"] - values["macro_power_mw"] - values["pad_power_mw"]
    if values["cells_mw"] <= 0:
        fail("%s gives standard cells %.4f mW, no power to compare" % (report_path, values["cells_mw"]))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/fcj_lane.toml")
    parser.add_argument("--out", default="build/checks/idle_power")
    parser.add_argument("--cores", type=int, default=4)
    parser.add_argument("--reports", nargs=2, metavar=("WORKLOAD", "IDLE"),
                        help="report.json of two power runs already made, in place of running them")
    args = parser.parse_args()

    if args.reports:
        workload_report, idle_report = args.reports
    else:
        layout, design = read_config(args.config)
        IDLE_VARS["power_run"] = idle_run(design)
        if not os.path.exists(layout):
            fail("no routed layout %s, which the power runs need" % layout)
        workload_report = power_run(args.config, os.path.join(args.out, "power_workload"), {}, args.cores)
        idle_report = power_run(args.config, os.path.join(args.out, "power_idle"), IDLE_VARS, args.cores)

    workload = power_figures(workload_report)
    idle = power_figures(idle_report)

    # The idle run must have taken its own window, not the workload's again.
    if abs(idle["workload_ns"] - workload["workload_ns"]) < 1.0:
        fail("both runs cover %.0f ns, so the idle window was not applied" % idle["workload_ns"])

    print("%-10s %10s %10s %10s %10s" % ("run", "window ns", "total mW", "macros mW", "cells mW"))
    for name, values in (("workload", workload), ("idle", idle)):
        print("%-10s %10.0f %10.4f %10.4f %10.4f" % (name, values["workload_ns"], values["power_mw"],
                                                    values["macro_power_mw"], values["cells_mw"]))
    ratio = 100.0 * idle["cells_mw"] / workload["cells_mw"]
    verdict = "ok" if ratio <= RATIO_MAX else "FAIL"
    print("idle standard-cell power: %.1f%% of the workload's, at most %.0f%%: %s "
          "(an estimate, since the SRAM power is a model)" % (ratio, RATIO_MAX, verdict))
    print("FIGURE idle_power_ratio_pct %.1f" % ratio)
    return 0 if verdict == "ok" else 1


if __name__ == "__main__":
    sys.exit(main())
