# Copy of a layout picture as a small palette PNG that names its generator
#
# png_note.py SOURCE TARGET GENERATOR [MARKS]: MARKS, written by a picture script, gives the picture's area
# ("area x1 y1 x2 y2" in um) and boxes to outline on it ("mark NAME x1 y1 x2 y2"), such as the spare-cell groups.

import struct
import sys
import zlib

import numpy as np


def chunks(data):
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit("png_note: not a PNG file")
    position = 8
    while position < len(data):
        (length,) = struct.unpack(">I", data[position:position + 4])
        kind = data[position + 4:position + 8]
        yield kind, data[position + 8:position + 8 + length]
        position += 12 + length


def unfilter(raw, width, height, channels):
    """Undo the PNG row filters of an 8-bit image."""
    stride = width * channels
    rows = np.frombuffer(raw, dtype=np.uint8).reshape(height, stride + 1)
    image = np.zeros((height, stride), dtype=np.uint8)
    previous = np.zeros(stride, dtype=np.int32)
    for index in range(height):
        kind = rows[index, 0]
        line = rows[index, 1:].astype(np.int32)
        if kind == 0:
            current = line
        elif kind == 1:
            current = (np.cumsum(line.reshape(width, channels), axis=0) & 0xFF).ravel()
        elif kind == 2:
            current = (line + previous) & 0xFF
        else:
            current = np.zeros(stride, dtype=np.int32)
            for x in range(stride):
                left = current[x - channels] if x >= channels else 0
                up = previous[x]
                corner = previous[x - channels] if x >= channels else 0
                if kind == 1:
                    value = left
                elif kind == 3:
                    value = (left + up) // 2
                elif kind == 4:
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    value = (left, up, corner)[distances.index(min(distances))]
                else:
                    sys.exit(f"png_note: unknown row filter {kind}")
                current[x] = (line[x] + value) & 0xFF
        image[index] = current
        previous = current
    return image.reshape(height, width, channels)


def chunk(kind, payload):
    return struct.pack(">I", len(payload)) + kind + payload + struct.pack(">I", zlib.crc32(kind + payload))


def read_marks(path):
    area, boxes = None, []
    for number, line in enumerate(open(path).read().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "area" and len(words) == 5:
                area = [float(word) for word in words[1:]]
                continue
            if words[0] == "mark" and len(words) == 6:
                boxes.append([float(word) for word in words[2:]])
                continue
        except ValueError:
            pass
        sys.exit(f"png_note: {path}:{number}: unread line {line!r}")
    if area is None or not boxes:
        sys.exit(f"png_note: {path} gives no area or no box")
    return area, boxes


def outline(pixels, area, boxes, colour=(255, 255, 255)):
    """Each box outlined in white on the picture, which shows the area exactly (north up); the line is a
    thousandth of the width (at least 2 pixels) and stands outside the box."""
    height, width = pixels.shape[:2]
    thickness = max(2, width // 1000)
    ax1, ay1, ax2, ay2 = area
    for x1, y1, x2, y2 in boxes:
        left = int(round((x1 - ax1) / (ax2 - ax1) * width))
        right = int(round((x2 - ax1) / (ax2 - ax1) * width))
        top = int(round((ay2 - y2) / (ay2 - ay1) * height))
        bottom = int(round((ay2 - y1) / (ay2 - ay1) * height))
        left, top = max(0, left - thickness), max(0, top - thickness)
        right, bottom = min(width - 1, right + thickness), min(height - 1, bottom + thickness)
        pixels[top:top + thickness, left:right + 1] = colour
        pixels[bottom - thickness + 1:bottom + 1, left:right + 1] = colour
        pixels[top:bottom + 1, left:left + thickness] = colour
        pixels[top:bottom + 1, right - thickness + 1:right + 1] = colour


def main():
    source, target, generator = sys.argv[1:4]
    marks = read_marks(sys.argv[4]) if len(sys.argv) > 4 else None
    header, compressed = None, b""
    for kind, payload in chunks(open(source, "rb").read()):
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", payload)
        elif kind == b"IDAT":
            compressed += payload
    width, height, depth, colour, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(colour)
    if depth != 8 or channels is None or interlace:
        sys.exit("png_note: only 8-bit RGB or RGBA pictures without interlace are read")
    pixels = unfilter(zlib.decompress(compressed), width, height, channels)[:, :, :3].copy()
    if marks is not None:
        outline(pixels, *marks)

    # palette of the 256 most frequent colours, the others mapped to the nearest
    codes = (pixels[:, :, 0].astype(np.int64) << 16) | (pixels[:, :, 1].astype(np.int64) << 8) | pixels[:, :, 2]
    values, inverse, counts = np.unique(codes.ravel(), return_inverse=True, return_counts=True)
    kept = np.argsort(-counts)[:256]
    palette = np.stack([(values[kept] >> 16) & 0xFF, (values[kept] >> 8) & 0xFF, values[kept] & 0xFF], axis=1)
    colours = np.stack([(values >> 16) & 0xFF, (values >> 8) & 0xFF, values & 0xFF], axis=1)
    nearest = np.argmin(((colours[:, None, :] - palette[None, :, :]) ** 2).sum(axis=2), axis=1)
    indices = nearest[inverse].reshape(height, width).astype(np.uint8)

    rows = b"".join(b"\x00" + indices[row].tobytes() for row in range(height))
    output = b"\x89PNG\r\n\x1a\n"
    output += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    output += chunk(b"tEXt", b"Comment\x00Generated by " + generator.encode() + b"; do not edit")
    output += chunk(b"PLTE", palette.astype(np.uint8).tobytes())
    output += chunk(b"IDAT", zlib.compress(rows, 9))
    output += chunk(b"IEND", b"")
    open(target, "wb").write(output)
    print(f"png_note: {target}: {width} x {height}, {len(palette)} colours, {len(output) // 1024} kB")


if __name__ == "__main__":
    main()
