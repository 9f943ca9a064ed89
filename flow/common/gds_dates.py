import mmap
import struct
import sys

# GDS DATES
# KLayout stamps each library and structure with the time of writing, so two runs of one commit
# gave GDS files that differed only there. The dates are cleared in place, and a rebuild then
# repeats the file bit for bit.
BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04

with open(sys.argv[1], "r+b") as file:
    data = mmap.mmap(file.fileno(), 0)
    offset = 0
    cleared = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4:
            sys.exit(f"gds_dates: record of length {length} at byte {offset} in {sys.argv[1]}")
        if record in (BGNLIB, BGNSTR):
            data[offset + 4:offset + 28] = bytes(24)
            cleared += 1
        offset += length
        if record == ENDLIB:
            break
    else:
        sys.exit(f"gds_dates: no end of library in {sys.argv[1]}")
    data.flush()
    print(f"gds_dates: {cleared} dates cleared in {sys.argv[1]}")
