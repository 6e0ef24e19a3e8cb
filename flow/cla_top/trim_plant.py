#!/usr/bin/env python3
# ===========================================================================
# trim_plant.py  Partition view with a planted mean clock arrival
# ===========================================================================
"""Usage: trim_plant.py VIEW.lib SHIFT_PS OUT.lib

Copies a timing view and writes its mean clock arrival beside the copy,
moved by SHIFT_PS, the figure that the clock balance reads."""

import pathlib
import shutil
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, shift, target = pathlib.Path(sys.argv[1]), float(sys.argv[2]), pathlib.Path(sys.argv[3])
    mean_file = source.with_suffix(".mean")
    if not mean_file.exists():
        sys.exit(f"trim_plant: no mean clock arrival {mean_file} beside {source}")
    text = mean_file.read_text().strip()
    try:
        mean = float(text)
    except ValueError:
        sys.exit(f"trim_plant: {mean_file} holds no arrival ({text!r})")
    shutil.copyfile(source, target)
    value = mean + shift
    target.with_suffix(".mean").write_text(f"{value:.1f}\n")
    print(f"trim_plant: mean arrival {mean:.1f} ps planted as {value:.1f} ps beside {target}")


if __name__ == "__main__":
    main()
