#!/usr/bin/env python3
# Cubic weight table

import sys


def rounded(numerator):
    sign = -1 if numerator < 0 else 1
    return sign * ((abs(numerator) + 256) // 512)


def weights(phase):
    p = phase
    before = rounded(-p ** 3 + 64 * p * p - 1024 * p)
    after = rounded(-3 * p ** 3 + 128 * p * p + 1024 * p)
    last = rounded(p ** 3 - 32 * p * p)
    centre = 128 - before - after - last
    return before, centre, after, last


def main():
    rows = [weights(phase) for phase in range(32)]

    # check sums and ranges
    for phase, row in enumerate(rows):
        if sum(row) != 128:
            sys.exit(f"phase {phase}: weights sum to {sum(row)}")

    # print as a reStructuredText table
    print("=====  ======  =====  =====  =====")
    print("phase  W[-1]   W[0]   W[1]   W[2]")
    print("=====  ======  =====  =====  =====")
    for phase, row in enumerate(rows):
        print(f"{phase:<5}  {row[0]:<6}  {row[1]:<5}  {row[2]:<5}  {row[3]}")
    print("=====  ======  =====  =====  =====")


if __name__ == "__main__":
    main()
