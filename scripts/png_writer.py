# Palette PNG writer for the layout and drop pictures
import struct
import zlib


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


def write_png(path, pixels, width, height, palette):
    """pixels: one palette index a pixel, rows from the top; palette: (r, g, b) tuples."""
    rows = b"".join(b"\x00" + bytes(pixels[y * width:(y + 1) * width]) for y in range(height))
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        picture.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in palette)))
        picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        picture.write(chunk(b"IEND", b""))
