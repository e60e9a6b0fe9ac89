#!/usr/bin/env python3
# Static drop map from sign-off's voltage map, as a PNG
import csv
import struct
import sys
import zlib

SUPPLY = 0.7
SCALE = 4


def colour(share):
    # Blue at no drop, through green and yellow, to red at the limit
    share = max(0.0, min(1.0, share))
    stops = [(0.0, (30, 60, 200)), (0.33, (40, 180, 80)), (0.66, (230, 210, 40)), (1.0, (220, 30, 30))]
    for (low, a), (high, b) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(int(a[i] + t * (b[i] - a[i])) for i in range(3))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main(voltage_csv, rail, limit_pct, out):
    ground = rail == "VSS"
    cells = {}
    with open(voltage_csv) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = volts if ground else SUPPLY - volts
            key = (int(float(row["X location"])), int(float(row["Y location"])))
            cells[key] = max(cells.get(key, 0.0), drop)
    if not cells:
        raise SystemExit(f"ir_picture: FAIL, no nodes in {voltage_csv}")
    width = (max(x for x, _ in cells) + 1) * SCALE
    height = (max(y for _, y in cells) + 1) * SCALE
    limit = limit_pct / 100 * SUPPLY
    pixels = [[0] * (3 * width) for _ in range(height)]
    for (x, y), drop in cells.items():
        red, green, blue = colour(drop / limit)
        for dy in range(SCALE):
            row = pixels[height - 1 - (y * SCALE + dy)]
            for dx in range(SCALE):
                base = 3 * (x * SCALE + dx)
                row[base:base + 3] = [red, green, blue]
    write_png(out, width, height, pixels)
    print(f"ir_picture: {rail} worst {max(cells.values()) * 1000:.2f} mV, red at {limit * 1000:.1f} mV, wrote {out}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        raise SystemExit("usage: scripts/ir_picture.py VOLTAGE_CSV RAIL LIMIT_PCT OUT.png")
    main(sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4])
