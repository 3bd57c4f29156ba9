"""Streaming decoder of rqd_top, stage by stage, as seen at the ports.

Every row, drain slot and start token passes the 64 pivot stages in order, and
nothing overtakes anything on the chain, so we run each of them through all
stages before taking the next. The output list holds the beats that the
output port delivers, and drains keeps what each flush found, for the
cross-check against the plain solver.
"""

import numpy as np

import gf256

STAGES = 4
COLUMNS = 16 * STAGES
SYMBOL_BYTES = 64
SYMBOL_BEATS = SYMBOL_BYTES // 8
ROW_BYTES = COLUMNS + SYMBOL_BYTES

ROW_CONFIG = 3

CODE_HEADER = 0x1
CODE_TRAILER = 0x2
CODE_STATUS = 0x3

SOLVED = 0
UNRESOLVED = 1
MISSING = 2

REDUNDANT_MAX = 0xFFFF


def coefficient_beats(columns):
    return (columns + 7) // 8


def read_columns(field):
    return field if 1 <= field <= COLUMNS else COLUMNS


def read_count(field):
    return field if field else 256


class Stage:
    def __init__(self, column):
        self.column = column
        self.pivot_valid = False
        self.pivot = np.zeros(ROW_BYTES, dtype=np.uint8)

    def capture(self, vector):
        self.pivot = gf256.scale(gf256.inverse(int(vector[self.column])), vector)
        self.pivot_valid = True

    def cancel(self, vector):
        return vector ^ gf256.scale(int(vector[self.column]), self.pivot)


class Drain:
    def __init__(self, columns, number):
        self.columns = columns
        self.number = number
        self.status = []
        self.symbols = []
        self.rank = 0
        self.missing = 0
        self.unresolved = 0
        self.redundant = 0


class StreamingDecoder:
    def __init__(self):
        self.output = []
        self.drains = []
        self.reset()

    def reset(self):
        self.stages = [Stage(column) for column in range(COLUMNS)]
        self.columns = COLUMNS
        self.count = 256
        self.number = 0
        self.rank_bits = [False] * COLUMNS
        self.redundant = 0
        self.pending = []

    # row port

    def beat(self, row_type, last, data):
        if row_type == ROW_CONFIG:
            if self.pending:
                raise ValueError("configuration packet inside a row")
            self.configure(data)
            return
        self.pending.append(data)
        if last:
            self.row(self.pending)
            self.pending = []

    def row(self, beats):
        head = coefficient_beats(self.columns)
        if len(beats) != head + SYMBOL_BEATS:
            raise ValueError(
                f"row of {len(beats)} beats at L = {self.columns}, "
                f"expected {head + SYMBOL_BEATS}"
            )
        vector = np.zeros(ROW_BYTES, dtype=np.uint8)
        for index, word in enumerate(beats[:head]):
            vector[8 * index:8 * index + 8] = list(word.to_bytes(8, "little"))
        for index, word in enumerate(beats[head:]):
            offset = COLUMNS + 8 * index
            vector[offset:offset + 8] = list(word.to_bytes(8, "little"))

        column = self.eliminate(vector)
        if column is None:
            self.redundant = min(self.redundant + 1, REDUNDANT_MAX)
        else:
            self.rank_bits[column] = True

    def eliminate(self, vector):
        for stage in self.stages:
            if vector[stage.column] == 0:
                continue
            if not stage.pivot_valid:
                stage.capture(vector)
                return stage.column
            vector = stage.cancel(vector)
        return None

    # configuration packet

    def configure(self, word):
        start = word & 1
        flush = (word >> 1) & 1
        new_block = (word >> 2) & 1
        columns_field = (word >> 8) & 0x7F
        count_field = (word >> 16) & 0xFF

        # a packet with both bits drains with the old L before the start takes effect
        if flush:
            self.drain()
        if start:
            self.start(read_columns(columns_field), read_count(count_field), new_block)

    def start(self, columns, count, new_block):
        for stage in self.stages:
            stage.pivot_valid = False
        self.rank_bits = [False] * COLUMNS
        self.redundant = 0
        self.columns = columns
        self.count = count
        if new_block:
            self.number = 0
        else:
            self.number = self.number + 1
            if self.number >= count:
                self.number = 0

    # drain and output

    def drain(self):
        record = Drain(self.columns, self.number)

        for column in range(self.columns):
            stage = self.stages[column]
            if not stage.pivot_valid:
                status = MISSING
                symbol = np.zeros(SYMBOL_BYTES, dtype=np.uint8)
                record.missing += 1
            else:
                status, symbol = self.substitute(column, stage.pivot.copy())
                if status == UNRESOLVED:
                    record.unresolved += 1
            record.status.append(status)
            record.symbols.append(symbol)
            self.emit_symbol(column, status, symbol)

        record.rank = sum(self.rank_bits)
        record.redundant = self.redundant
        self.drains.append(record)
        self.emit_status(record)

    def substitute(self, column, vector):
        status = SOLVED
        for stage in self.stages[column + 1:]:
            if vector[stage.column] == 0:
                continue
            if stage.pivot_valid:
                vector = stage.cancel(vector)
            else:
                status = UNRESOLVED
        return status, vector[COLUMNS:]

    def emit(self, first, last, word):
        self.output.append((first, last, word))

    def emit_symbol(self, column, status, symbol):
        self.emit(1, 0, (CODE_HEADER << 60) | (self.number << 8) | column)
        for index in range(SYMBOL_BEATS):
            chunk = bytes(symbol[8 * index:8 * index + 8])
            self.emit(0, 0, int.from_bytes(chunk, "little"))
        self.emit(0, 1, (CODE_TRAILER << 60) | (status << 16) | (self.number << 8) | column)

    def emit_status(self, record):
        word = (
            (CODE_STATUS << 60)
            | (record.redundant << 40)
            | (record.columns << 32)
            | (record.number << 24)
            | (record.unresolved << 16)
            | (record.missing << 8)
            | record.rank
        )
        self.emit(1, 1, word)
