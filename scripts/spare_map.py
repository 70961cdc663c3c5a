#!/usr/bin/env python3
import argparse
import collections
import math
import re
import struct
import sys
import zlib

import checklib
import netlists


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == 'MACRO':
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == 'SIZE':
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def read_layout(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise checklib.CheckError(f'no layout: {error}')
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M)
    die = re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text, re.M)
    start = text.find('\nCOMPONENTS ')
    end = text.find('\nEND COMPONENTS', start)
    if not units or not die or start < 0 or end < 0:
        raise checklib.CheckError(f'{path} has no units, die area or component section')
    scale = float(units.group(1))
    components = []
    for entry in text[start:end].split(';')[1:]:
        words = entry.split()
        if len(words) < 3 or words[0] != '-':
            continue
        name, master = words[1].replace('\\', ''), words[2]
        placed = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', entry)
        if not placed:
            raise checklib.CheckError(f'{name} is not placed')
        components.append((name, master, int(placed.group(1)) / scale, int(placed.group(2)) / scale))
    box = [int(value) / scale for value in die.groups()]
    return components, box


# Rows of RGB pixels written as an 8-bit PNG.
def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b''.join(b'\0' + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    header = struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)
    with open(path, 'wb') as png:
        png.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', header) + chunk(b'IDAT', zlib.compress(raw, 9)) +
                  chunk(b'IEND', b''))


def draw(path, box, components, sizes, clusters, prefix, width=900):
    x0, y0, x1, y1 = box
    scale = width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def fill(left, bottom, right, top, colour):
        for row in range(max(0, int((y1 - top) * scale)), min(height, int((y1 - bottom) * scale) + 1)):
            for column in range(max(0, int((left - x0) * scale)), min(width, int((right - x0) * scale) + 1)):
                pixels[row][column] = colour

    for name, master, x, y in components:
        if master in sizes and sizes[master][1] > 10:
            fill(x, y, x + sizes[master][0], y + sizes[master][1], (170, 170, 170))
        elif 'df' in master and not name.startswith(prefix):
            fill(x, y, x + 1, y + 1, (150, 180, 230))
    for name, (x, y, count) in clusters.items():
        colour = (0, 150, 0) if name.startswith('s') else (210, 0, 0)
        fill(x - 6, y - 6, x + 6, y + 6, colour)
    write_png(path, pixels)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--prefix', required=True)
    parser.add_argument('--liberty', action='append', required=True, help='cell and SRAM Liberty views')
    parser.add_argument('--max-reach', type=float, required=True,
                        help='um from any register to a grid cluster that holds an unused spare')
    parser.add_argument('--used-spares', help='the spares that a metal change has put to use, one a line')
    parser.add_argument('--picture')
    arguments = parser.parse_args()

    def body():
        sizes = read_sizes(arguments.lef)
        components, box = read_layout(arguments.layout)
        if not any(name.startswith(arguments.prefix) for name, _, _, _ in components):
            raise checklib.CheckError(f'no cell has the prefix {arguments.prefix}')
        cells = netlists.read_liberty(arguments.liberty)
        connections = netlists.read_def(arguments.layout, cells)
        used, unused = netlists.split_spares(connections, cells, arguments.prefix, arguments.used_spares,
                                             arguments.layout)
        counts = {'unused': collections.Counter(), 'used': collections.Counter()}
        areas = {'unused': collections.Counter(), 'used': collections.Counter()}
        members = collections.defaultdict(list)
        open_clusters = set()
        registers = []
        cell_area = 0.0
        for name, master, x, y in components:
            if master not in sizes:
                raise checklib.CheckError(f'{name}: no LEF gives the size of {master}')
            width, height = sizes[master]
            if 'fill' in master or 'decap' in master:
                continue
            if height <= 10:
                cell_area += width * height
            if name.startswith(arguments.prefix):
                cluster = name[len(arguments.prefix):].split('_')[0]
                members[cluster].append((x + width / 2, y + height / 2))
                state = 'used' if name in used else 'unused'
                counts[state][master] += 1
                areas[state][master] += width * height

                # A cluster whose ties alone are left can take no change.
                if state == 'unused' and cells[master].tie_value is None:
                    open_clusters.add(cluster)
            if 'df' in master and name not in unused:
                registers.append((name, x, y))
        if not registers:
            raise checklib.CheckError('the layout holds no register')
        clusters = {}
        for cluster, points in members.items():
            clusters[cluster] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points),
                                 len(points))
        grid = [(x, y) for cluster, (x, y, count) in clusters.items() if cluster.startswith('r')]
        reachable = [(x, y) for cluster, (x, y, count) in clusters.items()
                     if cluster.startswith('r') and cluster in open_clusters]
        if not reachable:
            raise checklib.CheckError('no grid cluster holds an unused spare')
        farthest = (0.0, '')
        for name, x, y in registers:
            nearest = min(math.hypot(x - gx, y - gy) for gx, gy in reachable)
            if nearest > farthest[0]:
                farthest = (nearest, name)

        # SPARES BY KIND
        total = sum(counts['unused'].values())
        spare_area = sum(areas['unused'].values())
        used_area = sum(areas['used'].values())
        print(f'{"cell":24} {"unused":>6} {"um2":>9} {"used":>6} {"um2":>9}')
        for master in sorted(set(counts['unused']) | set(counts['used'])):
            print(f'{master:24} {counts["unused"][master]:6d} {areas["unused"][master]:9.0f} '
                  f'{counts["used"][master]:6d} {areas["used"][master]:9.0f}')
        print(f'{"all spares":24} {total:6d} {spare_area:9.0f} {len(used):6d} {used_area:9.0f}')
        for name in sorted(used):
            print(f'used: {name}')
        zones = sum(1 for cluster in clusters if not cluster.startswith('r'))
        print(f'clusters: {len(grid)} on the grid ({len(grid) - len(reachable)} without an unused spare other than a tie), '
              f'{zones} in SRAM pin zones')
        print(f'standard-cell area {cell_area:.0f} um2, unused spares {100 * spare_area / cell_area:.2f}% of it')
        print(f'farthest register: {farthest[1]} at {farthest[0]:.1f} um from a grid cluster with an unused spare')
        if arguments.picture:
            draw(arguments.picture, box, components, sizes, clusters, arguments.prefix)
        passed = farthest[0] <= arguments.max_reach
        return passed, (f'{total} spares unused, {spare_area:.0f} um2 ({100 * spare_area / cell_area:.2f}% of the '
                        f'standard-cell area), {len(used)} used, farthest register {farthest[0]:.1f} um from a '
                        f'cluster with an unused spare (at most {arguments.max_reach:g})')

    checklib.run('spare_map', body)


if __name__ == '__main__':
    sys.exit(main())
