#!/usr/bin/env python3
"""Compare the FIGURE lines of two sets of lane or clock reports."""
import argparse
import os
import re
import sys

LINE = re.compile(r'^FIGURE (\S+) (\S+) (-?[0-9.]+) (\S+) (\S+) (\S+)$')


def figures(path, pattern):
    if not os.path.isfile(path):
        raise SystemExit(f'COMPARE FAIL: {path} missing')
    found = {}
    for line in open(path):
        if not line.startswith('FIGURE '):
            continue
        match = LINE.match(line.rstrip('\n'))
        if not match:
            raise SystemExit(f'COMPARE FAIL: unread line in {path}: {line.rstrip()}')
        name, corner, value = match.group(1), match.group(2), float(match.group(3))
        if pattern.fullmatch(name):
            found[(name, corner)] = value
    if not found:
        raise SystemExit(f'COMPARE FAIL: no figure matches in {path}')
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--base', required=True, help='folder of the reference reports')
    parser.add_argument('--other', required=True, help='folder of the reports to compare')
    parser.add_argument('--report', required=True, help='file stem: lane_report, clock_report, ...')
    parser.add_argument('--other-report', help='file stem on the other side (default: --report)')
    parser.add_argument('--corners', nargs='+', required=True)
    parser.add_argument('--names', default='.*', help='regular expression over figure names')
    parser.add_argument('--tolerance', type=float, default=0.002, help='largest difference, ns')
    args = parser.parse_args()

    pattern = re.compile(args.names)
    failed = 0
    compared = 0
    for corner in args.corners:
        base = figures(os.path.join(args.base, f'{args.report}_{corner}.txt'), pattern)
        other_stem = args.other_report or args.report
        other = figures(os.path.join(args.other, f'{other_stem}_{corner}.txt'), pattern)
        for key in sorted(set(base) | set(other)):
            name, figure_corner = key
            if key not in base or key not in other:
                print(f'MISS {name} {figure_corner}: on one side only')
                failed += 1
                continue
            delta = other[key] - base[key]
            verdict = 'same' if abs(delta) <= args.tolerance + 1e-9 else 'DIFFERS'
            print(f'{verdict:8s} {name} {figure_corner} base {base[key]:.3f} other {other[key]:.3f} '
                  f'delta {delta * 1000:+.0f} ps')
            compared += 1
            if verdict != 'same':
                failed += 1
    print(f'COMPARE {"FAIL" if failed else "PASS"}: {compared} figures, {failed} beyond '
          f'{args.tolerance * 1000:.0f} ps or missing')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
