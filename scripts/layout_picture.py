# run with openroad -python

import argparse
import struct
import sys
import zlib

import odb


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = max(1, int(die.dx() / dbu * args.scale))
    height = max(1, int(die.dy() / dbu * args.scale))
    area = [0.0] * (width * height)
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            macros.append(box)
            continue
        if master.getType() in ("CORE_WELLTAP", "ENDCAP") or master.getName().startswith("TAPCELL"):
            continue
        x = int((box.xMin() - die.xMin()) / dbu * args.scale)
        y = int((box.yMin() - die.yMin()) / dbu * args.scale)
        if 0 <= x < width and 0 <= y < height:
            area[y * width + x] += box.getDX() * box.getDY() / (dbu * dbu)
    pixel_area = 1.0 / (args.scale * args.scale)
    pixels = bytearray([255] * (width * height * 3))
    for index, used in enumerate(area):
        if used > 0:
            shade = int(235 - 175 * min(1.0, used / pixel_area))
            pixels[index * 3:index * 3 + 3] = bytes((shade, shade, shade))

    def fill(box, colour, frame_only=False):
        x0 = int((box.xMin() - die.xMin()) / dbu * args.scale)
        x1 = int((box.xMax() - die.xMin()) / dbu * args.scale)
        y0 = int((box.yMin() - die.yMin()) / dbu * args.scale)
        y1 = int((box.yMax() - die.yMin()) / dbu * args.scale)
        for y in range(max(0, y0), min(height, y1 + 1)):
            for x in range(max(0, x0), min(width, x1 + 1)):
                if frame_only and x not in (x0, x1) and y not in (y0, y1):
                    continue
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    for box in macros:
        fill(box, (40, 60, 110))
        fill(box, (10, 20, 50), frame_only=True)
    fill(block.getCoreArea(), (40, 90, 200), frame_only=True)
    # image rows run from the top
    flipped = bytearray()
    for y in reversed(range(height)):
        flipped += pixels[y * width * 3:(y + 1) * width * 3]
    write_png(args.out, width, height, flipped)
    print(f"layout_picture: {args.out}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
    sys.exit(0)
