#!/usr/bin/env python3
"""Add a text note to a PNG file"""

import struct
import sys
import zlib


def main():
    path, note = sys.argv[1], sys.argv[2]
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"png_note: {path} is no PNG file")
    body = b"Comment\x00" + note.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body
    chunk += struct.pack(">I", zlib.crc32(b"tEXt" + body) & 0xFFFFFFFF)
    # Insert the note after the header chunk, which is always 25 bytes long
    with open(path, "wb") as handle:
        handle.write(data[:33] + chunk + data[33:])
    print(f"png_note: {path} notes '{note}'")


if __name__ == "__main__":
    main()
