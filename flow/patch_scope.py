#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

# Both sides of every file header count, so a file that is moved out of a locked folder, or into one,
# is caught as well as one that is edited there.
HEADER = re.compile(r"^(?:---|\+\+\+) (\S+)")
GIT_HEADER = re.compile(r"^diff --git (\S+) (\S+)")
GIT_MOVE = re.compile(r"^(?:rename|copy) (?:from|to) (\S+)")
HUNK = re.compile(r"^@@ -\d+(?:,(\d+))? \+\d+(?:,(\d+))? @@")


def strip_prefix(path):
    if path == "/dev/null":
        return None
    return path.split("/", 1)[1] if "/" in path else path


def read_lines(path):
    with open(path) as patch:
        return patch.readlines()


def touched_files(lines):
    files = set()
    for line in lines:
        match = HEADER.match(line)
        if match:
            files.add(strip_prefix(match.group(1)))
            continue
        match = GIT_HEADER.match(line)
        if match:
            files.update(strip_prefix(name) for name in match.groups())
            continue
        match = GIT_MOVE.match(line)
        if match:
            files.add(match.group(1))
    files.discard(None)
    return files


def split_sections(lines):
    sections = []
    names = None
    body = None
    opened = False
    old = new = 0
    index = 0

    while index < len(lines):
        line = lines[index]

        # HUNK BODY
        # Counting the hunk's lines keeps a removed line that starts with "--- " from reading as a header.
        if old > 0 or new > 0:
            tag = line[:1]
            if tag in (" ", "\n", "\r"):
                old -= 1
                new -= 1
            elif tag == "-":
                old -= 1
            elif tag == "+":
                new -= 1
            elif tag != "\\":
                old = new = 0
                continue
            body.append(line)
            index += 1
            continue

        # SECTION HEADERS
        starts_git = line.startswith("diff --git ")
        starts_other = line.startswith(("diff ", "Index: ")) and not starts_git
        headers = lines[index:index + 2]
        pair = (len(headers) == 2 and headers[0].startswith("--- ") and headers[1].startswith("+++ ")
                and all(HEADER.match(text) for text in headers))
        if starts_git or ((starts_other or pair) and not opened):
            names = set()
            body = []
            sections.append((names, body))
        if starts_git or starts_other:
            opened = True
            match = GIT_HEADER.match(line)
            if match:
                names.update(strip_prefix(name) for name in match.groups())
        elif pair:
            opened = False
            names.update(strip_prefix(HEADER.match(text).group(1)) for text in headers)
            body.extend(headers)
            index += 2
            continue
        elif GIT_MOVE.match(line) and names is not None:
            names.add(GIT_MOVE.match(line).group(1))
        elif HUNK.match(line) and body is not None:
            counts = HUNK.match(line).groups()
            old = int(counts[0]) if counts[0] is not None else 1
            new = int(counts[1]) if counts[1] is not None else 1
            opened = False

        if body is not None:
            body.append(line)
        index += 1

    for names, body in sections:
        names.discard(None)
    return sections


def file_section(lines, name):
    return "".join("".join(body) for names, body in split_sections(lines) if name in names)


def apply_section(section, folder, label):
    result = subprocess.run(
        ["patch", "-p1", "-s", "--fuzz=0", "--forward", "-d", folder],
        input=section, capture_output=True, text=True)
    if result.returncode != 0:
        for line in (result.stdout + result.stderr).splitlines():
            print(f"patch scope: {label}: {line}")
        return False
    return True


def load_json(path, label):
    try:
        with open(path) as source:
            data = json.load(source)
    except (OSError, ValueError) as error:
        print(f"patch scope: FAIL {label} not read: {error}")
        return None
    if not isinstance(data, dict):
        print(f"patch scope: FAIL {label} is not a JSON object")
        return None
    return data


def check_frozen(args, lines):
    if args.json not in touched_files(lines):
        print(f"patch scope: {args.patch} leaves {args.json} as it is")
        return 0
    section = file_section(lines, args.json)
    if not section:
        print(f"patch scope: FAIL no unified diff section for {args.json} read in {args.patch}")
        return 1

    with tempfile.TemporaryDirectory(prefix="patch_scope.") as folder:
        target = os.path.join(folder, args.json)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        try:
            shutil.copyfile(args.json, target)
        except OSError as error:
            print(f"patch scope: FAIL {error}")
            return 1

        # RELEASED PATCHES
        for base in args.base:
            base_section = file_section(read_lines(base), args.json)
            if base_section and not apply_section(base_section, folder, base):
                print(f"patch scope: FAIL {base} does not apply to {args.json}")
                return 1
        before = load_json(target, f"{args.json} after {', '.join(args.base) or 'no patch'}")
        if before is None:
            return 1
        missing = [key for key in args.frozen if key not in before]
        if missing:
            print(f"patch scope: FAIL {args.json} has no key {', '.join(missing)}")
            return 1

        # PATCH UNDER CHECK
        if not apply_section(section, folder, args.patch):
            print(f"patch scope: FAIL {args.patch} does not apply to {args.json}")
            return 1
        if not os.path.exists(target):
            print(f"patch scope: FAIL {args.patch} removes {args.json}")
            return 1
        after = load_json(target, f"{args.json} after {args.patch}")
        if after is None:
            return 1

    changed = [key for key in args.frozen if after.get(key) != before[key] or key not in after]
    for key in changed:
        print(f"patch scope: FAIL {args.patch} changes \"{key}\" in {args.json}")
    print(f"patch scope: {len(args.frozen)} frozen keys in {args.json}, {len(changed)} changed by {args.patch}")
    return 1 if changed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("--locked", action="append", default=[], help="folder or file that the patch must not touch")
    parser.add_argument("--allowed", action="append", default=[], help="folder or file that the patch may touch")
    parser.add_argument("--json", help="JSON file whose frozen keys the patch must leave as they are")
    parser.add_argument("--frozen", action="append", default=[], help="top-level key of the --json file")
    parser.add_argument("--base", action="append", default=[], help="patch applied before this one, in order")
    args = parser.parse_args()
    if bool(args.locked) == bool(args.allowed):
        parser.error("give either --locked or --allowed paths")
    if bool(args.json) != bool(args.frozen):
        parser.error("give --json together with its --frozen keys")
    if args.base and not args.json:
        parser.error("--base is only read for the --json comparison")

    try:
        lines = read_lines(args.patch)
        for base in args.base:
            read_lines(base)
    except OSError as error:
        print(f"patch scope: FAIL {error}")
        return 1

    files = touched_files(lines)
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
    status = 1 if touched else 0

    if args.json:
        status |= check_frozen(args, lines)
    return status


if __name__ == "__main__":
    sys.exit(main())
