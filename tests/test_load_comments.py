# ===========================================================================
# test_load_comments.py  The top's load on the partition's outputs, as the
#                        comments of the constraints and the flow give it
# ===========================================================================

import re
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# Comments that give the top's load on drn_data and scan_out
COMMENTED = ("sdc/cla_part.sdc", "flow/cla_part/config.mk", "flow/cla_part/place_repair.tcl")


def budgets_load():
    """The load that the budgets document, section 3, gives."""
    text = (ROOT / "doc" / "budgets.rst").read_text()
    section = re.search(r"^3 Functional mode\n=+\n(.*?)^\d+ \S.*\n=+\n", text, re.M | re.S)
    assert section, "budgets document: no section 3"
    match = re.search(r"load them with up to\s+([\d.]+) fF", section.group(1))
    assert match, "budgets document, section 3: no top load"
    return match.group(1)


def comment_loads(path):
    """Every figure in fF of the file's comments."""
    loads = []
    for line in (ROOT / path).read_text().splitlines():
        if "#" in line:
            loads += re.findall(r"([\d.]+) fF", line.split("#", 1)[1])
    return loads


def test_comments_give_the_budgets_load():
    load = budgets_load()
    for path in COMMENTED:
        loads = comment_loads(path)
        assert loads, f"{path}: no load in its comments"
        assert all(value == load for value in loads), f"{path}: {loads} where the budgets give {load} fF"
