"""Test cases: sub-blocks with RaptorQ-like rows, and the beats that send them."""

import random

import numpy as np

import gf256
import solver
from decoder import COLUMNS, SYMBOL_BYTES, coefficient_beats

ROW_ENCODING = 0
ROW_LDPC = 1
ROW_HDPC = 2
ROW_CONFIG = 3

DRAW_LIMIT = 1000


class Row:
    def __init__(self, row_type, coefficients, symbol):
        self.row_type = row_type
        self.coefficients = np.array(coefficients, dtype=np.uint8)
        self.symbol = np.array(symbol, dtype=np.uint8)


def pairs(rows):
    return [(row.coefficients, row.symbol) for row in rows]


class Block:
    """Intermediate symbols of one sub-block and the constraint rows that hold on them.

    As in RaptorQ, the columns are B source-like columns, then one column for each
    LDPC row and one for each HDPC row. Every constraint row has a one in its own
    column, so we draw the first B symbols at random and solve each constraint
    row for its own symbol. Every constraint row then sums to zero.
    """

    def __init__(self, rng, columns):
        self.columns = columns
        ldpc_count = max(1, round(columns / 8))
        hdpc_count = max(1, columns // 16)
        base = columns - ldpc_count - hdpc_count

        self.symbols = np.zeros((columns, SYMBOL_BYTES), dtype=np.uint8)
        for column in range(base):
            self.symbols[column] = list(rng.randbytes(SYMBOL_BYTES))

        # LDPC rows: a few ones in the source-like columns
        self.ldpc = []
        for index in range(ldpc_count):
            own = base + index
            coefficients = np.zeros(columns, dtype=np.uint8)
            for column in rng.sample(range(base), min(3, base)):
                coefficients[column] = 1
            coefficients[own] = 1
            self.symbols[own] = self.combine(coefficients, skip=own)
            self.ldpc.append(Row(ROW_LDPC, coefficients, np.zeros(SYMBOL_BYTES)))

        # HDPC rows: dense over the source-like and LDPC columns
        self.hdpc = []
        for index in range(hdpc_count):
            own = base + ldpc_count + index
            coefficients = np.zeros(columns, dtype=np.uint8)
            for column in range(base + ldpc_count):
                coefficients[column] = rng.randrange(256)
            coefficients[own] = 1
            self.symbols[own] = self.combine(coefficients, skip=own)
            self.hdpc.append(Row(ROW_HDPC, coefficients, np.zeros(SYMBOL_BYTES)))

    def combine(self, coefficients, skip=None):
        total = np.zeros(SYMBOL_BYTES, dtype=np.uint8)
        for column in np.nonzero(coefficients)[0]:
            if column != skip:
                total ^= gf256.scale(int(coefficients[column]), self.symbols[column])
        return total

    def constraints(self):
        return self.ldpc + self.hdpc

    def encoding_row(self, rng):
        coefficients = np.zeros(self.columns, dtype=np.uint8)
        weight = rng.randint(2, min(6, self.columns))
        for column in rng.sample(range(self.columns), weight):
            coefficients[column] = 1 if rng.random() < 0.5 else rng.randrange(1, 256)
        return Row(ROW_ENCODING, coefficients, self.combine(coefficients))

    def encoding_rows(self, rng, count):
        return [self.encoding_row(rng) for _ in range(count)]

    def full_rank_rows(self, rng, total):
        """Constraint rows and encoding rows, total of them, in random order and of full rank."""
        constraints = self.constraints()
        for _ in range(DRAW_LIMIT):
            rows = constraints + self.encoding_rows(rng, total - len(constraints))
            if solver.rank(self.columns, pairs(rows)) == self.columns:
                rng.shuffle(rows)
                return rows
        raise RuntimeError(f"no full-rank draw at L = {self.columns}")

    def deficient_rows(self, rng, first, repair):
        """A first round with missing, unresolved and solved columns, and repair rows for full rank.

        The HDPC rows wait for the repair round, because with them every pivot
        row becomes dense and no column would be solved in the first drain.
        """
        for _ in range(DRAW_LIMIT):
            head = self.ldpc + self.encoding_rows(rng, first - len(self.ldpc))
            solution = solver.solve(self.columns, pairs(head))
            solved = sum(solution.determined(column) for column in range(self.columns))
            if not 0 < solved < solution.rank < self.columns:
                continue
            tail = self.hdpc + self.encoding_rows(rng, repair - len(self.hdpc))
            if solver.rank(self.columns, pairs(head + tail)) == self.columns:
                rng.shuffle(head)
                rng.shuffle(tail)
                return head, tail
        raise RuntimeError(f"no deficient draw at L = {self.columns}")


class Drain:
    """What one flush must give, stated by the case and not by the decoder."""

    def __init__(self, columns, number, rows, symbols, full_rank):
        self.columns = columns
        self.number = number
        self.rows = list(rows)
        self.symbols = symbols
        self.full_rank = full_rank


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.beats = []
        self.drains = []

        # reset values
        self.columns = COLUMNS
        self.number = 0
        self.rows = []
        self.symbols = None

    def packet(self, word):
        self.beats.append((ROW_CONFIG, 1, word))

    def start(self, columns, count, new_block, number, block=None, flush=False,
              columns_field=None, count_field=None, reserved=0):
        if columns_field is None:
            columns_field = columns
        if count_field is None:
            count_field = count
        word = 1 | (flush << 1) | (new_block << 2) | (columns_field << 8) | (count_field << 16)
        self.packet(word | reserved)

        if flush:
            self.expect_drain(full_rank=True)
        self.columns = columns
        self.number = number
        self.rows = []
        self.symbols = None if block is None else block.symbols

    def flush(self, full_rank=True):
        self.packet(0x2)
        self.expect_drain(full_rank)

    def expect_drain(self, full_rank):
        self.drains.append(Drain(self.columns, self.number, self.rows, self.symbols, full_rank))

    def send(self, rows):
        head = coefficient_beats(self.columns)
        for row in rows:
            if len(row.coefficients) != self.columns:
                raise ValueError(f"{self.name}: row for L = {len(row.coefficients)} sent at L = {self.columns}")
            padded = np.zeros(8 * head, dtype=np.uint8)
            padded[:self.columns] = row.coefficients
            chunks = [padded[8 * index:8 * index + 8] for index in range(head)]
            chunks += [row.symbol[8 * index:8 * index + 8] for index in range(SYMBOL_BYTES // 8)]
            for index, chunk in enumerate(chunks):
                last = int(index == len(chunks) - 1)
                self.beats.append((row.row_type, last, int.from_bytes(bytes(chunk), "little")))
            self.rows.append(row)

    def row_count(self):
        return sum(last for row_type, last, _ in self.beats if row_type != ROW_CONFIG)


# cases

def single_block(name, seed, columns, total, **start):
    case = Case(name, seed)
    block = Block(case.rng, columns)
    case.start(columns, count=1, new_block=1, number=0, block=block, **start)
    case.send(block.full_rank_rows(case.rng, total))
    case.flush()
    return case


def full_l64():
    return single_block("full_l64", 1101, 64, 72)


def workload():
    case = Case("workload", 1102)
    for _ in range(3):
        block = Block(case.rng, 64)
        case.start(64, count=1, new_block=1, number=0, block=block)
        case.send(block.full_rank_rows(case.rng, 72))
        case.flush()
    return case


def deficient():
    case = Case("deficient", 1103)
    block = Block(case.rng, 64)
    head, tail = block.deficient_rows(case.rng, first=48, repair=20)
    case.start(64, count=1, new_block=1, number=0, block=block)
    case.send(head)
    case.flush(full_rank=False)
    case.send(tail)
    case.flush()
    return case


def redundant():
    case = Case("redundant", 1104)
    rng = case.rng
    block = Block(rng, 32)
    rows = block.full_rank_rows(rng, 34)

    def place(row, after):
        position = rng.randint(max(after) + 1, len(rows))
        rows.insert(position, row)

    # duplicates, a scaled copy, sums of two rows and an all-zero row
    extras = []
    ldpc = next(index for index, row in enumerate(rows) if row.row_type == ROW_LDPC)
    extras.append(([ldpc], Row(ROW_LDPC, rows[ldpc].coefficients, rows[ldpc].symbol)))
    extras.append(([5], Row(rows[5].row_type, rows[5].coefficients, rows[5].symbol)))
    factor = rng.randrange(2, 256)
    extras.append(([9], Row(ROW_ENCODING, gf256.scale(factor, rows[9].coefficients),
                            gf256.scale(factor, rows[9].symbol))))
    for first, second in ((2, 17), (11, 23)):
        extras.append(([first, second], Row(ROW_ENCODING,
                                            rows[first].coefficients ^ rows[second].coefficients,
                                            rows[first].symbol ^ rows[second].symbol)))
    extras.append(([0], Row(ROW_ENCODING, np.zeros(32), np.zeros(SYMBOL_BYTES))))

    originals = list(rows)
    for source, row in extras:
        place(row, [rows.index(originals[index]) for index in source])

    case.start(32, count=1, new_block=1, number=0, block=block)
    case.send(rows)
    case.flush()
    return case


def l48():
    # reserved bits set in the start packet, which must be ignored
    reserved = (0x5A5A5A5A5A << 24) | (0x15 << 3) | (1 << 15)
    return single_block("l48", 1105, 48, 54, reserved=reserved)


def l13():
    return single_block("l13", 1106, 13, 16)


def start_behind():
    case = Case("start_behind", 1107)
    first = Block(case.rng, 64)

    # an L field above 64 reads as 64
    case.start(64, count=1, new_block=1, number=0, block=first, columns_field=100)
    case.send(first.full_rank_rows(case.rng, 72))
    case.flush()

    second = Block(case.rng, 32)
    case.start(32, count=1, new_block=1, number=0, block=second)
    case.send(second.full_rank_rows(case.rng, 36))
    case.flush()
    return case


def short_stall():
    case = Case("short_stall", 1108)
    for _ in range(2):
        block = Block(case.rng, 4)
        case.start(4, count=1, new_block=1, number=0, block=block)
        case.send(block.full_rank_rows(case.rng, 6))
        case.flush()
    return case


def both_bits():
    case = Case("both_bits", 1109)
    first = Block(case.rng, 64)
    case.start(64, count=3, new_block=1, number=0, block=first)
    case.send(first.full_rank_rows(case.rng, 72))

    # drains the first sub-block with L = 64 and number 0, then starts number 1 at L = 32
    second = Block(case.rng, 32)
    case.start(32, count=3, new_block=0, number=1, block=second, flush=True)
    case.send(second.full_rank_rows(case.rng, 36))
    case.flush()
    return case


def subblocks():
    case = Case("subblocks", 1110)
    rng = case.rng

    zero = Block(rng, 16)
    head, tail = zero.deficient_rows(rng, first=12, repair=6)
    case.start(16, count=2, new_block=1, number=0, block=zero)
    case.send(head)
    case.flush(full_rank=False)
    case.send(tail)
    case.flush()

    one = Block(rng, 24)
    case.start(24, count=2, new_block=0, number=1, block=one)
    case.send(one.full_rank_rows(rng, 28))
    case.flush()

    wrapped = Block(rng, 16)
    case.start(16, count=2, new_block=0, number=0, block=wrapped)
    case.send(wrapped.full_rank_rows(rng, 18))
    case.flush()

    # an L field of 0 reads as 64 and a count field of 0 as 256, so the next start gives number 1
    fresh = Block(rng, 64)
    case.start(64, count=256, new_block=1, number=0, block=fresh, columns_field=0, count_field=0)
    case.send(fresh.full_rank_rows(rng, 68))
    case.flush()

    last = Block(rng, 8)
    case.start(8, count=256, new_block=0, number=1, block=last, count_field=0)
    case.send(last.full_rank_rows(rng, 10))
    case.flush()

    # empty sub-blocks up to number 199, so that the header's top bits are used
    for number in range(2, 200):
        case.start(8, count=256, new_block=0, number=number, count_field=0)

    high = Block(rng, 8)
    case.start(8, count=256, new_block=0, number=200, block=high, count_field=0)
    case.send(high.full_rank_rows(rng, 9))
    case.flush()
    return case


def inverse_sweep():
    """Four 64-column blocks whose rows arrive already in echelon form.

    Row k of a block is zero before column k, so stage k captures it with the
    coefficient that we choose. Over the four blocks every nonzero value is
    normalized at least once, each column with four values spread over the table.
    """
    case = Case("inverse_sweep", 1113)
    rng = case.rng
    for block_number in range(4):
        block = Block(rng, COLUMNS)
        rows = []
        for column in range(COLUMNS):
            coefficients = np.zeros(COLUMNS, dtype=np.uint8)
            coefficients[column] = 1 + (column + COLUMNS * block_number + 97) % 255
            for later in rng.sample(range(column + 1, COLUMNS), min(4, COLUMNS - column - 1)):
                coefficients[later] = rng.randrange(1, 256)
            rows.append(Row(ROW_ENCODING, coefficients, block.combine(coefficients)))
        case.start(COLUMNS, count=4, new_block=int(block_number == 0), number=block_number, block=block)
        case.send(rows)
        case.flush()
    return case


def no_start():
    case = Case("no_start", 1111)
    case.flush(full_rank=False)
    return case


def small():
    return single_block("small", 1112, 8, 10)


ALL = [
    full_l64, workload, deficient, redundant, l48, l13,
    start_behind, short_stall, both_bits, subblocks, no_start, small,
    inverse_sweep,
]
