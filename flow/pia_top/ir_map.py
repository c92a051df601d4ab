import argparse
import csv
import struct
import sys
import zlib

# die and bins
DIE_WIDTH = 982.368
DIE_HEIGHT = 172.530
BIN = 2.0
SCALE = 2
TILE_WIDTH = 114.912
TILE_HEIGHT = 79.380
REGIONS = [
    ('west end column', 0.0, 0.0, 10.8, DIE_HEIGHT),
    ('east end column', 971.5, 0.0, DIE_WIDTH, DIE_HEIGHT),
    ('tile row', 10.8, 92.5, 971.5, DIE_HEIGHT),
    ('memory cluster', 379.0, 0.0, 604.0, 92.5),
    ('strip west of the SRAMs', 10.8, 0.0, 379.0, 92.5),
    ('strip east of the SRAMs', 604.0, 0.0, 971.5, 92.5),
]


def read_drops(path, rail, volts):
    drops = []
    with open(path, newline='') as file:
        rows = csv.reader(file)
        header = next(rows, None)
        if header is None or header[:6] != ['Instance', 'Terminal', 'Layer', 'X location', 'Y location', 'Voltage']:
            raise SystemExit(f'{path}: not a voltage report of analyze_power_grid')
        for row in rows:
            if len(row) != 6:
                raise SystemExit(f'{path}: unreadable line {row}')
            voltage = float(row[5])
            drop = volts - voltage if rail == 'VDD' else voltage
            drops.append((row[0], float(row[3]), float(row[4]), drop))
    if not drops:
        raise SystemExit(f'{path}: no voltages')
    return drops


def colour(fraction):
    # dark blue through green and yellow to red
    stops = [(0.0, (20, 20, 90)), (0.35, (30, 160, 80)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b''.join(b'\x00' + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    with open(path, 'wb') as file:
        file.write(b'\x89PNG\r\n\x1a\n')
        file.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        file.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser(description='static drop map of the top from sign-off voltage reports')
    parser.add_argument('--vdd', required=True)
    parser.add_argument('--vss', required=True)
    parser.add_argument('--volts', type=float, default=0.7)
    parser.add_argument('--scale-mv', type=float, default=11.9, help='drop shown in red')
    parser.add_argument('--png', required=True)
    args = parser.parse_args()

    columns = int(DIE_WIDTH / BIN) + 1
    rows = int(DIE_HEIGHT / BIN) + 1
    gap = 6
    panels = []
    for rail, path in (('VDD', args.vdd), ('VSS', args.vss)):
        drops = read_drops(path, rail, args.volts)
        worst = [[None] * columns for _ in range(rows)]
        # a tile is one node at its centre, and is drawn over its outline
        for name, x, y, drop in drops:
            if '.u_tile' in name:
                spots = [(x + dx * BIN, y + dy * BIN)
                         for dx in range(-int(TILE_WIDTH / BIN / 2), int(TILE_WIDTH / BIN / 2) + 1)
                         for dy in range(-int(TILE_HEIGHT / BIN / 2), int(TILE_HEIGHT / BIN / 2) + 1)]
            else:
                spots = [(x, y)]
            for spot_x, spot_y in spots:
                column = min(max(int(spot_x / BIN), 0), columns - 1)
                row = min(max(int(spot_y / BIN), 0), rows - 1)
                if worst[row][column] is None or drop > worst[row][column]:
                    worst[row][column] = drop
        panels.append(worst)

        top = max(drops, key=lambda entry: entry[3])
        print(f'{rail}: worst {top[3] * 1000:.2f} mV ({top[3] / args.volts * 100:.3f}%) at {top[0]} ({top[1]:.3f}, {top[2]:.3f})')
        for name, x0, y0, x1, y1 in REGIONS:
            inside = [entry for entry in drops if x0 <= entry[1] < x1 and y0 <= entry[2] < y1]
            if not inside:
                print(f'{rail}: {name}: no instance')
                continue
            region_top = max(inside, key=lambda entry: entry[3])
            print(f'{rail}: {name}: {region_top[3] * 1000:.2f} mV at {region_top[0]} ({region_top[1]:.3f}, {region_top[2]:.3f})')

    pixels = []
    for panel_index, worst in enumerate(panels):
        for row in reversed(range(rows)):
            line = []
            for column in range(columns):
                drop = worst[row][column]
                line.append((235, 235, 235) if drop is None else colour(drop * 1000 / args.scale_mv))
            pixels.append(line)
        if panel_index == 0:
            pixels.extend([[(255, 255, 255)] * columns for _ in range(gap)])
    pixels = [[pixel for pixel in line for _ in range(SCALE)] for line in pixels for _ in range(SCALE)]
    write_png(args.png, columns * SCALE, len(pixels), pixels)
    print(f'{args.png}: {columns * SCALE} x {len(pixels)} pixels, VDD above VSS, red at {args.scale_mv} mV')


if __name__ == '__main__':
    sys.exit(main())
