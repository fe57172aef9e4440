"""Sets the modification and access dates of a GDSII stream to zero, in place.

The stream writer stamps the library and every structure with the time of the run, so two
builds of one database would otherwise differ. Only the date fields of BGNLIB and BGNSTR
change. Any record that is cut short fails the run.
"""

import argparse
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
DATE_BYTES = 24


def clear_dates(data):
    data = bytearray(data)
    position = 0
    cleared = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"record header cut short at byte {position}")
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f"record of length {length} at byte {position} runs past the end")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise ValueError(f"date record of length {length} at byte {position}")
            data[position + 4:position + length] = bytes(DATE_BYTES)
            cleared += 1
        position += length
        # ENDLIB ends the stream; what follows is padding to the tape block size.
        if kind == 0x0400:
            break
    else:
        raise ValueError("no ENDLIB record")
    return bytes(data), cleared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    for path in args.gds:
        with open(path, "rb") as stream:
            data = stream.read()
        try:
            data, cleared = clear_dates(data)
        except ValueError as error:
            sys.exit(f"{path}: {error}")
        if cleared == 0:
            sys.exit(f"{path}: no BGNLIB or BGNSTR record")
        with open(path, "wb") as stream:
            stream.write(data)
        print(f"{path}: dates cleared in {cleared} records")


if __name__ == "__main__":
    main()
