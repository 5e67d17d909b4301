#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_sites.py : spare group sites that cover every register
# -----------------------------------------------------------------------------
"""Chooses spare group sites so that every register lies within a given
Manhattan reach of one. Candidates are the registers' own places on a
1 um grid, so every site lies in rows that hold logic. Sites are taken
greedily, each covering the most registers not yet covered, with ties
broken by place, so the choice is the same on every run."""

import argparse
import heapq
import sys


def read_registers(path):
    registers = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 2:
                sys.exit(f"spare_sites: {path}:{number}: expected 'x y', read '{line.strip()}'")
            registers.append((float(fields[0]), float(fields[1])))
    if not registers:
        sys.exit(f"spare_sites: {path} lists no register")
    return registers


def choose_sites(registers, reach):
    bucket_size = reach
    buckets = {}
    for index, (x, y) in enumerate(registers):
        key = (int(x // bucket_size), int(y // bucket_size))
        buckets.setdefault(key, []).append(index)

    candidates = sorted({(round(x), round(y)) for x, y in registers})
    covers = []
    for cx, cy in candidates:
        key_x, key_y = int(cx // bucket_size), int(cy // bucket_size)
        covered = []
        for bx in range(key_x - 1, key_x + 2):
            for by in range(key_y - 1, key_y + 2):
                for index in buckets.get((bx, by), ()):
                    x, y = registers[index]
                    if abs(x - cx) + abs(y - cy) <= reach:
                        covered.append(index)
        covers.append(covered)

    # Lazy greedy: a popped gain is recounted, and taken only if it still
    # leads the heap.
    heap = [(-len(cover), number) for number, cover in enumerate(covers)]
    heapq.heapify(heap)
    uncovered = set(range(len(registers)))
    sites = []
    while uncovered:
        gain, number = heapq.heappop(heap)
        fresh = sum(1 for index in covers[number] if index in uncovered)
        if fresh == 0:
            continue
        if heap and -fresh > heap[0][0]:
            heapq.heappush(heap, (-fresh, number))
            continue
        sites.append(candidates[number])
        uncovered.difference_update(covers[number])
    return sites


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--registers", required=True, help="file of 'x y' register centres in um")
    parser.add_argument("--reach", type=float, required=True, help="Manhattan reach of a group in um")
    parser.add_argument("--out", required=True, help="file of 'x y' sites")
    args = parser.parse_args()

    sites = choose_sites(read_registers(args.registers), args.reach)
    with open(args.out, "w") as file:
        for x, y in sorted(sites):
            file.write(f"{x} {y}\n")
    print(f"spare_sites: {len(sites)} sites at a reach of {args.reach} um")


if __name__ == "__main__":
    main()
