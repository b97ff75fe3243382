#!/usr/bin/env python3
"""Copy a PNG picture and add a text chunk that says how it was made."""

import struct
import sys
import zlib


def main():
    source, target, note = sys.argv[1:4]
    with open(source, "rb") as handle:
        data = handle.read()
    signature = b"\x89PNG\r\n\x1a\n"
    if not data.startswith(signature) or data[12:16] != b"IHDR":
        raise SystemExit(f"{source} is not a PNG file")
    # The text chunk goes right after the header chunk (8-byte signature, 25-byte IHDR)
    body = b"Comment\x00" + note.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    with open(target, "wb") as handle:
        handle.write(data[:33] + chunk + data[33:])


if __name__ == "__main__":
    main()
