#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

RUNS = ("workload", "idle", "roi")
# The full-load workload with one option bit set, from release 1.2 on.
OPTION_RUNS = ("workload_bypass", "workload_swap")
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
KINDS = ("internal", "switching", "leakage")
MIN_ANNOTATED = 0.95

# SPECIFICATION TARGETS
LIMITS = {"cycles_below": 50000, "idle_pct_max": 15.0, "roi_pct_max": 60.0}
# Release 1.4 also bounds idle standard-cell power by release 1.3's, in mW (--idle-max-mw).
IDLE_MW_KEY = "idle_mw_max"

GENERATOR = "checks/power_workloads.py"


class Miss(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return {"path": str(path), "sha256": sha.hexdigest()}


# THE BENCH RUN

def read_bench_log(path, name):
    text = Path(path).read_text(errors="replace")
    header = re.search(r"^run (\S+): clk ([\d.]+) ns", text, re.M)
    cycles = re.search(r"^FIGURE cycles (\d+)$", text, re.M)
    if not header or not cycles:
        raise Miss(f"{name}: {path} has no run header or no cycles figure")
    if header.group(1) != name:
        raise Miss(f"{name}: {path} is the log of the run {header.group(1)}")
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise Miss(f"{name}: the testbench did not pass ({path})")
    return float(header.group(2)), int(cycles.group(1))


def activity_span_ns(path):
    scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    with open(path, "rb") as stream:
        head = stream.read(1 << 16).decode(errors="replace")
        stream.seek(0, os.SEEK_END)
        stream.seek(max(0, stream.tell() - (1 << 20)))
        tail = stream.read().decode(errors="replace")
    unit = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", head)
    stamps = re.findall(r"^#(\d+)\s*$", tail, re.M)
    if not unit or not stamps:
        raise Miss(f"{path} has no timescale or no time stamp near its end")
    return int(stamps[-1]) * int(unit.group(1)) * scale[unit.group(2)]


# SRAM LIBERTY FOR THE ANALYSIS

def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise Miss(f"unbalanced group at offset {start}")


def analysis_liberty(liberty_files, folder):
    # The analysis carries activity forward from ports and from the outputs of cells with an ff or
    # latch, never across a clock-to-output arc, so the read data of an SRAM whose Liberty has only
    # memory() would get none. Each such Liberty is copied with a register behind its outputs, which
    # makes the analysis visit them and take their activity from the file. The register's next state
    # is 0, so an output that the file misses gets no activity rather than an invented one.
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for path in liberty_files:
        text = Path(path).read_text(errors="replace")
        memory = re.search(r"\bmemory\s*\(\s*\)\s*\{", text)
        if not memory:
            files.append(path)
            continue
        if len(re.findall(r"\bcell\s*\(", text)) != 1:
            raise Miss(f"{path} has a memory group and more than one cell")
        outputs = [match for match in re.finditer(r"\b(?:bus|pin)\s*\(\s*\"?[\w\[\]:]+\"?\s*\)\s*\{", text)
                   if re.match(r"[^{}]*?\bdirection\s*:\s*\"?output\b", text[match.end():])]
        if not outputs:
            raise Miss(f"{path} has a memory group but no output")
        body = text[outputs[0].start():group_end(text, outputs[0].start())]
        clock = re.search(r"\btiming\s*\(\s*\)\s*\{[^{}]*?related_pin\s*:\s*\"?(\w+)", body)
        if not clock:
            raise Miss(f"{path}: no clock arc to the SRAM outputs")
        edits = [(group_end(text, memory.start()) + 1,
                  f'\nff (IQ, IQN) {{\n  clocked_on : "{clock.group(1)}" ;\n  next_state : "0" ;\n}}\n')]
        for match in outputs:
            header = re.match(r"[^{}]*", text[match.end():]).group(0)
            if "function" in header:
                continue
            direction = re.search(r"\bdirection\s*:\s*\"?output\"?\s*;", header)
            edits.append((match.end() + direction.end(), '\n  function : "IQ" ;'))
        for offset, insert in sorted(edits, reverse=True):
            text = text[:offset] + insert + text[offset:]
        copy = folder / Path(path).name
        copy.write_text(text)
        files.append(str(copy))
    return files


# ONE WORKLOAD

def measure(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    figures_file = out / "figures.json"
    figures_file.unlink(missing_ok=True)

    log = args.log or str(Path(args.activity).with_suffix(".log"))
    inputs = [args.def_file, args.sdc, args.netlist, args.activity, log] + args.lef + args.liberty
    missing = [path for path in inputs + ([args.spef] if args.spef else []) if not Path(path).is_file()]
    if missing:
        raise Miss(f"{args.run}: missing {', '.join(missing)}")
    clock_ns, cycles = read_bench_log(log, args.bench_run or args.run)
    span_ns = activity_span_ns(args.activity)

    liberty = analysis_liberty(args.liberty, out / "liberty")
    environment = dict(os.environ,
                       POWER_LEFS=" ".join(args.lef), POWER_LIBS=" ".join(liberty),
                       POWER_DEF=args.def_file, POWER_SDC=args.sdc, POWER_SPEF=args.spef or "",
                       POWER_ACTIVITY=args.activity, POWER_SCOPE=args.scope, POWER_REPORT_DIR=str(out))
    command = [args.openroad, "-no_init", "-exit", str(Path(__file__).with_name("power_run.tcl"))]
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=7200)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Miss(f"{args.run}: power analysis did not finish: {error}")
    (out / "openroad.log").write_text(run.stdout + run.stderr)
    annotation = re.search(r"^POWER annotated (\d+) unannotated (\d+)", run.stdout, re.M)
    if run.returncode != 0 or not annotation or not (out / "power.json").is_file():
        tail = "\n".join((run.stdout + run.stderr).strip().splitlines()[-10:])
        raise Miss(f"{args.run}: power analysis exit {run.returncode} without figures\n{tail}")
    annotated, unannotated = map(int, annotation.groups())
    if annotated < MIN_ANNOTATED * max(1, annotated + unannotated):
        raise Miss(f"{args.run}: only {annotated} of {annotated + unannotated} pins have activity "
                   f"from {args.activity}")
    origins = re.search(r"^POWER origins (.*)$", run.stdout, re.M)
    if not origins:
        raise Miss(f"{args.run}: power analysis reported no activity origins")
    words = origins.group(1).split()
    origins = {origin: int(count) for origin, count in zip(words[::2], words[1::2])}
    silent = origins.get("unknown", 0)
    if silent > (1 - MIN_ANNOTATED) * sum(origins.values()):
        raise Miss(f"{args.run}: {silent} of {sum(origins.values())} pins get no activity from the analysis")
    groups = json.loads((out / "power.json").read_text())
    sram_outputs = {name: {"outputs": int(outputs), "from_activity": int(found), "toggling": int(toggling)}
                    for name, outputs, found, toggling in
                    re.findall(r"^POWER sram (\S+) outputs (\d+) activity (\d+) toggling (\d+)$", run.stdout, re.M)}
    if len(sram_outputs) != len(re.findall(r"^POWER sram ", run.stdout, re.M)):
        raise Miss(f"{args.run}: unreadable SRAM output line in {out / 'openroad.log'}")
    if liberty != args.liberty and not sram_outputs:
        raise Miss(f"{args.run}: the Liberty has SRAM cells but the analysis found no SRAM instance")
    for name, count in sram_outputs.items():
        if count["from_activity"] != count["outputs"]:
            raise Miss(f"{args.run}: {name} has {count['outputs'] - count['from_activity']} of "
                       f"{count['outputs']} outputs without activity from {args.activity}")
    version = subprocess.run([args.openroad, "-version"], capture_output=True, text=True).stdout.strip()

    figures = {
        "run": args.run,
        "measured": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC"),
        "clock_ns": clock_ns, "bench_cycles": cycles, "activity_span_ns": span_ns,
        "annotated": annotated, "unannotated": unannotated, "origins": origins,
        "groups": groups, "sram_outputs": sram_outputs,
        "analysis_liberty": [path for path in liberty if path not in args.liberty],
        "database": {"def": digest(args.def_file),
                     "parasitics": digest(args.spef) if args.spef else "estimated from placement",
                     "netlist": digest(args.netlist)},
        "liberty": args.liberty, "analysis": f"OpenROAD {version}",
    }
    figures_file.write_text(json.dumps(figures, indent=2) + "\n")
    print(f"power {args.run}: {cycles} cycles, {annotated} of {annotated + unannotated} pins annotated, "
          f"{groups.get('Total', {}).get('total', 0) * 1e3:.3f} mW in all")


# SRAM MODEL

def sram_model(liberty_files):
    # An SRAM model is abstract where every power table is one scalar, and typical-only where no
    # other corner of the same cell lies beside it.
    notes = []
    for path in liberty_files:
        text = Path(path).read_text(errors="replace")
        if not re.search(r"\bmemory\s*\(\s*\)", text):
            continue
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)", text).group(1)
        tables = re.findall(r"\b(?:rise|fall)_power\s*\(\s*\"?(\w+)", text)
        scalar = tables.count("scalar")
        corners = sorted(p.name for p in Path(path).parent.glob(f"{cell}_*.lib"))
        notes.append({"cell": cell, "file": Path(path).name, "tables": len(tables), "scalar": scalar,
                      "abstract": scalar == len(tables), "corners": len(corners)})
    return notes


