#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds_move_shape.py
# Copy of a GDS with one polygon moved
# ---------------------------------------------------------------------------

import argparse
import struct
import sys

# GDS record types
STRNAME = 0x06
BOUNDARY = 0x08
LAYER = 0x0D
DATATYPE = 0x0E
XY = 0x10
ENDEL = 0x11


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--dx", type=int, required=True, help="shift in database units")
    args = parser.parse_args()
    if args.dx == 0:
        sys.exit("gds_move_shape: --dx must not be 0")

    with open(args.gds, "rb") as handle:
        data = bytearray(handle.read())

    # Walk the records to the first boundary and shift every x of its points
    position = 0
    cell = layer = datatype = None
    in_boundary = False
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            break
        body = position + 4
        if kind == STRNAME:
            cell = bytes(data[body:position + length]).rstrip(b"\0").decode()
        elif kind == BOUNDARY:
            in_boundary = True
        elif kind == ENDEL:
            in_boundary = False
        elif in_boundary and kind == LAYER:
            layer = struct.unpack_from(">h", data, body)[0]
        elif in_boundary and kind == DATATYPE:
            datatype = struct.unpack_from(">h", data, body)[0]
        elif in_boundary and kind == XY:
            points = (length - 4) // 8
            for point in range(points):
                offset = body + 8 * point
                x = struct.unpack_from(">i", data, offset)[0]
                struct.pack_into(">i", data, offset, x + args.dx)
            with open(args.out, "wb") as handle:
                handle.write(data)
            print(f"gds_move_shape: moved a boundary of {points} points in {cell} on {layer}/{datatype} "
                  f"by {args.dx} units into {args.out}")
            return 0
        position += length

    sys.exit(f"gds_move_shape: no boundary in {args.gds}")


if __name__ == "__main__":
    sys.exit(main())
