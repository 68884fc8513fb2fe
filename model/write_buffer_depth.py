#!/usr/bin/env python3
# Line-store write buffer depth

# Model the write packer, the generator's fetch rule and the buffer's lowest-ready drain clock by clock, and
# sweep horizontal offsets (1/8 pixel steps over the 18-pixel bank period), row parities and rolls.
import sys

HEIGHT = 1080
CONSUME = 9          # pair k is fetched in clock 9 + k after out_line_start
PUSH = 2             # word ends with pair k: pushed in clock k + 2, drainable from k + 3
ENTRIES = 4


# List the banks fetched for each pair of output line y
def read_banks(width, y, offset64, roll, row_offset64):
    reads = []
    prev = None
    for k in range(width // 2):
        u = 2 * k - width // 2
        v = y - HEIGHT // 2
        sx_a = ((u << 6) - ((roll * v) >> 14)) + (width << 5) + offset64
        sy_a = (y << 6) + ((roll * u) >> 14) + row_offset64
        sx_a = min(max(sx_a, 0), (width - 1) * 64)
        sy_a = min(max(sy_a, max(y - 20, 0) * 64), min((y + 15) * 64 + 63, (HEIGHT - 1) * 64))
        r0 = sy_a >> 6
        m0 = sx_a >> 7
        wlo = (2 * m0) // 3
        if prev is None or prev[1] != r0 or wlo < prev[0]:
            fetch = [0, 1, 2]
        else:
            delta = wlo - prev[0]
            fetch = [j for j in range(3) if j + delta >= 3]
        prev = (wlo, r0)
        banks = set()
        for row in (r0, min(r0 + 1, HEIGHT - 1)):
            for j in fetch:
                banks.add((row % 2) * 6 + (wlo + j) % 6)
        reads.append(banks)
    return reads


# Write input line y + 17 against the reads of output line y, clock by clock
def run_line(width, y, offset64, roll, row_offset64, depth=64):
    n = y + 17
    reads = read_banks(width, y, offset64, roll, row_offset64)
    words = (width + 2) // 3
    arrivals = {}
    for w in range(words):
        last_pixel = min(3 * w + 2, width - 1)
        k = last_pixel // 2
        arrivals.setdefault(k + PUSH + 1, []).append((n % 2) * 6 + w % 6)
    slots = [None] * depth
    worst = 0
    waited = 0
    for cycle in range(width // 2 + 64):
        busy = reads[cycle - CONSUME] if 0 <= cycle - CONSUME < len(reads) else set()
        for bank in arrivals.get(cycle, []):
            slots[slots.index(None)] = [bank, cycle]
        worst = max(worst, sum(s is not None for s in slots))
        for i, s in enumerate(slots):
            if s is not None and s[0] not in busy:
                waited = max(waited, cycle - s[1])
                slots[i] = None
                break
    return worst, waited


def sweep(width):
    worst = (0, None)
    longest = 0
    for roll in (0, 8192, 16384, 32767, -32768):
        for row_offset64 in (64, 128, 96, 32):
            for offset64 in range(0, 18 * 64, 8):
                for y in (100, 101, 540, 541):
                    occupancy, waited = run_line(width, y, offset64, roll, row_offset64)
                    longest = max(longest, waited)
                    if occupancy > worst[0]:
                        worst = (occupancy, (roll, row_offset64, offset64, y))
        print(f"width {width}, roll {roll}: largest occupancy so far {worst[0]}, longest wait {longest} clocks")
    print(f"width {width}: largest write-buffer occupancy {worst[0]} at roll, row offset, column offset, line = {worst[1]}")
    print(f"width {width}: longest wait of a word in the buffer {longest} clocks")
    return worst[0], longest


def main():
    print("Write buffer depth script: entries in use and longest wait "
          "(video path specification, section Write buffer)")
    widths = [int(word) for word in sys.argv[1:]] or [192, 1920]
    result = 0
    for width in widths:
        occupancy, longest = sweep(width)
        if occupancy > ENTRIES:
            print(f"width {width}: MISSED, {occupancy} entries needed and the buffer has {ENTRIES}")
            result = 1
    if result == 0:
        print(f"every sweep fits the {ENTRIES} entries of the buffer")
    return result


if __name__ == "__main__":
    sys.exit(main())
