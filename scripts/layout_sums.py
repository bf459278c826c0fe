"""Checksums of layouts, for comparing a rebuilt layout with a recorded one.

A DEF is summed as written. A GDS is summed with the dates of its library and
structure records set to zero, since the writer stamps the time of the run.

    layout_sums.py FILE ...
"""

import hashlib
import struct
import sys

DATED = (0x0102, 0x0502)


def gds_sum(path):
    data = bytearray(open(path, 'rb').read())
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack('>HH', data[position:position + 4])
        if length < 4:
            raise SystemExit(f'layout_sums: {path}: record of length {length} at byte {position}')
        if kind in DATED:
            data[position + 4:position + length] = bytes(length - 4)
        position += length
    if position != len(data):
        raise SystemExit(f'layout_sums: {path}: ends inside a record')
    return hashlib.sha256(data).hexdigest()


def main(paths):
    if not paths:
        raise SystemExit('layout_sums: no file given')
    print('# layout checksums written by scripts/layout_sums.py, GDS dates zeroed')
    for path in paths:
        if path.endswith('.gds'):
            digest = gds_sum(path)
        else:
            digest = hashlib.sha256(open(path, 'rb').read()).hexdigest()
        print(f'{digest}  {path}')


if __name__ == '__main__':
    main(sys.argv[1:])
