#!/usr/bin/env python3
"""Worst setup slack by path class, from the slack lines of a sign-off timing table (sta.tsv).

Usage: path_classes.py STA_TSV [STA_TSV ...]   (exits 1 when a file has no setup slack line)
"""
import re
import sys

# CLASSES
# The first class whose rule matches a path's start and end takes it.
MACRO = r'u_macro(/|$)'
CLASSES = [
    ('accumulator add and bypass', lambda start, end: end.startswith('u_accum.a3_value')),
    ('accumulator SRAM inputs', lambda start, end: end.startswith('u_accum') and re.search(MACRO, end)),
    ('accumulator SRAM outputs', lambda start, end: start.startswith('u_accum') and re.search(MACRO, start)),
    ('staging SRAM inputs', lambda start, end: end.startswith('u_staging') and re.search(MACRO, end)),
    ('staging SRAM outputs', lambda start, end: start.startswith('u_staging') and re.search(MACRO, start)),
    ('gather from rf_rd_data and rf_rd_gnt', lambda start, end: start.startswith('rf_rd_')),
    ('other input ports', lambda start, end: '/' not in start and '.' not in start and '$' not in start),
    ('output ports', lambda start, end: '/' not in end and '.' not in end and '$' not in end),
    ('array', lambda start, end: end.startswith('u_array')),
    ('accumulator, other', lambda start, end: end.startswith('u_accum')),
    ('gather', lambda start, end: end.startswith('u_gather')),
    ('other registers', lambda start, end: True),
]


def main(paths):
    status = 0
    for path in paths:
        worst = {}
        setup_lines = 0
        with open(path) as table:
            for line in table:
                fields = line.rstrip('\n').split('\t')
                if fields[0] != 'slack' or fields[1] != 'max' or 'setup' not in fields[2]:
                    continue
                setup_lines += 1
                slack, end, start = float(fields[4]), fields[5], fields[6]
                for name, rule in CLASSES:
                    if rule(start, end):
                        if name not in worst or slack < worst[name][0]:
                            worst[name] = (slack, start, end, 0)
                        worst[name] = worst[name][:3] + (worst[name][3] + 1,)
                        break
        if setup_lines == 0:
            print(f'path_classes: no setup slack line in {path}', file=sys.stderr)
            status = 1
            continue
        print(f'{path}: {setup_lines} setup ends')
        print(f'{"class":40} {"ends":>6} {"worst ps":>9}  start -> end')
        for name, _ in CLASSES:
            if name in worst:
                slack, start, end, count = worst[name]
                print(f'{name:40} {count:6d} {1000 * slack:9.1f}  {start} -> {end}')
    return status


if __name__ == '__main__':
    if len(sys.argv) < 2:
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    sys.exit(main(sys.argv[1:]))
