#!/usr/bin/env python3
"""Map of the detailed router's markers over the block.

Reads a marker report of OpenROAD's detailed route (-output_drc), counts the
markers by layer and kind and by 10 um column, and writes a PNG of marker
density in 2 um bins (white none, red up to 20, black 40 and more), north up.

    marker_map.py REPORT OUT.png [--width UM --height UM]
"""
import argparse
import collections
import re
import struct
import sys
import zlib

import numpy as np

MARKER = re.compile(
    r'violation type: ([^\n]+?)\s*\n\s*srcs:([^\n]*)\n\s*bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - '
    r'\(\s*([\d.]+),\s*([\d.]+)\s*\) on Layer (\S+)')


def write_png(path, rgb):
    rgb = np.ascontiguousarray(rgb.astype(np.uint8))
    height, width, _ = rgb.shape
    raw = b''.join(b'\x00' + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return (struct.pack('>I', len(data)) + kind + data
                + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff))
    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n'
                  + chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0))
                  + chunk(b'IDAT', zlib.compress(raw)) + chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('report')
    parser.add_argument('png')
    parser.add_argument('--width', type=float, default=350.0)
    parser.add_argument('--height', type=float, default=195.0)
    args = parser.parse_args()

    text = open(args.report).read()
    markers = MARKER.findall(text)
    stated = text.count('violation type:')
    if not markers or len(markers) != stated:
        sys.exit(f'marker_map: read {len(markers)} of {stated} markers in {args.report}')

    size = 2.0
    grid = np.zeros((int(args.height / size) + 1, int(args.width / size) + 1))
    kinds = collections.Counter()
    columns = collections.Counter()
    for kind, _, x1, y1, x2, y2, layer in markers:
        x = (float(x1) + float(x2)) / 2
        y = (float(y1) + float(y2)) / 2
        grid[int(y / size), int(x / size)] += 1
        kinds[(layer, kind)] += 1
        columns[int(x // 10) * 10] += 1

    print(f'{len(markers)} markers')
    for (layer, kind), count in kinds.most_common(12):
        print(f'{layer:4} {kind:28} {count:7}')
    print('by 10 um column: ' + ', '.join(f'{x}: {n}' for x, n in sorted(columns.items())))

    level = np.clip(grid / 20, 0, 1)
    rgb = np.stack([np.ones_like(level), 1 - level, 1 - level], -1)
    rgb[grid >= 40] = [0, 0, 0]
    write_png(args.png, np.kron(rgb[::-1], np.ones((3, 3, 1))) * 255)


if __name__ == '__main__':
    main()
