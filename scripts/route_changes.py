#!/usr/bin/env python3
"""Nets whose wiring differs between two DEFs of one layout: those whose
pins changed, and those that the router moved without a change of pins.
Fails where the supply nets' wiring differs."""
import argparse
import re
import sys

POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')


def special_nets(path):
    text = []
    section = False
    for line in open(path):
        if line.startswith('SPECIALNETS'):
            section = True
        elif line.startswith('END SPECIALNETS'):
            return ''.join(text)
        elif section:
            text.append(line)
    raise SystemExit(f'FAIL no SPECIALNETS section in {path}')


def nets(path):
    found = {}
    section = False
    name = None
    lines = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == 'NETS' and not section:
            section = True
            continue
        if not section:
            continue
        if words[0] == 'END' and len(words) > 1 and words[1] == 'NETS':
            break
        if words[0] == '-':
            name = words[1]
            lines = [line.strip()]
        else:
            lines.append(line.strip())
        if line.rstrip().endswith(';'):
            text = ' '.join(lines)
            split = text.find(' + ')
            found[name] = (text[:split] if split >= 0 else text, text[split:] if split >= 0 else '')
            name = None
    if not found:
        raise SystemExit(f'FAIL no NETS section in {path}')
    return found


def extent(routing):
    # box and wire length of a net's routing statements, in microns
    xs, ys = [], []
    length = 0
    for statement in re.split(r'\b(?:ROUTED|NEW)\b', routing):
        x = y = None
        for match in POINT.finditer(statement):
            px = x if match.group(1) == '*' else int(match.group(1))
            py = y if match.group(2) == '*' else int(match.group(2))
            if x is not None and ' RECT ' not in statement:
                length += abs(px - x) + abs(py - y)
            x, y = px, py
            xs.append(x)
            ys.append(y)
    if not xs:
        return None, 0.0
    return (min(xs) / 1000, min(ys) / 1000, max(xs) / 1000, max(ys) / 1000), length / 1000


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('start', help='DEF before the change')
    parser.add_argument('final', help='DEF after the change')
    parser.add_argument('--table', required=True, help='file for the table of changed nets')
    args = parser.parse_args()
    before = nets(args.start)
    after = nets(args.final)
    rows = []
    for name in sorted(set(before) | set(after)):
        old = before.get(name)
        new = after.get(name)
        if old == new:
            continue
        if old is None or new is None or old[0] != new[0]:
            kind = 'pins'
        else:
            kind = 'moved'
        box, length = extent(new[1]) if new else (None, 0.0)
        _, old_length = extent(old[1]) if old else (None, 0.0)
        rows.append((name, kind, box, old_length, length))
    with open(args.table, 'w') as table:
        table.write('net\tchange\tx0_um\ty0_um\tx1_um\ty1_um\twire_before_um\twire_after_um\n')
        for name, kind, box, old_length, length in rows:
            box_text = '\t'.join('%.1f' % value for value in box) if box else '\t\t\t'
            table.write(f'{name}\t{kind}\t{box_text}\t{old_length:.1f}\t{length:.1f}\n')
    if special_nets(args.start) != special_nets(args.final):
        print('FAIL the supply nets\' wiring differs')
        return 1
    print('supply nets unchanged')
    pins = sum(1 for row in rows if row[1] == 'pins')
    moved = [row for row in rows if row[1] == 'moved']
    print(f'{len(rows)} nets rerouted: {pins} with changed pins, {len(moved)} moved to make way')
    boxes = [row[2] for row in moved if row[2]]
    if boxes:
        print('moved nets lie in x %.1f to %.1f um, y %.1f to %.1f um' % (
            min(b[0] for b in boxes), max(b[2] for b in boxes), min(b[1] for b in boxes), max(b[3] for b in boxes)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
