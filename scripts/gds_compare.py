#!/usr/bin/env python3
# Compares two GDSII files record by record and passes when they differ only in the date fields
# of their library and structure records (BGNLIB, BGNSTR), which a stream-out writes from the clock.
import sys
def records(path):
    data = open(path, 'rb').read()
    i = 0
    while i < len(data):
        n = int.from_bytes(data[i:i+2], 'big')
        if n < 4: raise SystemExit(f"{path}: bad record length {n} at {i}")
        yield data[i+2:i+4], data[i+4:i+n]
        i += n
ra, rb = list(records(sys.argv[1])), list(records(sys.argv[2]))
if len(ra) != len(rb): print("record counts differ", len(ra), len(rb)); sys.exit(1)
dated = other = 0
for (ta, pa), (tb, pb) in zip(ra, rb):
    if ta != tb: other += 1; continue
    if pa != pb:
        if ta in (b'\x01\x02', b'\x05\x02'): dated += 1
        else: other += 1
print(f"{len(ra)} records; {dated} differ only in BGNLIB/BGNSTR dates; {other} differ otherwise")
sys.exit(1 if other else 0)
