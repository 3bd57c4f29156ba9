"""GF(256) arithmetic with the polynomial 0x11D, from exp and log tables."""

import numpy as np

POLYNOMIAL = 0x11D

EXP = [0] * 510
LOG = [0] * 256

value = 1
for power in range(255):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= POLYNOMIAL
for power in range(255, 510):
    EXP[power] = EXP[power - 255]
del value, power


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in GF(256)")
    return EXP[255 - LOG[a]]


# row a of the table is the product a * b for every b, for whole-row operations
MULTIPLY_TABLE = np.array(
    [[multiply(a, b) for b in range(256)] for a in range(256)], dtype=np.uint8
)


def scale(factor, vector):
    return MULTIPLY_TABLE[factor][vector]
