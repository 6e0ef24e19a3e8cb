# ===========================================================================
# test_stage_gate.py  Stage gate against good and bad inputs
# ===========================================================================

import subprocess
import sys
from pathlib import Path

GATE = Path(__file__).resolve().parents[1] / "flow" / "stage_gate.py"

PENDING = """\
# open list
part_route_setup   -31.0 ps after detailed route
part_route_drc     103 router violations left
part_route_overflow   4,442 at the end of global route
part_route_hold    held, with no figure
"""


def run_gate(tmp_path, setup, hold, *extras):
    pending = tmp_path / "pending"
    pending.write_text(PENDING)
    report = tmp_path / "timing_route.txt"
    report.write_text(f"== summary\nworst slack max {setup}\nworst slack min {hold}\n")
    result = subprocess.run([sys.executable, str(GATE), str(pending), "part_route", str(report), *extras],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def drc_report(tmp_path, count):
    report = tmp_path / "5_route_drc.rpt"
    report.write_text("".join(f"violation type: Short\n  srcs: net{n}\n" for n in range(count)))
    return str(report)


def open_report(tmp_path, count):
    report = tmp_path / "5_route_open.txt"
    report.write_text(f"routed {int(count == 0)}\nnets_without_wire {count}\n")
    return str(report)


def overflow_log(tmp_path, count):
    log = tmp_path / "5_1_grt.log"
    log.write_text(f"Total            1000   / 2000  /  {count}\n")
    return str(log)


def test_listed_miss_within_its_figure_passes(tmp_path):
    status, output = run_gate(tmp_path, -30.96, 2.0, drc_report(tmp_path, 103), open_report(tmp_path, 0))
    assert status == 0, output
    assert output.splitlines()[-1] == "PASS"


def test_listed_miss_beyond_its_figure_fails(tmp_path):
    status, output = run_gate(tmp_path, -60.0, 2.0)
    assert status == 1
    assert "beyond its open row's -31.0 ps" in output


def test_router_violations_beyond_their_figure_fail(tmp_path):
    status, output = run_gate(tmp_path, 1.0, 2.0, drc_report(tmp_path, 104))
    assert status == 1
    assert "part_route_drc: 104, beyond its open row's 103.0" in output


def test_overflow_with_thousands_separator(tmp_path):
    status, output = run_gate(tmp_path, 1.0, 2.0, overflow_log(tmp_path, 4442))
    assert status == 0, output
    status, output = run_gate(tmp_path, 1.0, 2.0, overflow_log(tmp_path, 4443))
    assert status == 1


def test_unlisted_miss_fails(tmp_path):
    pending = tmp_path / "pending"
    status, output = run_gate(tmp_path, 1.0, -0.5)
    assert status == 1
    assert "part_route_hold: -0.5 ps, and its open row gives no figure" in output


def test_open_net_fails_even_when_listed(tmp_path):
    status, output = run_gate(tmp_path, 1.0, 2.0, open_report(tmp_path, 1))
    assert status == 1
    assert "part_route_open_nets: 1 nets without wire" in output


def test_report_without_summary_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text(PENDING)
    report = tmp_path / "timing_route.txt"
    report.write_text("worst slack max -1.0\n")
    result = subprocess.run([sys.executable, str(GATE), str(pending), "part_route", str(report)],
                            capture_output=True, text=True)
    assert result.returncode != 0


def test_open_report_without_count_fails(tmp_path):
    broken = tmp_path / "5_route_open.txt"
    broken.write_text("routed 1\n")
    status, output = run_gate(tmp_path, 1.0, 2.0, str(broken))
    assert status != 0


def test_final_stage_without_timing_report(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text(PENDING)
    for count, expected in ((0, 0), (2, 1)):
        result = subprocess.run([sys.executable, str(GATE), str(pending), "part_final", "-",
                                 open_report(tmp_path, count)], capture_output=True, text=True)
        assert result.returncode == expected, result.stdout
