#!/usr/bin/env python3
"""Compare two releases' hand-off views file by file.

Files named with --equal must be the same byte for byte. The abstract named
with --abstract must be the same once its antenna figures are set aside,
since those follow each layout's own wiring, and the pin table named with
--pin-order must give every pin the same direction, edge, layer, shape and
clock, its budgets aside. Every file is listed as equal or different, with
its changed line count and the first changed lines, so that a reader sees
what the chip must take again.
"""
import argparse
import difflib
import hashlib
import os
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def files_of(folder):
    found = set()
    for root, dirs, names in os.walk(folder):
        dirs[:] = [name for name in dirs if name != "work"]
        for name in names:
            if not name.startswith("compare_"):
                found.add(os.path.relpath(os.path.join(root, name), folder))
    return found


def text_changes(new, old, shown):
    try:
        new_lines = open(new).read().splitlines()
        old_lines = open(old).read().splitlines()
    except UnicodeDecodeError:
        return None, []
    # the netlist and parasitics of a new layout share almost nothing, and a
    # line diff of them would take minutes, so they get their sizes alone
    if max(len(new_lines), len(old_lines)) > 50000:
        return None, [f"{len(old_lines)} to {len(new_lines)} lines"]
    changed = 0
    examples = []
    matcher = difflib.SequenceMatcher(None, old_lines, new_lines, autojunk=False)
    for tag, old_start, old_end, new_start, new_end in matcher.get_opcodes():
        if tag == "equal":
            continue
        changed += max(old_end - old_start, new_end - new_start)
        for line in old_lines[old_start:old_end][:1]:
            if len(examples) < shown:
                examples.append(f"- {line.strip()[:110]}")
        for line in new_lines[new_start:new_end][:1]:
            if len(examples) < shown:
                examples.append(f"+ {line.strip()[:110]}")
    return changed, examples


def abstract_lines(path):
    return [line for line in open(path).read().splitlines() if "ANTENNA" not in line]


def pin_rows(path):
    rows = [line.split(",") for line in open(path).read().splitlines()]
    header = rows[0]
    if "clock" not in header:
        sys.exit(f"compare_views: {path} has no clock column")
    kept = header.index("clock") + 1
    return [tuple(row[:kept]) for row in rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("new", help="views of the release being handed over")
    parser.add_argument("old", help="views of the release it is compared with")
    parser.add_argument("--equal", nargs="*", default=[], help="files that must not differ")
    parser.add_argument("--abstract", help="abstract that must not differ but in its antenna figures")
    parser.add_argument("--pin-order", help="pin table that must not differ but in its budgets")
    parser.add_argument("--shown", type=int, default=4, help="changed lines shown for each file")
    args = parser.parse_args()

    for folder in (args.new, args.old):
        if not os.path.isdir(folder):
            sys.exit(f"compare_views: no folder {folder}")
    new_files = files_of(args.new)
    old_files = files_of(args.old)
    failures = []
    for name in args.equal + [name for name in (args.abstract, args.pin_order) if name]:
        if name not in new_files or name not in old_files:
            failures.append(f"{name} is missing from one of the releases")

    print(f"views of {args.new} against {args.old}")
    for name in sorted(new_files | old_files):
        new = os.path.join(args.new, name)
        old = os.path.join(args.old, name)
        if name not in old_files:
            print(f"new      {name}")
            continue
        if name not in new_files:
            print(f"dropped  {name}")
            continue
        if digest(new) == digest(old):
            print(f"equal    {name}")
            continue
        if name in args.equal:
            failures.append(f"{name} differs")
        if name.endswith((".gds", ".png")):
            print(f"differs  {name} (binary, {os.path.getsize(old)} to {os.path.getsize(new)} bytes)")
            continue
        changed, examples = text_changes(new, old, args.shown)
        if changed is None:
            print(f"differs  {name} ({examples[0] if examples else 'binary'})")
            continue
        print(f"differs  {name} ({changed} lines changed)")
        for example in examples:
            print(f"         {example}")

    held = list(args.equal)
    if args.abstract and not failures:
        new_lines = abstract_lines(os.path.join(args.new, args.abstract))
        old_lines = abstract_lines(os.path.join(args.old, args.abstract))
        if new_lines != old_lines:
            failures.append(f"{args.abstract} differs beyond its antenna figures")
        held.append(f"{args.abstract} but for its antenna figures")
    if args.pin_order and not failures:
        new_rows = pin_rows(os.path.join(args.new, args.pin_order))
        old_rows = pin_rows(os.path.join(args.old, args.pin_order))
        if new_rows != old_rows:
            changed = [row[0] for row, other in zip(new_rows, old_rows) if row != other]
            failures.append(f"{args.pin_order} differs in pin order, place or shape"
                            f" ({len(changed) + abs(len(new_rows) - len(old_rows))} rows, such as "
                            f"{(changed or ['a row count'])[0]})")
        held.append(f"{args.pin_order} but for its budgets")

    if failures:
        print("FAIL: " + ", ".join(failures))
        sys.exit(1)
    print(f"PASS: {', '.join(held) or 'no file'} equal")


if __name__ == "__main__":
    main()
