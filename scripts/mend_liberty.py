#!/usr/bin/env python3
"""Writes a copy of each of the kit's sequential Liberty files with the clock gates' open-gate arc unconditional.

The kit's ICG cells give their falling arc the condition "(ENA) + (!ENA * SE)", which also disables the default
arc, so a gate held open by scan_en or test_mode passes no rising edge in the timer and the registers behind it go
unclocked in shift mode. Sign-off reads the arc without that condition, and so does the 1.2 GHz grade's flow, in
both modes: in functional mode, where both enables are held at 0, the arc is the same.

Usage: mend_liberty.py OUT_DIR LIB...   (exits 1 when a file has no such arc to mend)
"""
import pathlib
import re
import sys

ARC = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


def main(argv):
    if len(argv) < 3:
        print(__doc__, file=sys.stderr)
        return 2
    out = pathlib.Path(argv[1])
    out.mkdir(parents=True, exist_ok=True)
    for name in argv[2:]:
        path = pathlib.Path(name)
        text = path.read_text()
        mended, count = ARC.subn(r'\1', text)
        if count == 0:
            print(f"mend_liberty: no open-gate arc to mend in {path}", file=sys.stderr)
            return 1
        (out / path.name).write_text(mended)
        print(f"mend_liberty: {path.name}: {count} arcs")
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
