#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

RUNS = ("workload", "idle", "roi")
MIN_ANNOTATED = 0.95


def measure(args, name, activity):
    reports = Path(args.reports) / name
    reports.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ,
                       POWER_LEFS=" ".join(args.lef), POWER_LIBS=" ".join(args.liberty),
                       POWER_DEF=args.def_file, POWER_SDC=args.sdc, POWER_SPEF=args.spef or "",
                       POWER_ACTIVITY=activity, POWER_SCOPE=args.scope, POWER_REPORT_DIR=str(reports))
    command = [args.openroad, "-no_init", "-exit", str(Path(__file__).with_name("power_run.tcl"))]
    run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=7200)
    (reports / "openroad.log").write_text(run.stdout + run.stderr)
    found = re.search(r"^POWER cells_w (\S+) total_w (\S+) macro_w (\S+) clock_w (\S+) "
                      r"annotated (\d+) unannotated (\d+)", run.stdout, re.M)
    if run.returncode != 0 or not found:
        tail = "\n".join((run.stdout + run.stderr).strip().splitlines()[-10:])
        raise RuntimeError(f"{name}: OpenROAD exit {run.returncode} without a power figure\n{tail}")
    cells, total, macro, clock = map(float, found.groups()[:4])
    annotated, unannotated = int(found.group(5)), int(found.group(6))
    if annotated + unannotated == 0 or annotated < MIN_ANNOTATED * (annotated + unannotated):
        raise RuntimeError(f"{name}: only {annotated} of {annotated + unannotated} pins have activity "
                           f"from {activity}")
    return {"cells": cells, "total": total, "macro": macro, "clock": clock,
            "annotated": annotated / (annotated + unannotated)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed database as DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="typical corner")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", help="extracted parasitics at the typical corner")
    parser.add_argument("--estimate-parasitics", action="store_true",
                        help="estimate wires from placement, for a database without SPEF")
    parser.add_argument("--scope", default="fdms_tb/dut")
    parser.add_argument("--workload", required=True, help="activity of the full-load run")
    parser.add_argument("--idle", required=True)
    parser.add_argument("--roi", required=True)
    parser.add_argument("--idle-limit", type=float, default=15.0, help="percent of full load")
    parser.add_argument("--roi-limit", type=float, default=60.0, help="percent of full load")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--reports", default="build/checks/power")
    args = parser.parse_args()

    if bool(args.spef) == args.estimate_parasitics:
        print("power workloads: FAIL, cannot run: give either --spef or --estimate-parasitics")
        return 2
    inputs = [args.def_file, args.sdc, args.workload, args.idle, args.roi] + args.lef + args.liberty
    missing = [path for path in inputs + ([args.spef] if args.spef else []) if not Path(path).is_file()]
    if missing:
        print(f"power workloads: FAIL, cannot run: missing {', '.join(missing)}")
        return 2

    results = {}
    try:
        for name in RUNS:
            results[name] = measure(args, name, getattr(args, name))
    except (OSError, subprocess.TimeoutExpired, RuntimeError) as error:
        print(f"power workloads: FAIL, cannot run: {error}")
        return 2

    full = results["workload"]["cells"]
    if full <= 0:
        print("power workloads: FAIL, the full-load run shows no standard-cell power")
        return 1
    print(f"  {'run':10s} {'cells mW':>10s} {'clock mW':>10s} {'macros mW':>10s} {'of full':>8s} "
          f"{'annotated':>10s}")
    for name in RUNS:
        result = results[name]
        print(f"  {name:10s} {result['cells'] * 1e3:10.3f} {result['clock'] * 1e3:10.3f} "
              f"{result['macro'] * 1e3:10.3f} {100 * result['cells'] / full:7.1f}% "
              f"{100 * result['annotated']:9.1f}%")

    idle = 100 * results["idle"]["cells"] / full
    roi = 100 * results["roi"]["cells"] / full
    passed = idle <= args.idle_limit and roi <= args.roi_limit
    parasitics = "extracted" if args.spef else "estimated from placement"
    print(f"power workloads: {'PASS' if passed else 'FAIL'}, idle {idle:.1f}% of full load "
          f"(at most {args.idle_limit:g}%), region of interest {roi:.1f}% (at most {args.roi_limit:g}%), "
          f"full load {full * 1e3:.3f} mW of standard cells, parasitics {parasitics}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
