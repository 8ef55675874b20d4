#!/usr/bin/env python3

import argparse
import hashlib
import pathlib
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--text", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--settings", help="file with the settings that reach the stage")
    parser.add_argument("--stamp", dest="stamps", action="append", default=[], help="another stamp, counted by its name alone")
    args = parser.parse_args()

    lines = []
    for name in sorted(set(args.files)):
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: {args.stamp}: input {name} is missing")
        lines.append(f"{digest(path)}  {name}")
    for setting in args.text:
        if "=" not in setting:
            sys.exit(f"stamp: {args.stamp}: setting {setting!r} has no NAME=")
        name, value = setting.split("=", 1)
        lines.append(f"{hashlib.sha256(value.encode()).hexdigest()}  ={name}")
    for other in args.stamps:
        lines.append(f"{digest(other)}  =stamp {pathlib.Path(other).name}")
    if args.settings:
        with open(args.settings, "rb") as stream:
            lines.append(f"{hashlib.sha256(stream.read()).hexdigest()}  =settings")
    content = "\n".join(lines) + "\n"

    # rewritten only on a change, so that make sees its date move only then
    stamp = pathlib.Path(args.stamp)
    old = stamp.read_text() if stamp.is_file() else None
    if content == old:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    if old is not None:
        before = set(old.splitlines())
        changed = [line.split("  ", 1)[1] for line in content.splitlines() if line not in before]
        print(f"stamp: {stamp.name} changed: {' '.join(changed) or 'inputs removed'}")
    stamp.write_text(content)


if __name__ == "__main__":
    main()