# THE REPORT

def cell_power(groups, kind):
    return sum(groups[group][kind] for group in CELL_GROUPS)


def report(args):
    limits = dict(LIMITS)
    limits_source = "specification"
    if args.limits:
        try:
            with open(args.limits, "rb") as stream:
                found = tomllib.load(stream)
        except (OSError, tomllib.TOMLDecodeError) as error:
            print(f"power workloads: FAIL, limits unreadable: {error}")
            return 1
        unknown = sorted(set(found) - set(LIMITS) - {IDLE_MW_KEY})
        if unknown:
            print(f"power workloads: FAIL, {args.limits} names no limit {', '.join(unknown)}")
            return 1
        limits.update(found)
        limits_source = args.limits
    if args.idle_max_mw is not None and IDLE_MW_KEY not in limits:
        limits[IDLE_MW_KEY] = args.idle_max_mw

    misses, missing = [], []
    figures = {}
    runs = RUNS + (OPTION_RUNS if args.option_runs else ())
    for name in runs:
        path = Path(args.figures) / name / "figures.json"
        try:
            figures[name] = json.loads(path.read_text())
        except (OSError, ValueError):
            missing.append(f"{name}: no figures ({path})")

    rows = {}
    for name, found in figures.items():
        row = {"cycles": found.get("bench_cycles"), "measured": found.get("measured")}
        if found.get("clock_ns") and found.get("activity_span_ns") is not None:
            row["span_cycles"] = round(found["activity_span_ns"] / found["clock_ns"])
        groups = found.get("groups", {})
        try:
            for kind in KINDS:
                row[kind] = cell_power(groups, kind) * 1e3
            row["cells"] = sum(groups[group]["total"] for group in CELL_GROUPS) * 1e3
            row["sram"] = groups["Macro"]["total"] * 1e3
            row["total"] = groups["Total"]["total"] * 1e3
        except (KeyError, TypeError):
            pass
        for key in ("cycles", "span_cycles") + KINDS + ("sram", "total"):
            if row.get(key) is None:
                missing.append(f"{name}: {key}")
        if not found.get("origins"):
            missing.append(f"{name}: activity origins")
        sram = found.get("sram_outputs")
        if not isinstance(sram, dict) or not all(isinstance(count, dict) for count in sram.values()):
            missing.append(f"{name}: SRAM output activity")
        else:
            for instance, count in sram.items():
                if count.get("from_activity") != count.get("outputs"):
                    misses.append(f"{name}: {instance} has outputs without activity from the activity file")
        for key, what in (("cycles", "ran"), ("span_cycles", "has an activity file of")):
            if row.get(key) is not None and row[key] >= limits["cycles_below"]:
                misses.append(f"{name} {what} {row[key]} cycles, target under {limits['cycles_below']}")
        rows[name] = row

    databases = {json.dumps(found.get("database"), sort_keys=True) for found in figures.values()}
    if len(databases) > 1:
        misses.append("the runs were measured on different databases or netlists")

    ratios = {}
    full = rows.get("workload", {}).get("cells")
    for name, key in (("idle", "idle_pct_max"), ("roi", "roi_pct_max")):
        part = rows.get(name, {}).get("cells")
        if not full or part is None:
            missing.append(f"ratio {name} to workload")
            continue
        ratios[name] = 100 * part / full
        if ratios[name] > limits[key]:
            misses.append(f"{name} standard-cell power is {ratios[name]:.1f}% of full load, "
                          f"target at most {limits[key]:g}%")

    idle_cells = rows.get("idle", {}).get("cells")
    if IDLE_MW_KEY in limits:
        if idle_cells is None:
            missing.append("idle standard-cell power in mW")
        elif idle_cells > limits[IDLE_MW_KEY]:
            misses.append(f"idle standard-cell power is {idle_cells:.3f} mW, target at most {limits[IDLE_MW_KEY]:g} mW")

    first = next(iter(figures.values()), {})
    notes = sram_model(first.get("liberty", []))
    abstract = any(note["abstract"] or note["corners"] < 2 for note in notes) or not notes
    passed = not misses and not missing

    lines = [
        f"# Generated by {GENERATOR} (make check-power) from the runs in {args.figures}",
        "Fukuyamite-DMS power of the three workloads",
        "",
        f"Release          {args.release}",
        f"RTL commit       {args.rtl_commit}",
        f"Generator        {GENERATOR}, power analysis {first.get('analysis', 'unknown')}",
    ]
    database = first.get("database", {})
    for label, key in (("Database", "def"), ("Parasitics", "parasitics"), ("Netlist", "netlist")):
        item = database.get(key, "unknown")
        text = f"{item['path']} (sha256 {item['sha256'][:16]})" if isinstance(item, dict) else item
        lines.append(f"{label:16s} {text}")
    lines += [
        "Corner           typical, 1.20 V, 25 C: " + ", ".join(Path(p).name for p in first.get("liberty", [])),
        "Activity         testbench runs workload, idle and roi on the netlist above, four-state, every net",
        "Measured         " + ", ".join(f"{name} {rows[name].get('measured')}" for name in rows),
        f"Targets          {limits_source}",
        "",
        "Power in mW. Cells are the standard cells (sequential, combinational and clock tree), and SRAM",
        f"the {len(first.get('sram_outputs') or {})} macros with the read data nets that they drive. "
        "Both ratios are of standard-cell power.",
        "",
        f"{'Run':16s} {'Cycles':>7s} {'Dump':>7s} {'Internal':>9s} {'Switching':>10s} {'Leakage':>8s} "
        f"{'Cells':>8s} {'SRAM*':>8s} {'Total*':>8s}",
    ]

    def number(value, width, digits=3):
        return f"{value:{width}.{digits}f}" if isinstance(value, float) else f"{'-' if value is None else value:>{width}}"

    for name in runs:
        row = rows.get(name, {})
        lines.append(f"{name:16s} {number(row.get('cycles'), 7)} {number(row.get('span_cycles'), 7)} "
                     f"{number(row.get('internal'), 9)} {number(row.get('switching'), 10)} "
                     f"{number(row.get('leakage'), 8, 4)} {number(row.get('cells'), 8)} "
                     f"{number(row.get('sram'), 8)} {number(row.get('total'), 8)}")
    lines += [
        "",
        "Cycles are the testbench's count of clk cycles in the run, Dump the span of its activity file in",
        f"clk periods. Each must be under {limits['cycles_below']}.",
        "",
        f"{'Ratio of standard-cell power':32s} {'Measured':>9s} {'Target':>14s}  Result",
    ]
    for name, key in (("idle", "idle_pct_max"), ("roi", "roi_pct_max")):
        value = ratios.get(name)
        shown = f"{value:8.1f}%" if value is not None else f"{'-':>9s}"
        result = "missing" if value is None else ("met" if value <= limits[key] else "missed")
        lines.append(f"{name + ' to workload':32s} {shown} {'at most ' + format(limits[key], 'g') + '%':>14s}  {result}")
    if IDLE_MW_KEY in limits:
        shown = f"{idle_cells:6.3f} mW" if idle_cells is not None else f"{'-':>9s}"
        result = "missing" if idle_cells is None else ("met" if idle_cells <= limits[IDLE_MW_KEY] else "missed")
        lines.append(f"{'idle standard cells':32s} {shown} {'at most ' + format(limits[IDLE_MW_KEY], 'g') + ' mW':>14s}  {result}")
    if args.option_runs:
        lines += ["", "The workload with one option bit set, against the workload with none (no target).", ""]
        for name in OPTION_RUNS:
            full_total = rows.get("workload", {}).get("total")
            total = rows.get(name, {}).get("total")
            if full_total and total is not None:
                lines.append(f"{name:32s} {total:8.3f} mW, {100 * total / full_total:6.1f}% of the workload's total")

    lines += ["", "* Estimates."]
    for note in notes:
        kind = "abstract" if note["abstract"] else "table-based"
        corners = "typical only" if note["corners"] < 2 else f"kept at {note['corners']} corners"
        lines.append(f"  {note['file']}: {note['scalar']} of {note['tables']} power tables are scalar "
                     f"({kind} model), {corners}.")
    if abstract:
        lines += [
            "  The SRAM Liberty gives one energy per pin transition under an enable condition and one",
            "  leakage figure per macro, with no dependence on slew, load or data, so the SRAM column",
            "  and the totals are estimates. The standard-cell columns use the cells' own tables.",
        ]
    if first.get("analysis_liberty"):
        lines += [
            "  The analysis reads each SRAM Liberty as a copy with a register behind the read data outputs,",
            "  so that their activity from the file reaches the cells that they drive. The copy has the same",
            "  power tables and arcs.",
        ]

    lines += ["", "Pins by the origin of their activity.", "",
              f"{'Run':16s} {'Pins':>7s} {'File':>7s} {'Clock':>7s} {'Derived':>8s} {'None':>7s}"]
    for name in runs:
        origins = figures.get(name, {}).get("origins")
        if not origins:
            continue
        derived = sum(count for origin, count in origins.items() if origin not in ("vcd", "clock", "unknown"))
        lines.append(f"{name:16s} {sum(origins.values()):7d} {origins.get('vcd', 0):7d} {origins.get('clock', 0):7d} "
                     f"{derived:8d} {origins.get('unknown', 0):7d}")
    lines += [
        "",
        "File is the activity that the analysis takes from the run's activity file, Clock that of the",
        "clock definitions, and Derived what it propagates or defaults. Pins under None are in no column.",
    ]
    lines.append("")
    lines += [f"missing: {item}" for item in missing]
    lines += [f"miss: {item}" for item in misses]
    lines.append(f"Verdict          {'PASS' if passed else 'FAIL'}")

    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    for item in missing:
        print(f"missing: {item}")
    for item in misses:
        print(f"miss: {item}")
    summary = ", ".join(f"{name} {value:.1f}% of full load" for name, value in ratios.items())
    if IDLE_MW_KEY in limits and idle_cells is not None:
        summary += f", idle {idle_cells:.3f} mW (at most {limits[IDLE_MW_KEY]:g} mW)"
    print(f"power workloads: {'PASS' if passed else 'FAIL'}, {summary or 'no ratio'} "
          f"(at most {limits['idle_pct_max']:g}% and {limits['roi_pct_max']:g}%), report {args.report}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    one = steps.add_parser("measure", help="power of one workload from its activity file")
    one.add_argument("run", choices=RUNS + OPTION_RUNS)
    one.add_argument("--bench-run", help="the run's name in the testbench log, by default the run")
    one.add_argument("--activity", required=True, help="VCD of the run")
    one.add_argument("--log", help="the run's log, by default beside the VCD")
    one.add_argument("--netlist", required=True, help="netlist that the run simulated")
    one.add_argument("--def", dest="def_file", required=True, help="routed database as DEF")
    one.add_argument("--lef", action="append", required=True)
    one.add_argument("--liberty", action="append", required=True, help="typical corner")
    one.add_argument("--sdc", required=True)
    one.add_argument("--spef", help="extracted parasitics")
    one.add_argument("--estimate-parasitics", action="store_true",
                     help="estimate wires from placement, for a database without SPEF")
    one.add_argument("--scope", default="fdms_tb/dut")
    one.add_argument("--openroad", default="openroad")
    one.add_argument("--out", required=True, help="folder for this run's reports and figures")

    every = steps.add_parser("report", help="report and verdict over the three workloads")
    every.add_argument("figures", help="folder with one measured folder per run")
    every.add_argument("--report", required=True)
    every.add_argument("--release", required=True)
    every.add_argument("--rtl-commit", required=True)
    every.add_argument("--limits", help="TOML with cycles_below, idle_pct_max, roi_pct_max and idle_mw_max")
    every.add_argument("--idle-max-mw", type=float, help="bound on idle standard-cell power in mW")
    every.add_argument("--option-runs", action="store_true", help="also report the workload with each option set")
    args = parser.parse_args()

    if args.step == "report":
        return report(args)
    if bool(args.spef) == args.estimate_parasitics:
        print("power workloads: FAIL, give either --spef or --estimate-parasitics")
        return 1
    try:
        measure(args)
    except Miss as error:
        print(f"power workloads: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
