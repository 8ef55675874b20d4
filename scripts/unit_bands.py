#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_by_unit import InputError, attribute

# band of each unit on the square outline; the image store, the clock
# cells and the reset synchronizers stay in no band
BANDS = {
    'pixel writer': 'sample',
    'resampler': 'sample',
    'gather': 'sample',
    'interpolator': 'sample',
    'accumulator': 'control',
    'correlator': 'control',
    'sequencer and register file': 'control',
    'control bridge': 'control',
}


def main():
    parser = argparse.ArgumentParser(
        description='Books every cell of a DEF to a unit by its name or its netlist neighbours, '
                    'and writes the band of each cell, none for a unit without one.')
    parser.add_argument('def_file')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    try:
        masters, unit, clock = attribute(options.def_file, ['clk', 'ctl_clk'])
    except InputError as error:
        sys.exit('unit_bands: %s' % error)
    cells = [name for name, master in masters.items() if not master.startswith('RM_')]
    if not cells:
        sys.exit('unit_bands: %s has no cells' % options.def_file)
    counts = Counter()
    with open(options.out, 'w') as out:
        for name in sorted(cells):
            band = BANDS.get(unit.get(name), 'none')
            counts[band] += 1
            out.write('%s %s\n' % (name, band))
    print('unit_bands: ' + ', '.join('%s %d' % item for item in sorted(counts.items())))


if __name__ == '__main__':
    main()
