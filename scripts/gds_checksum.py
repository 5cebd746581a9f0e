#!/usr/bin/env python3
# ==============================================================================
# gds_checksum.py  SHA-256 of a GDS file without its date stamps
# ==============================================================================
"""Print the SHA-256 of a GDS file whose library and structure dates
(BGNLIB and BGNSTR records) are set to zero, since every write stamps the
time. With --expect, exit 1 unless the checksum is the given one.

Usage: gds_checksum.py FILE.gds [--expect SHA256]
"""

import hashlib
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def checksum(path):
    digest = hashlib.sha256()
    records = 0
    with open(path, "rb") as handle:
        while True:
            header = handle.read(4)
            if not header:
                break
            if len(header) < 4:
                raise SystemExit(f"gds_checksum: {path} ends inside a record header")
            length = int.from_bytes(header[:2], "big")
            if length < 4:
                raise SystemExit(f"gds_checksum: {path} has a record of length {length} at record {records}")
            body = handle.read(length - 4)
            if len(body) != length - 4:
                raise SystemExit(f"gds_checksum: {path} ends inside record {records}")
            if header[2] in (BGNLIB, BGNSTR):
                body = bytes(len(body))
            digest.update(header)
            digest.update(body)
            records += 1
    if records == 0:
        raise SystemExit(f"gds_checksum: {path} holds no records")
    return digest.hexdigest()


def main():
    if len(sys.argv) not in (2, 4) or (len(sys.argv) == 4 and sys.argv[2] != "--expect"):
        raise SystemExit(__doc__)
    value = checksum(sys.argv[1])
    print(f"{value}  {sys.argv[1]}")
    if len(sys.argv) == 4 and value != sys.argv[3]:
        print(f"gds_checksum: {sys.argv[1]} is not the expected layout ({sys.argv[3]})")
        sys.exit(1)


if __name__ == "__main__":
    main()
