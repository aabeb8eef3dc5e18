"""Clear the dates in a GDS stream, so that equal layouts give equal files.

The stream writer stamps the library (BGNLIB) and every structure (BGNSTR) with the time of writing: twelve
2-byte fields of modification and access time. They are set to zero in place; every other record is left as
written. The file must end with ENDLIB, or the script fails.
"""
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def clear_dates(data):
    out = bytearray(data)
    at = 0
    cleared = 0
    while at < len(out):
        if at + 4 > len(out):
            raise ValueError(f"truncated record header at byte {at}")
        length = int.from_bytes(out[at:at + 2], "big")
        kind = int.from_bytes(out[at + 2:at + 4], "big")
        if length < 4 or at + length > len(out):
            raise ValueError(f"record of {length} bytes at byte {at} runs past the end")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"date record of {length} bytes at byte {at}, not 28")
            out[at + 4:at + 28] = bytes(24)
            cleared += 1
        at += length
        if kind == ENDLIB:
            return bytes(out), cleared
    raise ValueError("no ENDLIB record")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_dates.py FILE.gds")
    path = sys.argv[1]
    with open(path, "rb") as stream:
        data = stream.read()
    try:
        cleared, count = clear_dates(data)
    except ValueError as error:
        sys.exit(f"gds_dates: {path}: {error}")
    with open(path, "wb") as stream:
        stream.write(cleared)
    print(f"gds_dates: {path}: {count} date records cleared")


if __name__ == "__main__":
    main()
