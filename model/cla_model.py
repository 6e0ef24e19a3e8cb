#!/usr/bin/env python3
# ===========================================================================
# cla_model.py  Reference model of the line accumulator
# ===========================================================================

import argparse
import sys
from typing import Iterable, NamedTuple, Sequence

COLUMNS        = 128
CHANNELS       = 64
KERNEL_ROWS    = 3
PARTITIONS     = 4
LANES          = 16
HALF_LANES     = 8
HALVES         = 2
FIELDS         = CHANNELS * KERNEL_ROWS
WORD_BITS      = 32
PARTITION_BITS = HALF_LANES * WORD_BITS
WORD_MASK      = 0xFFFF_FFFF
FIELD_MASK     = 0xFF_FFFF
FIELD_SIGN     = 0x80_0000
MAX_HEIGHT     = 2048
MAX_PASSES     = 64


class DrainWord(NamedTuple):
    layer: int
    row: int
    column: int
    half: int
    data: int


class RowChecksum(NamedTuple):
    layer: int
    row: int
    checksum: int


# ===========================================================================
# Stimulus
# ===========================================================================

def stimulus_value(seed: int, index: int) -> int:
    x = (seed ^ (index * 0x9E3779B1)) & WORD_MASK
    x ^= x >> 16
    x = (x * 0x85EBCA6B) & WORD_MASK
    x ^= x >> 13
    x = (x * 0xC2B2AE35) & WORD_MASK
    x ^= x >> 16
    return ((x & FIELD_MASK) ^ FIELD_SIGN) - FIELD_SIGN


def stimulus_beats(seed: int, first_beat: int, count: int) -> Iterable[list[int]]:
    for beat in range(first_beat, first_beat + count):
        base = FIELDS * beat
        yield [stimulus_value(seed, base + i) for i in range(FIELDS)]


# ===========================================================================
# Drain words and checksums
# ===========================================================================

def pack_word(sums: Sequence[int], column: int, half: int) -> int:
    data = 0
    offset = column * CHANNELS
    for p in range(PARTITIONS):
        for j in range(HALF_LANES):
            channel = LANES * p + HALF_LANES * half + j
            data |= sums[offset + channel] << (PARTITION_BITS * p + WORD_BITS * j)
    return data


def row_checksum(sums: Sequence[int]) -> int:
    total = 0
    for column in range(COLUMNS):
        offset = column * CHANNELS
        for channel in range(CHANNELS):
            total += sums[offset + channel] * (1 + column + COLUMNS * channel)
    return total & WORD_MASK


def drain_job(job: Sequence[int], rows: dict, layer: int):
    finished = [[value & WORD_MASK for value in rows.pop(row)] for row in job]

    # A row pair sends column 0 of both rows before the rest of either, so that
    # the second row also meets the latency bound.
    order = [(slot, 0) for slot in range(len(job))]
    order += [(slot, column) for slot in range(len(job)) for column in range(1, COLUMNS)]

    words = [
        DrainWord(layer, job[slot], column, half, pack_word(finished[slot], column, half))
        for slot, column in order
        for half in range(HALVES)
    ]
    checksums = [RowChecksum(layer, row, row_checksum(sums)) for row, sums in zip(job, finished)]
    return words, checksums


def merge_jobs(jobs: Sequence[Sequence[DrainWord]], seen: Sequence[int]) -> list[DrainWord]:
    # Job i is seen once seen[i] words of the stream are decided. Its head
    # (column 0 of each of its rows) goes ahead of the body in progress at
    # the body's next column, unless that column is the last of its row.
    heads = [list(job[:HALVES * len({word.row for word in job})]) for job in jobs]
    bodies = [list(job[len(head):]) for job, head in zip(jobs, heads)]
    stream = []
    next_head = 0
    body = 0
    place = 0
    while body < len(jobs):
        if next_head < len(jobs) and seen[next_head] > len(stream) and next_head == body and place == 0:
            stream += heads[next_head]
            next_head += 1
            continue
        head_due = next_head < len(jobs) and seen[next_head] <= len(stream)
        boundary = place % HALVES == 0
        last_column = place < len(bodies[body]) and bodies[body][place].column == COLUMNS - 1
        if head_due and (next_head == body or (boundary and not last_column)):
            stream += heads[next_head]
            next_head += 1
        else:
            stream.append(bodies[body][place])
            place += 1
            if place == len(bodies[body]):
                body += 1
                place = 0
    return stream


# ===========================================================================
# Accumulation
# ===========================================================================

def check_layer(height: int, passes: int) -> None:
    if not 1 <= height <= MAX_HEIGHT:
        raise ValueError(f"H = {height} is outside 1 to {MAX_HEIGHT}")
    if not 1 <= passes <= MAX_PASSES:
        raise ValueError(f"P = {passes} is outside 1 to {MAX_PASSES}")


def completed_rows(input_row: int, height: int) -> list[int]:
    if input_row == height - 1:
        return [0] if height == 1 else [height - 2, height - 1]
    if input_row >= 1:
        return [input_row - 1]
    return []


def accumulate_layer(beats: Iterable[Sequence[int]], height: int, passes: int, layer: int = 0):
    check_layer(height, passes)
    beats = iter(beats)
    rows = {}
    words = []
    checksums = []

    for input_row in range(height):
        targets = [(k, input_row + 1 - k) for k in range(KERNEL_ROWS)]
        targets = [(k, row) for k, row in targets if 0 <= row < height]
        for _, row in targets:
            rows.setdefault(row, [0] * (COLUMNS * CHANNELS))

        for _ in range(passes):
            for column in range(COLUMNS):
                values = next(beats)
                start = column * CHANNELS
                end = start + CHANNELS
                for k, row in targets:
                    sums = rows[row]
                    sums[start:end] = [s + v for s, v in zip(sums[start:end], values[k::KERNEL_ROWS])]

        job = completed_rows(input_row, height)
        if job:
            job_words, job_checksums = drain_job(job, rows, layer)
            words += job_words
            checksums += job_checksums

    return words, checksums


def run_case(seed: int, layers: Sequence[tuple[int, int]]):
    if not 0 <= seed <= WORD_MASK:
        raise ValueError(f"seed {seed} is not a 32-bit number")

    words = []
    checksums = []
    first_beat = 0
    for layer, (height, passes) in enumerate(layers):
        count = COLUMNS * height * passes
        beats = stimulus_beats(seed, first_beat, count)
        layer_words, layer_checksums = accumulate_layer(beats, height, passes, layer)
        words += layer_words
        checksums += layer_checksums
        first_beat += count
    return words, checksums


# ===========================================================================
# Case-file lines
# ===========================================================================

def row_line(entry: RowChecksum) -> str:
    return f"row {entry.layer} {entry.row} {entry.checksum:08x}"


def case_lines(seed: int, layers: Sequence[tuple[int, int]]) -> list[str]:
    _, checksums = run_case(seed, layers)
    lines = [f"seed {seed}"]
    lines += [f"layer {height} {passes}" for height, passes in layers]
    lines += [row_line(entry) for entry in checksums]
    return lines


def main(argv: Sequence[str] | None = None) -> int:
    parser = argparse.ArgumentParser(description="Print the case-file lines of a sequence of layers.")
    parser.add_argument("--seed", type=lambda text: int(text, 0), required=True)
    parser.add_argument("--layer", type=int, nargs=2, action="append", required=True, metavar=("H", "P"))
    arguments = parser.parse_args(argv)

    try:
        lines = case_lines(arguments.seed, [tuple(layer) for layer in arguments.layer])
    except ValueError as error:
        parser.error(str(error))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
