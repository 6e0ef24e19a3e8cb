#!/usr/bin/env python3
# ===========================================================================
# equivalence_copies.py  Check that the reset sets copies like sources
# ===========================================================================

import argparse
import re
import sys

WORD_LINE = re.compile(r"^word (\S+) = ([AB]):@q:(\S+)$")
MAP_LINE = re.compile(r"^map (\S+) = (\S+)$")
SUMMARY_LINE = re.compile(r"^\d+ set, \d+ unset(, and \d+ unset that a port may show within \d+ ticks)?$")
STATE_LINE = re.compile(r"^(set) ([01]) (\S+)$|^(unset|shown) (\S+)$")


def read_pairs(path):
    words = {}
    pairs = []
    with open(path, encoding="utf-8") as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            word = WORD_LINE.match(line)
            if word:
                words[word.group(1)] = (word.group(2), word.group(3))
                continue
            mapping = MAP_LINE.match(line)
            if mapping:
                pairs.append((mapping.group(1), mapping.group(2), number))
                continue
            raise SystemExit(f"{path}:{number}: line not understood: {line}")

    copies = []
    for copy_word, source_word, number in pairs:
        if copy_word not in words or source_word not in words:
            raise SystemExit(f"{path}:{number}: map names an undeclared word")
        copy_side, copy_name = words[copy_word]
        source_side, source_name = words[source_word]
        if (copy_side, source_side) != ("A", "B"):
            raise SystemExit(f"{path}:{number}: map does not lead from the golden to the candidate")
        copies.append((copy_name, source_name))
    return copies


def read_resets(path):
    states = {}
    summary = False
    with open(path, encoding="utf-8") as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            if not summary:
                if not SUMMARY_LINE.match(line):
                    raise SystemExit(f"{path}:{number}: no summary line: {line}")
                summary = True
                continue
            state = STATE_LINE.match(line)
            if not state:
                raise SystemExit(f"{path}:{number}: line not understood: {line}")
            if state.group(1):
                states[state.group(3)] = state.group(2)
            else:
                states[state.group(5)] = state.group(4)
    if not summary:
        raise SystemExit(f"{path}: empty")
    return states


def main():
    parser = argparse.ArgumentParser(description="Check the reset values of register copies.")
    parser.add_argument("hints", help="hints.lec of the copies, golden A and candidate B")
    parser.add_argument("resets", help="reset listing of the golden")
    arguments = parser.parse_args()

    copies = read_pairs(arguments.hints)
    states = read_resets(arguments.resets)

    faults = []
    for copy_name, source_name in copies:
        copy_state = states.get(copy_name, "missing")
        source_state = states.get(source_name, "missing")
        if copy_state not in ("0", "1") or copy_state != source_state:
            faults.append(f"{copy_name} is {copy_state}, its source {source_name} is {source_state}")

    for fault in faults:
        print("copy not reset like its source: " + fault)
    print(f"mapped registers: {len(copies)}, reset like their sources: {len(copies) - len(faults)}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
