#!/usr/bin/env python3
"""Prints the quarter-wave table of pdet_mixer as SystemVerilog case items.

Entry r holds round(2047 * cos(2*pi*r/256)) and round(2047 * sin(2*pi*r/256))
for r = 0..63, rounded to nearest with ties away from zero. The mixer takes
the other three quadrants from these by swapping and negating.
"""

import math


def round_half_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


def main():
    for r in range(64):
        angle = 2 * math.pi * r / 256
        cosine = round_half_away(2047 * math.cos(angle))
        sine = round_half_away(2047 * math.sin(angle))
        label = f"6'd{r}:"
        print(f"      {label:<7} quarter = {{11'd{cosine}, 11'd{sine}}};")


if __name__ == "__main__":
    main()
