#!/usr/bin/env python3
"""Print the activity window of a bench run as plusargs for the activity wrapper.

The window is the bench's own pair of window markers where the case has them, else the span of its input
segments (first byte of the first packet to the first byte of the last), else the quiet part of the run
from 128 ticks after the last register write to the end of the run.
"""

import sys

OP_WRITE = 0x01
OP_WINDOW = 0x0A
SETTLE_TICKS = 128


def words(path):
    with open(path) as hexfile:
        for line in hexfile:
            text = line.split("//")[0].strip()
            if text:
                yield int(text, 16)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: window.py CASE_DIRECTORY")
    case = sys.argv[1].rstrip("/")
    config = list(words(case + "/config.hex"))
    ops = list(words(case + "/ops.hex"))[:config[0]]
    markers = {}
    last_write = None
    for word in ops:
        tick = word >> 128
        code = (word >> 120) & 0xFF
        param = (word >> 64) & 0xFFFFFFFF
        if code == OP_WINDOW:
            markers[param] = tick
        if code == OP_WRITE:
            last_write = tick
    if 0 in markers and 1 in markers:
        print("+from_tick=%d +to_tick=%d" % (markers[0], markers[1]))
        return

    ticks = []
    for side, count in (("net", config[3]), ("ins", config[4])):
        if count > 0:
            ticks += [word >> 32 for word in list(words("%s/%s_segments.hex" % (case, side)))[:count]]
    if ticks:
        print("+from_tick=%d +to_tick=%d" % (min(ticks), max(ticks)))
        return

    if last_write is None:
        sys.exit("window.py: %s has no window markers, no input and no register write" % case)
    print("+from_tick=%d +to_tick=0" % (last_write + SETTLE_TICKS))


if __name__ == "__main__":
    main()
