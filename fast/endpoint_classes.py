#!/usr/bin/env python3
# ==========================================================================
# endpoint_classes.py
# Setup endpoint classes of a sign-off timing table that fall short at a
# shorter period
# ==========================================================================
"""Reads the slack rows of a sign-off sta.tsv (func mode, SS) and groups the
setup endpoints whose slack would be negative once the period shrinks by
--cut ps. A class is the endpoint's register or pin with lane numbers, bit
indexes and generated suffixes taken out, paired with its start class.

    fast/endpoint_classes.py STA_TSV [--cut 55] [--out FILE]
"""

import argparse
import re
import sys
from collections import defaultdict


def normalise(name):
    """A register or pin name with lanes, banks and bits taken out."""
    name = re.sub(r'\$_[A-Z0-9_]+_', '', name)
    name = re.sub(r'\[\d+\]', '[*]', name)
    name = re.sub(r'\d+', '#', name)
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('sta_tsv')
    parser.add_argument('--cut', type=float, default=55.0, help='period cut in ps')
    parser.add_argument('--out', default='-')
    args = parser.parse_args()

    classes = defaultdict(list)
    rows = 0
    with open(args.sta_tsv) as table:
        for line in table:
            fields = line.rstrip('\n').split('\t')
            if fields[:3] != ['slack', 'max', 'setup']:
                continue
            if len(fields) < 7:
                sys.exit(f'endpoint_classes: unparsed row: {line.strip()}')
            rows += 1
            slack_ps = float(fields[4]) * 1000.0
            if slack_ps - args.cut >= 0:
                continue
            end, start = fields[5], fields[6]
            key = (normalise(end), normalise(start))
            classes[key].append((slack_ps, end, start))
    if rows == 0:
        sys.exit('endpoint_classes: no setup slack rows in ' + args.sta_tsv)

    out = sys.stdout if args.out == '-' else open(args.out, 'w')
    print(f'# {rows} setup endpoints read from {args.sta_tsv}; classes short at '
          f'a period {args.cut:g} ps shorter', file=out)
    print('ends\tworst_ps\tat_cut_ps\tend_class\tstart_class\tworst_end', file=out)
    total = 0
    for key, items in sorted(classes.items(), key=lambda kv: min(kv[1])[0]):
        worst = min(items)
        total += len(items)
        print(f'{len(items)}\t{worst[0]:.1f}\t{worst[0] - args.cut:.1f}\t{key[0]}\t{key[1]}\t{worst[1]}',
              file=out)
    print(f'# {total} endpoints in {len(classes)} classes', file=out)


if __name__ == '__main__':
    main()
