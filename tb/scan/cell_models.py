#!/usr/bin/env python3
# ===========================================================================
# cell_models.py  Kit cell models for every Vt of the netlists
# ===========================================================================
"""Usage: cell_models.py OUT MODEL_FILE [MODEL_FILE ...]"""

import re
import sys
from pathlib import Path

VTS = ("R", "L", "SL")

# The kit ships RVT models alone, and a cell's function does not depend on
# its Vt, so each model is copied under the LVT and SLVT names too.
#
# Flop outputs get a 10 ps delay. The clock tree's buffers and gates delay
# the clock by delta cycles only, so in some simulators a zero-delay flop on
# a short branch can change its output before a flop on a longer branch
# samples it.


def delayed_flops(text):
    parts = re.split(r"(?m)^(?=`timescale|module )", text)
    result = []
    for part in parts:
        if re.match(r"module (DFF|SDF)\w*", part):
            part, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);",
                                  r"buf #(0.01) (\1, \2);", part)
            if count != 1:
                sys.exit(f"cell_models: no flop output found in {part.split('(')[0]}")
        result.append(part)
    return "".join(result)


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    out = Path(sys.argv[1])
    text = []
    for path in sys.argv[2:]:
        source = Path(path).read_text()
        if "timescale" not in source:
            source = "`timescale 1ns/10ps\n" + source
        text.append(f"// from {Path(path).name}\n{delayed_flops(source)}")
    models = "\n".join(text)
    if not re.search(r"_ASAP7_75t_R\b", models):
        sys.exit("cell_models: no RVT cell in the models")
    copies = [models] + [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", models) for vt in VTS[1:]]
    out.write_text("// Written by tb/scan/cell_models.py from the kit's models; do not edit\n"
                   + "\n".join(copies))
    print(f"cell_models: {len(re.findall(r'(?m)^module ', models))} cells in {len(VTS)} Vts")


if __name__ == "__main__":
    main()
