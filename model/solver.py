"""Plain Gauss-Jordan elimination over GF(256), kept apart from the stage model.

It multiplies bit by bit with the polynomial instead of using the exp and log
tables, so a fault in the tables or the stages shows up as a mismatch.
"""

import numpy as np

POLYNOMIAL = 0x11D


def multiply(a, b):
    a = np.asarray(a, dtype=np.uint16)
    b = np.asarray(b, dtype=np.uint16)
    product = np.zeros(np.broadcast(a, b).shape, dtype=np.uint16)
    for bit in range(8):
        product ^= np.where((a >> bit) & 1, b, 0).astype(np.uint16)
        b = b << 1
        b = np.where(b & 0x100, b ^ POLYNOMIAL, b).astype(np.uint16)
    return product.astype(np.uint8)


def multiply_scalar(a, b):
    product = 0
    while a:
        if a & 1:
            product ^= b
        a >>= 1
        b <<= 1
        if b & 0x100:
            b ^= POLYNOMIAL
    return product


def inverse(a):
    # a^254 is the inverse in GF(256)
    result = 1
    power = a
    exponent = 254
    while exponent:
        if exponent & 1:
            result = multiply_scalar(result, power)
        power = multiply_scalar(power, power)
        exponent >>= 1
    return result


class Solution:
    def __init__(self, columns, matrix, pivot_rows):
        self.columns = columns
        self.rank = len(pivot_rows)
        self.pivot_rows = pivot_rows
        self.free = [column for column in range(columns) if column not in pivot_rows]
        self.matrix = matrix

    def determined(self, column):
        if column not in self.pivot_rows:
            return False
        row = self.matrix[self.pivot_rows[column]]
        return not any(row[free] for free in self.free)

    def symbol(self, column):
        return self.matrix[self.pivot_rows[column], self.columns:]


def solve(columns, rows):
    """Reduce the rows (coefficients of length columns, then the symbol) to reduced row echelon form."""
    if not rows:
        return Solution(columns, np.zeros((0, columns), dtype=np.uint8), {})
    matrix = np.array(
        [np.concatenate([coefficients, symbol]) for coefficients, symbol in rows],
        dtype=np.uint8,
    )
    pivot_rows = {}
    top = 0

    for column in range(columns):
        candidates = np.nonzero(matrix[top:, column])[0]
        if candidates.size == 0:
            continue
        pick = top + int(candidates[0])
        matrix[[top, pick]] = matrix[[pick, top]]

        matrix[top] = multiply(inverse(int(matrix[top, column])), matrix[top])
        factors = matrix[:, column].copy()
        factors[top] = 0
        matrix ^= multiply(factors[:, None], matrix[top][None, :])

        pivot_rows[column] = top
        top += 1
        if top == len(matrix):
            break

    return Solution(columns, matrix, pivot_rows)


def rank(columns, rows):
    return solve(columns, rows).rank
