#!/usr/bin/env python3
import argparse
import re
import sys

# Both sides of every file header count, so a file that is moved out of a locked folder, or into one,
# is caught as well as one that is edited there.
HEADER = re.compile(r"^(?:---|\+\+\+) (\S+)")


def strip_prefix(path):
    if path == "/dev/null":
        return None
    return path.split("/", 1)[1] if "/" in path else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("--locked", action="append", default=[], help="folder that the patch must not touch")
    parser.add_argument("--allowed", action="append", default=[], help="folder or file that the patch may touch")
    args = parser.parse_args()
    if bool(args.locked) == bool(args.allowed):
        parser.error("give either --locked or --allowed paths")

    files = set()
    with open(args.patch) as patch:
        for line in patch:
            match = HEADER.match(line)
            if match:
                path = strip_prefix(match.group(1))
                if path:
                    files.add(path)
    if not files:
        print(f"patch scope: FAIL no file header read in {args.patch}")
        return 1

    if args.locked:
        touched = sorted(path for path in files if any(path.startswith(folder) for folder in args.locked))
        where = f"in {', '.join(args.locked)}"
    else:
        touched = sorted(path for path in files if not any(path.startswith(allowed) for allowed in args.allowed))
        where = f"outside {', '.join(args.allowed)}"
    for path in touched:
        print(f"patch scope: FAIL {args.patch} changes {path}")
    print(f"patch scope: {len(files)} files in {args.patch}, {len(touched)} {where}")
    return 1 if touched else 0


if __name__ == "__main__":
    sys.exit(main())
