# ===========================================================================
# test_open_violations.py  Floorplan gate against good and bad check logs
# ===========================================================================

import subprocess
import sys
from pathlib import Path

GATE = Path(__file__).resolve().parents[1] / "flow" / "checks" / "open_violations.py"

PENDING = """\
# open list
part_floorplan_utilization         46.6% of the free area at placement
top_floorplan_aspect               2.71 (784.512 x 289.17 um) against about 2
top_floorplan_band_utilization     8.1% of the band's free area
top_b_floorplan_band_utilization   9.6% of the band's free area
top_floorplan_pins                 listed, with no figure
"""


def run_gate(tmp_path, prefix, *violations, last="FAIL"):
    pending = tmp_path / "pending"
    pending.write_text(PENDING)
    log = tmp_path / "floorplan.log"
    lines = ["FIGURE die_um 1 x 1"] + [f"VIOLATION {text}" for text in violations] + [last]
    log.write_text("\n".join(lines) + "\n")
    result = subprocess.run([sys.executable, str(GATE), str(pending), prefix, str(log)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_utilization_within_its_row_passes(tmp_path):
    status, output = run_gate(tmp_path, "part_floorplan",
                              "utilization 46.6% lies below the range 55 to 70% [figure utilization 46.6 below]")
    assert status == 0, output
    assert output.splitlines()[-1] == "PASS"


def test_utilization_far_below_its_row_fails(tmp_path):
    status, output = run_gate(tmp_path, "part_floorplan",
                              "utilization 5.0% lies below the range 55 to 70% [figure utilization 5.0 below]")
    assert status == 1
    assert "beyond its open row part_floorplan_utilization's 46.6" in output


def test_utilization_above_the_range_fails_against_a_row_below_it(tmp_path):
    status, output = run_gate(tmp_path, "part_floorplan",
                              "utilization 80.0% lies above the range 55 to 70% [figure utilization 80.0 above]")
    assert status == 1


def test_aspect_far_beyond_its_row_fails(tmp_path):
    status, output = run_gate(tmp_path, "top_floorplan",
                              "aspect ratio 9.00 lies above the range 1.8 to 2.4 [figure aspect 9.00 above]")
    assert status == 1
    assert "beyond its open row top_floorplan_aspect's 2.71" in output


def test_aspect_beyond_its_row_by_its_last_digit_fails(tmp_path):
    status, output = run_gate(tmp_path, "top_floorplan",
                              "aspect ratio 2.72 lies above the range 1.8 to 2.4 [figure aspect 2.72 above]")
    assert status == 1


def test_revision_b_is_not_held_by_the_rows_of_revision_a(tmp_path):
    status, output = run_gate(tmp_path, "top_b_floorplan",
                              "aspect ratio 2.71 lies above the range 1.8 to 2.4 [figure aspect 2.71 above]")
    assert status == 1
    assert "no open row top_b_floorplan_aspect" in output


def test_band_utilization_is_held_to_its_revision_row(tmp_path):
    status, output = run_gate(tmp_path, "top_b_floorplan",
                              "band utilization 9.6% lies below the range 58 to 73% [figure band_utilization 9.6 below]")
    assert status == 0, output
    status, output = run_gate(tmp_path, "top_b_floorplan",
                              "band utilization 8.1% lies below the range 58 to 73% [figure band_utilization 8.1 below]")
    assert status == 1
    assert "beyond its open row top_b_floorplan_band_utilization's 9.6" in output


def test_violation_without_a_figure_fails_even_when_a_row_word_matches(tmp_path):
    status, output = run_gate(tmp_path, "top_floorplan", "other signal pins off the west edge: 1 (irq)")
    assert status == 1
    assert "gives no figure" in output


def test_unparsed_figure_fails(tmp_path):
    status, output = run_gate(tmp_path, "top_floorplan",
                              "aspect ratio 2.71 lies above the range 1.8 to 2.4 [figure aspect two above]")
    assert status == 1


def test_unfinished_check_fails(tmp_path):
    status, output = run_gate(tmp_path, "top_floorplan",
                              "aspect ratio 2.71 lies above the range 1.8 to 2.4 [figure aspect 2.71 above]", last="FIGURE x 1")
    assert status == 1
    assert "did not finish" in output


def test_fail_without_a_violation_fails(tmp_path):
    status, output = run_gate(tmp_path, "top_floorplan")
    assert status == 1
