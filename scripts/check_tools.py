#!/usr/bin/env python3
import argparse
import importlib
import os
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(
        description='Names every command, Python module and environment variable of the lists that is missing.')
    parser.add_argument('--commands', nargs='*', default=[])
    parser.add_argument('--modules', nargs='*', default=[])
    parser.add_argument('--variables', nargs='*', default=[])
    options = parser.parse_args()

    missing = ['command %s' % name for name in options.commands if not shutil.which(name)]
    for name in options.modules:
        try:
            importlib.import_module(name)
        except Exception:
            missing.append('Python module %s (for %s)' % (name, sys.executable))
    missing += ['environment variable %s' % name for name in options.variables if not os.environ.get(name)]
    for item in missing:
        print('missing: %s' % item, file=sys.stderr)
    if missing:
        print('missing %d of the tools and packages that sign-off needs (README.rst, section Use)' % len(missing),
              file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
