#!/usr/bin/env python3
"""Smaller copy of a layout picture for the repository: the viewer's PNG is read, reduced by a whole factor
(block means), its colours rounded to a few levels a channel, and written again, without a graphics library."""

import argparse
import struct
import zlib

import numpy as np

from spare_map import write_png


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"png_shrink: {path} is not a PNG file")
    offset = 8
    header = None
    chunks = []
    while offset < len(data):
        length, kind = struct.unpack(">I4s", data[offset:offset + 8])
        body = data[offset + 8:offset + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
        offset += 12 + length
    width, height, depth, colour, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(colour)
    if depth != 8 or channels is None or interlace:
        raise SystemExit(f"png_shrink: {path} is not 8-bit RGB or RGBA without interlace")
    raw = zlib.decompress(b"".join(chunks))
    stride = width * channels
    image = np.zeros((height, stride), dtype=np.int32)
    previous = np.zeros(stride, dtype=np.int32)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = np.frombuffer(raw[start + 1:start + 1 + stride], dtype=np.uint8).astype(np.int32)
        if kind == 0:
            out = line
        elif kind == 2:
            out = (line + previous) & 255
        else:
            out = np.zeros(stride, dtype=np.int32)
            for index in range(stride):
                left = out[index - channels] if index >= channels else 0
                up = previous[index]
                corner = previous[index - channels] if index >= channels else 0
                if kind == 1:
                    predictor = left
                elif kind == 3:
                    predictor = (left + up) // 2
                else:
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    predictor = (left, up, corner)[distances.index(min(distances))]
                out[index] = (line[index] + predictor) & 255
        image[row] = out
        previous = out
    return image.reshape(height, width, channels)[:, :, :3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--factor", type=int, default=2)
    parser.add_argument("--levels", type=int, default=16, help="colour levels a channel")
    args = parser.parse_args()

    image = read_png(args.input)
    height, width, _ = image.shape
    height -= height % args.factor
    width -= width % args.factor
    image = image[:height, :width].reshape(height // args.factor, args.factor, width // args.factor, args.factor, 3)
    image = image.mean(axis=(1, 3))
    step = 255.0 / (args.levels - 1)
    image = np.clip(np.round(image / step) * step, 0, 255)
    write_png(args.output, image.shape[1], image.shape[0], image.astype(np.uint8).reshape(image.shape[0], -1))
    print(f"{args.output}: {width // args.factor} x {height // args.factor} from {args.input}")


if __name__ == "__main__":
    main()
