#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(usage="reset_x.py [--log FILE] [--label TEXT] -- SIMULATOR COMMAND")
    parser.add_argument("--log", help="where the simulation's output is kept")
    parser.add_argument("--label", default="", help="what was simulated, for the verdict line")
    words = sys.argv[1:]
    split = words.index("--") if "--" in words else len(words)
    args = parser.parse_args(words[:split])
    command = words[split + 1:]
    label = f" ({args.label})" if args.label else ""
    if not command:
        print(f"reset x{label}: FAIL, cannot run: no simulator command after --")
        return 2

    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"reset x{label}: FAIL, cannot run the simulator: {error}")
        return 2
    output = run.stdout + run.stderr
    if args.log:
        Path(args.log).write_text(output)

    summary = re.search(r"RESET X: (\d+) errors, (\d+) core samples, (\d+) APB samples, (\d+) reads, "
                        r"ID (\S+), at (\d+)", output)
    if summary is None:
        tail = "\n".join(output.strip().splitlines()[-15:])
        print(f"reset x{label}: FAIL, the simulation did not finish (exit {run.returncode})\n{tail}")
        return 2
    errors, core, apb, reads = map(int, summary.groups()[:4])
    passed = run.returncode == 0 and errors == 0 and "RESET X PASS" in output and core > 0 and apb > 0
    findings = [line.strip() for line in output.splitlines()
                if line.startswith("RESET X: at") or "ERROR" in line or "Error" in line]
    for line in findings[:20]:
        print(f"  {line}")
    verdict = "PASS" if passed else "FAIL"
    print(f"reset x{label}: {verdict}, {errors} unknown or nonzero outputs in {core} core and {apb} APB "
          f"samples after reset, {reads} register reads, ID {summary.group(5)}, "
          f"simulator exit {run.returncode}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
