#!/usr/bin/env python3
# ===========================================================================
# make_faults.py  Faulty layouts for the floorplan check
# ===========================================================================

import argparse
import math
import pathlib
import re
import shutil

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------


def replace(pattern, replacement, count=1):
    def edit(text):
        text, found = re.subn(pattern, replacement, text, count=count, flags=re.M | re.S)
        if found == 0:
            raise SystemExit(f"make_faults: no match for {pattern}")
        return text
    return edit


def move_pin(name, x, y):
    return replace(rf"(^    - {re.escape(name)} \+ NET .*?\+ FIXED \( )-?\d+ -?\d+( \))", rf"\g<1>{x} {y}\2")


def move_instance(name, x=None, y=None, orient=None):
    def edit(text):
        line = re.search(rf"^    - {re.escape(name)} \S+ \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M)
        if not line:
            raise SystemExit(f"make_faults: no instance {name}")
        new_x = line[1] if x is None else x(int(line[1]))
        new_y = line[2] if y is None else y(int(line[2]))
        new = line[0].replace(f"( {line[1]} {line[2]} ) {line[3]}", f"( {new_x} {new_y} ) {orient or line[3]}")
        return text.replace(line[0], new, 1)
    return edit


def swap_places(first, second):
    def edit(text):
        places = {name: re.search(rf"^    - {re.escape(name)} \S+ \+ \w+ \( (-?\d+) (-?\d+) \)", text, re.M)
                  for name in (first, second)}
        text = move_instance(first, x=lambda _: places[second][1], y=lambda _: places[second][2])(text)
        return move_instance(second, x=lambda _: places[first][1], y=lambda _: places[first][2])(text)
    return edit


def add_cells(master, count, box):
    x1, y1, x2, y2 = box
    columns = math.ceil(math.sqrt(count * (x2 - x1) / (y2 - y1)))
    rows = math.ceil(count / columns)

    def edit(text):
        lines = []
        for index in range(count):
            x = x1 + (index % columns) * (x2 - x1) // columns
            y = y1 + (index // columns) * (y2 - y1) // rows
            lines.append(f"    - extra_{index} {master} + PLACED ( {x} {y} ) N ;\n")
        total = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M)[1]) + count
        text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {total} ;", text, count=1, flags=re.M)
        return text.replace("END COMPONENTS", "".join(lines) + "END COMPONENTS", 1)
    return edit


def swap(first, second):
    def edit(text):
        return text.replace(first, "\0").replace(second, first).replace("\0", second)
    return edit


# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# Each fault gives the text that its violation line must hold, its edits of
# the DEF and its edits of the layout settings.
def partition_faults(width, height, regions):
    x1, y1, x2, y2 = (float(value) for value in re.search(r"channel_1_0 \{([^}]*)\}", regions)[1].split())
    channel = [round(1000 * value) for value in (x1, y1 + 1, x2 - 2.6, y2 - 1)]
    return {
        "macro_rotated": ("orientation R90", [move_instance("u_buf1_bank1_halfa.u_macro", orient="W")], []),
        "macro_outside": ("lies outside the die", [move_instance("u_buf3_bank1_halfb.u_macro", x=lambda x: x + 20000)], []),
        "macro_array_broken": ("not a 4 x 4 array", [move_instance("u_buf2_bank0_halfa.u_macro", y=lambda y: y + 2160)], []),
        "north_pin_east": ("link pins off the north edge", [move_pin("lnk_data[0]", width - 9, height // 2)], []),
        "link_pin_layer": ("link pins off M3 and M5",
                           [replace(r"(^    - lnk_data\[0\] \+ NET .*?\+ LAYER )M3", r"\1M4")], []),
        "south_pin_north": ("other signal pins off the south edge", [move_pin("drn_rd_en", 40005, height - 19)], []),
        "clock_off_middle": ("from the middle of the south edge", [move_pin("clk", 20025, 19)], []),
        "routing_layer_config": ("MAX_ROUTING_LAYER is M7", [],
                                 [replace(r"^(export MAX_ROUTING_LAYER\s*=\s*)M6", r"\1M7")]),
        "wire_above_m6": ("nets with wires above M6",
                          [replace(r"^(    - drn_data\[0\] \( PIN .*?) ;$", r"\1\n      + ROUTED M7 ( 10000 20000 ) ( 30000 * ) ;")], []),
        "die_notched": ("die is not a rectangle",
                        [replace(r"^DIEAREA [^\n]*$", f"DIEAREA ( 0 0 ) ( {width} 0 ) ( {width} {height} ) ( 0 {height} ) "
                                 f"( 0 120000 ) ( 540 120000 ) ( 540 110000 ) ( 0 110000 ) ;")], []),
        "flop_not_scan": ("flops are not scan flops", [add_cells("DFFHQNx1_ASAP7_75t_L", 1, (1080, 1080, 1200, 1200))], []),
        "chains_crossed": ("chain 0 ends at scan_out[1]", [swap("( PIN scan_out[0] )", "( PIN scan_out[1] )"),
                                                           swap("- scan_out[0] + NET", "- scan_out[1] + NET")], []),
        "chains_not_stitched": ("not stitched after global placement", [replace(r" \( \S+ SI \)", "", count=0)], []),
        "region_overfilled": ("region channel_1_0 at",
                              [add_cells("ICGx8DC_ASAP7_75t_L", 800, channel)], []),
        "partition_overfilled": ("lies above the range 55 to 70%",
                                 [add_cells("ICGx8DC_ASAP7_75t_L", 7000, (0, 1080, width - 2600, height - 1350))], []),
    }


def top_faults(width, height, regions):
    fifo = "u_drain_fifo.u_fifo_part{}_half{}.u_macro"
    return {
        "partitions_swapped": ("not u_part0 to u_part3", [swap_places("u_part1", "u_part2")], []),
        "channel_wide": ("channel west of u_part3", [move_instance("u_part3", x=lambda x: x + 4000)], []),
        "partition_out_of_row": ("u_part2 stands out of the row", [move_instance("u_part2", y=lambda y: y + 540)], []),
        "fifo_rotated": ("orientation R270", [move_instance(fifo.format(1, "a"), orient="E")], []),
        "fifo_wrong_partition": ("does not stand below u_part0", [swap_places(fifo.format(0, "a"), fifo.format(1, "a"))], []),
        "fifo_in_partition_row": ("outside the band south of the partitions",
                                  [move_instance(fifo.format(3, "b"), y=lambda y: y + 60000)], []),
        "link_pin_wrong_partition": ("lnk_data pins not above their partition", [move_pin("lnk_data[0]", 600009, height - 100)], []),
        "drain_pin_west": ("drn_* pins off the south edge", [move_pin("drn_data[0]", 9, 150000)], []),
        "west_pin_north": ("other signal pins off the west edge", [move_pin("irq", 300000, height - 12)], []),
        "west_pin_low": ("west pins below the floor", [move_pin("s_axi_awvalid", 100, 20000)], []),
        "aspect_narrow": ("lies below the range 1.8 to 2.4",
                          [replace(r"^DIEAREA [^\n]*$", f"DIEAREA ( 0 0 ) ( {width} {height + 160000} ) ;")], []),
        "routing_layer_config": ("MAX_ROUTING_LAYER is M8", [],
                                 [replace(r"^(export MAX_ROUTING_LAYER\s*=\s*)M7", r"\1M8")]),
        "band_overfilled": ("lies above the range 48 to 63%",
                            [add_cells("ICGx8DC_ASAP7_75t_L", 24000, (1000, 1000, width - 1000, 50000))], []),
        "strip_filled": ("no strip south of the FIFO row",
                         [replace(r"^(DIEAREA [^\n]*\n)", r"\1ROW ROW_strip asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;\n")], []),
    }


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

def write_faults(level, faults, definition, config, regions, output):
    for name, (expected, def_edits, config_edits) in faults.items():
        folder = output / f"{level}_{name}"
        folder.mkdir(parents=True, exist_ok=True)
        text = definition
        for edit in def_edits:
            text = edit(text)
        (folder / "3_place.def").write_text(text)
        settings = config.read_text()
        for edit in config_edits:
            settings = edit(settings)
        (folder / "config.mk").write_text(settings)
        (folder / "check.env").write_text(
            f"FAULT_LEVEL={level}\nCHECK_DEF={folder}/3_place.def\nCHECK_CONFIG={folder}/config.mk\n"
            f"CHECK_GEOMETRY={regions}\nFAULT_EXPECTED='{expected}'\n")
        print(f"make_faults: {folder}")


def main():
    parser = argparse.ArgumentParser(description="Write faulty copies of good placed DEFs")
    parser.add_argument("--part-def", type=pathlib.Path, required=True)
    parser.add_argument("--part-config", type=pathlib.Path, required=True)
    parser.add_argument("--part-regions", type=pathlib.Path, required=True)
    parser.add_argument("--top-def", type=pathlib.Path, required=True)
    parser.add_argument("--top-config", type=pathlib.Path, required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    shutil.rmtree(arguments.output, ignore_errors=True)
    for level, source, config, regions, faults in (
            ("part", arguments.part_def, arguments.part_config, arguments.part_regions, partition_faults),
            ("top", arguments.top_def, arguments.top_config, None, top_faults)):
        definition = source.read_text()
        region_text = regions.read_text() if regions else ""
        die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", definition, re.M)
        if not die:
            raise SystemExit(f"make_faults: {source} has no rectangular die at the origin")
        write_faults(level, faults(int(die[1]), int(die[2]), region_text), definition, config,
                     regions or "none", arguments.output)


if __name__ == "__main__":
    main()
