#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gate_libs.py : sequential Liberty with unconditional clock gate arcs
# ----------------------------------------------------------------------

# The kit's clock gates make their falling GCLK arc conditional on
# ENA + !ENA * SE. With test_mode held at 1 in shift mode the timer then
# drops the gated clocks from the hold checks of their flops, while
# sign-off times those arcs without the condition. The flow reads these
# copies, written into the build folder, so that both time the same
# paths.

import os
import pathlib
import sys

CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def strip(source, target):
    removed = 0
    cell = ""
    lines = []
    group = None
    depth = 0
    for line in source.read_text().splitlines(keepends=True):
        stripped = line.strip()
        if stripped.startswith("cell ("):
            cell = stripped[len("cell ("):].split(")")[0]
        if group is None and stripped.startswith("timing ("):
            group = []
            depth = 0
        if group is None:
            lines.append(line)
            continue
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth > 0:
            continue

        # Delay arcs only, as sign-off reads them
        delay_arc = any("timing_type : combinational" in entry for entry in group)
        for entry in group:
            if delay_arc and entry.strip() == CONDITION:
                if not cell.startswith("ICG"):
                    sys.exit(f"{source}: clock gate condition in {cell}")
                removed += 1
                continue
            lines.append(entry)
        group = None
    if removed == 0:
        sys.exit(f"{source}: no clock gate condition found")
    partial = target.with_name(f"{target.name}.{os.getpid()}")
    partial.write_text("".join(lines))
    os.replace(partial, target)
    return removed


def main():
    platform = pathlib.Path(sys.argv[1])
    output = pathlib.Path(sys.argv[2])
    output.mkdir(parents=True, exist_ok=True)
    for name in sys.argv[3:]:
        count = strip(platform / name, output / name)
        print(f"{name}: {count} clock gate arcs made unconditional")


if __name__ == "__main__":
    main()
