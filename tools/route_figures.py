#!/usr/bin/env python3
# ===========================================================================
# route_figures.py  Stage times and router figures from the logs of a top run
# ===========================================================================
"""Print the stage times, the global route overflow and the detailed route
violations of a top run as figure lines.

Usage: route_figures.py STAGE_DIR STAGE

STAGE is 4_cts, 5_1_grt or 6_final and decides which figures are due. A
figure that is due and cannot be read stops the script with an error.
"""

import glob
import os
import re
import sys

STAGES = [
    ("floorplan", ["2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell", "2_4_floorplan_pdn"]),
    ("place", ["3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp"]),
    ("cts", ["4_1_cts"]),
    ("groute", ["5_1_grt"]),
    ("droute", ["5_2_route", "5_3_fillcell"]),
    ("final", ["6_1_fill", "6_report", "6_1_merge"]),
]
DUE = {"4_cts": 3, "5_1_grt": 4, "6_final": 6}


def fail(message):
    sys.exit(f"route_figures: {message}")


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path, errors="replace") as handle:
        return handle.read()


def elapsed(text, path):
    times = re.findall(r"Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)", text)
    if not times:
        fail(f"no elapsed time in {path}")
    hours, minutes, seconds = times[-1]
    return int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in DUE:
        sys.exit(__doc__)
    stage_dir, stage = sys.argv[1:]
    logs = os.path.join(stage_dir, "logs")

    for name, steps in STAGES[: DUE[stage]]:
        total = 0.0
        for step in steps:
            path = os.path.join(logs, f"{step}.log")
            total += elapsed(read(path), path)
        print(f"figure: {'stage_time_' + name + '_s':<32} {total:.0f}")

    if DUE[stage] >= 4:
        path = os.path.join(logs, "5_1_grt.log")
        lines = re.findall(r"GRT-9038\] Overflow: (\d+) tracks on (\d+) gcell edges, (\d+) edges short", read(path))
        final = re.findall(r"Incremental routing .* left an overflow of (\d+)", read(path))
        if lines:
            tracks, edges, short = lines[-1]
        elif re.search(r"GRT-\d+\].*[Nn]o overflow|Final overflow: 0\b", read(path)):
            tracks, edges, short = "0", "0", "0"
        else:
            fail(f"no overflow figure in {path}")
        print(f"figure: {'groute_overflow_tracks':<32} {tracks}")
        print(f"figure: {'groute_overflow_edges':<32} {edges}")
        print(f"figure: {'groute_edges_short':<32} {short}")
        if final:
            print(f"figure: {'groute_incremental_overflow':<32} {final[-1]}")

    if DUE[stage] >= 6:
        path = os.path.join(logs, "5_2_route.log")
        text = read(path)
        counts = re.findall(r"DRT-0199\]\s+Number of violations = (\d+)", text)
        if not counts:
            fail(f"no violation count in {path}")
        print(f"figure: {'droute_violations':<32} {counts[-1]}")
        report = os.path.join(stage_dir, "reports", "5_route_drc.rpt")
        kinds = {}
        for kind in re.findall(r"^violation type: (.+)$", read(report), re.M):
            kinds[kind] = kinds.get(kind, 0) + 1
        if sum(kinds.values()) != int(counts[-1]):
            fail(f"{report} lists {sum(kinds.values())} violations, the router {counts[-1]}")
        print(f"figure: {'droute_violation_kinds':<32} {', '.join(f'{k} {v}' for k, v in sorted(kinds.items())) or 'none'}")
        antennas = re.findall(r"ANT-0002\] Found (\d+) net violations", text)
        if not antennas:
            fail(f"no antenna check in {path}")
        print(f"figure: {'antenna_nets':<32} {antennas[-1]}")
        for name in ("6_final.gds", "6_final.def"):
            if not os.path.isfile(os.path.join(stage_dir, name)):
                fail(f"missing {name}")
        merge = read(os.path.join(logs, "6_1_merge.log"))
        empty = re.findall(r"LEF Cell '(\S+)' ignored", merge)
        print(f"figure: {'gds_empty_cells':<32} {' '.join(sorted(set(empty))) or 'none'}")


if __name__ == "__main__":
    main()
