#!/usr/bin/env python3
"""Digest of a release's sources (design.json, rtl/ and tb/), or its check
against a digest file."""
import argparse
import hashlib
import pathlib
import sys

PARTS = ['design.json', 'rtl', 'tb']


def digest(root):
    root = pathlib.Path(root)
    found = {}
    for part in PARTS:
        path = root / part
        if path.is_file():
            files = [path]
        elif path.is_dir():
            files = sorted(p for p in path.rglob('*') if p.is_file())
        else:
            raise SystemExit(f'FAIL {path} is missing')
        for file in files:
            found[file.relative_to(root).as_posix()] = hashlib.sha256(file.read_bytes()).hexdigest()
    return found


def read(path):
    expected = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith('#') or not line.strip():
            continue
        words = line.split()
        if len(words) != 2 or len(words[0]) != 64:
            raise SystemExit(f'FAIL {path}:{number} cannot be read: {line.rstrip()}')
        expected[words[1]] = words[0]
    if not expected:
        raise SystemExit(f'FAIL {path} holds no digest')
    return expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('root', help='folder that holds design.json, rtl/ and tb/')
    parser.add_argument('--check', metavar='DIGEST', help='digest file to compare with')
    args = parser.parse_args()
    found = digest(args.root)
    if not args.check:
        for name, value in sorted(found.items()):
            print(f'{value}  {name}')
        return 0
    expected = read(args.check)
    faults = []
    for name in sorted(set(found) | set(expected)):
        if name not in found:
            faults.append(f'{name} is missing')
        elif name not in expected:
            faults.append(f'{name} is not in the release')
        elif found[name] != expected[name]:
            faults.append(f'{name} differs')
    for fault in faults:
        print(f'FAIL {fault}')
    if faults:
        print(f'FAIL {args.root} does not hold the sources of {args.check}')
        return 1
    print(f'PASS {args.root} holds the {len(found)} source files of {args.check}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
