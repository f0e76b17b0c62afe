import argparse
import hashlib
import struct
import sys

# GDSII record types that carry a modification and access date (12 int16)
DATED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def gds_digest(path):
    digest = hashlib.sha256()
    dated = 0
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if not header:
                break
            if len(header) < 4:
                raise SystemExit(f"{path}: truncated record header")
            length, kind = struct.unpack(">HH", header)
            if length < 4:
                # Zero padding after ENDLIB
                rest = stream.read()
                if kind != 0 or rest.strip(b"\0"):
                    raise SystemExit(f"{path}: bad record length {length}")
                break
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise SystemExit(f"{path}: truncated record")
            if kind in DATED_RECORDS:
                if len(body) != 24:
                    raise SystemExit(f"{path}: {DATED_RECORDS[kind]} of {len(body)} bytes")
                body = bytes(24)
                dated += 1
            digest.update(header)
            digest.update(body)
    if dated == 0:
        raise SystemExit(f"{path}: no BGNLIB or BGNSTR record, not a GDS file")
    return digest.hexdigest(), f"{dated} dated records zeroed"


def spef_digest(path):
    digest = hashlib.sha256()
    dropped = 0
    with open(path, "rb") as stream:
        for line in stream:
            if line.startswith(b"*DATE "):
                dropped += 1
                continue
            digest.update(line)
    if dropped != 1:
        raise SystemExit(f"{path}: {dropped} *DATE lines, expected one")
    return digest.hexdigest(), "*DATE line left out"


def main():
    parser = argparse.ArgumentParser(description="SHA-256 of a GDS or SPEF file without its date fields")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    for path in args.files:
        if path.endswith(".gds"):
            value, note = gds_digest(path)
        elif path.endswith(".spef"):
            value, note = spef_digest(path)
        else:
            sys.exit(f"{path}: neither .gds nor .spef")
        print(f"{value}  {path}  ({note})")


if __name__ == "__main__":
    main()
