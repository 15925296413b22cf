#!/usr/bin/env python3
"""Print the constant tables of trk_loop.sv.

The counter-rotation uses round(16384 * sin(2 pi m / 256)) for m = 0 to 64,
from which the loop builds cos and sin for every k in 0 to 255 by quadrant.
The phase discriminator uses round(65536 * atan(2^-i) / (2 pi)) for i = 0 to 15.
Rounding is half away from zero. The script checks that the quadrant rule
gives the same values as the formula for all 256 angles.
"""
import math


def round_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def sine(m):
    return round_away(16384 * math.sin(2 * math.pi * m / 256))


def quadrant(k):
    q, j = k >> 6, k & 63
    if q == 0:
        return sine(64 - j), sine(j)
    if q == 1:
        return -sine(j), sine(64 - j)
    if q == 2:
        return -sine(64 - j), -sine(j)
    return sine(j), -sine(64 - j)


for k in range(256):
    exact = (round_away(16384 * math.cos(2 * math.pi * k / 256)),
             round_away(16384 * math.sin(2 * math.pi * k / 256)))
    assert quadrant(k) == exact, k

sine_values = [sine(m) for m in range(65)]
arc_values = [round_away(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(16)]


def emit(name, width, values):
    print(f"  localparam logic [{len(values) - 1}:0][{width - 1}:0] {name} = {{")
    items = [f"{width}'d{v}" for v in reversed(values)]
    for start in range(0, len(items), 8):
        tail = "," if start + 8 < len(items) else ""
        print("    " + ", ".join(items[start:start + 8]) + tail)
    print("  };")


emit("SINE", 15, sine_values)
emit("ARC", 16, arc_values)
