#!/usr/bin/env python3
# ----------------------------------------------------------------------
# crossing_report.py : crossing report document and verdict
# ----------------------------------------------------------------------

import argparse
import hashlib
import sys
from pathlib import Path

SYNCHRONOUS = ("clk_core", "clk_div2", "clk_div4")
DIRECTIONS = (("clk_core", "clk_div2"), ("clk_div2", "clk_core"),
              ("clk_core", "clk_div4"), ("clk_div4", "clk_core"),
              ("clk_div2", "clk_div4"), ("clk_div4", "clk_div2"))
CORNERS = ("SS", "FF")
SKEW_LIMIT_PS = 80.0
DIRECTION_FIELDS = ("setup", "setup_ends", "setup_reachable", "setup_untimed", "setup_others",
                    "hold", "hold_ends", "hold_reachable", "hold_untimed", "hold_others",
                    "bounded", "thin", "pairs", "skew_min", "skew_max")


# ======================================================================
# Results of one corner
# ======================================================================

def read_corner(path):
    result = {"clocks": {}, "exceptions": [], "unconstrained": [], "truncated": [],
              "missing": [], "others": [], "directions": {}, "complete": False}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind, values = fields[0], fields[1:]
        if kind in ("corner", "database", "constraints", "parasitics", "runtime") and len(values) == 1:
            result[kind] = values[0]
        elif kind == "clock" and len(values) == 5:
            result["clocks"][values[0]] = values[1:]
        elif kind == "exception" and len(values) == 2:
            result["exceptions"].append((values[0], values[1]))
        elif kind == "annotation" and len(values) == 4:
            result["annotation"] = [int(value) for value in values]
        elif kind == "unconstrained" and len(values) == 2:
            result["unconstrained"].append(values)
        elif kind == "truncated" and len(values) == 4:
            result["truncated"].append(values)
        elif kind in ("missing", "other") and len(values) == 4:
            result["missing" if kind == "missing" else "others"].append(values)
        elif kind == "direction" and len(values) == 2 + len(DIRECTION_FIELDS):
            result["directions"][tuple(values[:2])] = dict(zip(DIRECTION_FIELDS, values[2:]))
        elif kind == "end" and not values:
            result["complete"] = True
        else:
            raise ValueError(f"{path}:{number}: line not understood: {line!r}")
    return result


def number(text):
    return None if text == "-" else float(text)


# ======================================================================
# Verdict
# ======================================================================

def judge(corners):
    reasons = []
    for corner in CORNERS:
        result = corners.get(corner)
        if result is None:
            reasons.append(f"no result at {corner}")
            continue
        if not result["complete"]:
            reasons.append(f"the {corner} result ends early")
        for clock in SYNCHRONOUS:
            info = result["clocks"].get(clock)
            if info is None or info[0] == "missing":
                reasons.append(f"{clock} is not defined at {corner}")
            elif info[2] != "propagated":
                reasons.append(f"{clock} is not propagated at {corner}")
        for touches, text in result["exceptions"]:
            if touches == "1":
                reasons.append(f"at {corner} the timer holds an exception between the synchronous clocks: {shorten(text)}")
        for clock, pin in result["unconstrained"]:
            reasons.append(f"unconstrained endpoint {pin} on {clock} at {corner}")
        for start, end, side, count in result["truncated"]:
            reasons.append(f"{start} to {end} {side} paths stopped at {count} at {corner}")
        for start, end in DIRECTIONS:
            row = result["directions"].get((start, end))
            if row is None:
                reasons.append(f"no {start} to {end} row at {corner}")
                continue
            for side, path_delay in (("setup", "max"), ("hold", "min")):
                untimed = int(row[f"{side}_untimed"])
                if untimed:
                    first = min(pin for clock_from, clock_to, kind, pin in result["missing"]
                                if (clock_from, clock_to, kind) == (start, end, path_delay))
                    reasons.append(f"{untimed} of {row[side + '_reachable']} {start} to {end} endpoints "
                                   f"have no {side} check at {corner} (first {first})")
            if int(row["bounded"]):
                reasons.append(f"{row['bounded']} {start} to {end} paths are bounded by a path delay at {corner}")
            if int(row["thin"]):
                reasons.append(f"{row['thin']} {start} to {end} paths cross a net the SPEF covers only in part at {corner}")
            worst = worst_skew(row)
            if worst is not None and abs(worst) > SKEW_LIMIT_PS:
                reasons.append(f"skew {start} to {end} reaches {worst:+.1f} ps at {corner}, over {SKEW_LIMIT_PS:.0f} ps")
    held = {corner: result["exceptions"] for corner, result in corners.items()}
    if len(held) > 1 and len({tuple(entries) for entries in held.values()}) > 1:
        reasons.append("the timer held different entries at " + " and ".join(held))
    return reasons


def worst_skew(row):
    low, high = number(row["skew_min"]), number(row["skew_max"])
    if low is None:
        return None
    return high if abs(high) >= abs(low) else low


def shorten(text, limit=110):
    return text if len(text) <= limit else text[:limit - 4] + " ..."


# ======================================================================
# Document
# ======================================================================

def table(intro, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [intro, "", rule, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def section(number, title):
    heading = f"{number}. {title}"
    return [heading, "=" * len(heading), ""]


def document(corners, database, digest, verdict_line, reasons):
    first = next(iter(corners.values()))
    title = "pcs_rx Clock Crossing Report"
    lines = ["=" * len(title), title, "=" * len(title), ""]
    runtimes = ", ".join(f"{corner} {corners[corner]['runtime']} s" for corner in CORNERS if corner in corners)
    lines += [
        "pcs_rx runs clk_core at 1 ns and the divided clocks clk_div2 and clk_div4 from the same root,",
        "so every path among the three is timed as a synchronous crossing. This report was generated by",
        "scripts/crossing_report.py from the results of scripts/crossing_report.tcl, run in one OpenROAD",
        f"session per corner on the database {database} (SHA-256 {digest[:16]}), with the constraints",
        f"{first['constraints']} and wires extracted from that database ({runtimes}).",
        "",
        f"The result is **{verdict_line.split(':')[0]}** (section 5).",
        "",
    ]

    lines += section(1, "Clocks")
    rows = []
    for clock in SYNCHRONOUS + ("ring_clk",):
        info = first["clocks"].get(clock, ["missing", "-", "-", "-"])
        rows.append([clock] + info)
    lines += table("The timer holds these clocks. ring_clk is asynchronous and is shown only for reference.",
                   ["Clock", "Period (ps)", "Kind", "Network", "Register clock pins"], rows)

    lines += section(2, "Constraints between the synchronous clocks")
    lines += [
        "Exceptions, clock groups, case analysis and disabled arcs are taken from the timer itself, which",
        "writes back the constraints it holds. An entry crosses when its start and end sides can name two",
        "different synchronous clocks, through the clocks, the registers or the pins it lists.",
        "",
    ]
    marks = {"1": "yes", "0": "no", "-": "by effect"}
    rows = [[marks[touches], f"``{shorten(text)}``"] for touches, text in first["exceptions"]]
    lines += table("The timer held these entries at both corners. Case analysis and disabled arcs are judged "
                   "by their effect, below.", ["Crosses", "Command"], rows)
    lines += [
        "Each data pin of a register on one synchronous clock that a register on another reaches through",
        "the netlist, constants and disabled arcs included, must have a setup and a hold check from that",
        "clock. Scan inputs are left out, as in the flow's constraint check, because the shift mode times",
        "them. The timer's own list of unconstrained endpoints is also read for the registers of the three",
        "clocks.",
        "",
    ]
    rows = []
    for corner in CORNERS:
        if corner not in corners:
            continue
        result = corners[corner]
        reachable = sum(int(row["setup_reachable"]) for row in result["directions"].values())
        untimed = sum(int(row["setup_untimed"]) + int(row["hold_untimed"]) for row in result["directions"].values())
        crossing = sum(1 for touches, _ in result["exceptions"] if touches == "1")
        rows.append([corner, str(crossing), str(reachable), str(untimed), str(len(result["unconstrained"]))])
    lines += table("The checks gave these counts.",
                   ["Corner", "Crossing entries", "Reachable endpoints", "Untimed (setup and hold)",
                    "Unconstrained endpoints"], rows)

    lines += section(3, "Setup and hold per direction")
    counts = {corner: tuple(corners[corner]["annotation"]) for corner in CORNERS
              if corner in corners and "annotation" in corners[corner]}
    for corner, (unannotated, unannotated_registers, partial, partial_registers) in counts.items():
        where = "At both corners" if len(set(counts.values())) == 1 and len(counts) > 1 else f"At {corner}"
        lines += [f"{where} the extracted SPEF left {unannotated} drivers without parasitics "
                  f"({unannotated_registers} of them registers of the synchronous clocks) and "
                  f"{partial} with part of them ({partial_registers} such registers). "
                  "Crossing paths through any of these nets are counted under Partial.", ""]
        if where == "At both corners":
            break
    lines += ["Endpoints are those the timer checks, including the scan inputs it checks in this mode and "
              "clock gate enables. Reachable counts the register data pins alone (section 2).", ""]
    for corner in CORNERS:
        if corner not in corners:
            continue
        rows = []
        for start, end in DIRECTIONS:
            row = corners[corner]["directions"].get((start, end))
            if row is None:
                rows.append([start, end] + ["missing"] * 7)
                continue
            untimed = str(int(row["setup_untimed"]) + int(row["hold_untimed"]))
            if int(row["setup_ends"]) == 0 and int(row["hold_ends"]) == 0:
                rows.append([start, end, "no path", "0", "no path", "0", row["setup_reachable"], untimed, "0"])
                continue
            rows.append([start, end, row["setup"], row["setup_ends"], row["hold"], row["hold_ends"],
                         row["setup_reachable"], untimed, row["thin"]])
        lines += table(f"Worst slack in ps and timed endpoints at {corner} are listed below.",
                       ["From", "To", "Setup", "Endpoints", "Hold", "Endpoints", "Reachable", "Untimed",
                        "Partial"], rows)

    lines += section(4, "Skew at the register pairs")
    lines += [
        "Skew is the capture register's clock arrival minus the launch register's, each taken midway",
        "between early and late as in the clock report, over the register pairs of up to four setup and",
        f"four hold paths to every endpoint. The target is {SKEW_LIMIT_PS:.0f} ps either way.",
        "",
    ]
    rows = []
    for start, end in DIRECTIONS:
        for corner in CORNERS:
            row = corners.get(corner, {}).get("directions", {}).get((start, end))
            if row is None or number(row["skew_min"]) is None:
                rows.append([start, end, corner, "0" if row else "missing", "", "", "", "", "no pair"])
                continue
            worst = worst_skew(row)
            spread = number(row["skew_max"]) - number(row["skew_min"])
            rows.append([start, end, corner, row["pairs"], row["skew_min"], row["skew_max"], f"{worst:+.1f}",
                         f"{spread:.1f}", "yes" if abs(worst) <= SKEW_LIMIT_PS else "no"])
    lines += table("The skew in ps at each direction's register pairs is listed below.",
                   ["From", "To", "Corner", "Pairs", "Least", "Greatest", "Worst", "Spread", "Within"], rows)

    lines += section(5, "Result")
    if reasons:
        lines += ["The report fails for these reasons:", ""]
        lines += [f"- {reason}" for reason in reasons]
        lines += [""]
    else:
        lines += ["Every direction is timed with no entry between the clocks, and every skew is within target.", ""]
    lines += [verdict_line, ""]
    return "\n".join(lines)


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the crossing report from the results of each corner.")
    parser.add_argument("--database", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("results", nargs="+")
    options = parser.parse_args()

    corners = {}
    reasons = []
    for name in options.results:
        path = Path(name)
        if not path.exists():
            reasons.append(f"{path} was not written")
            continue
        try:
            result = read_corner(path)
        except ValueError as error:
            reasons.append(str(error))
            continue
        corners[result.get("corner", path.name)] = result
    reasons += judge(corners)
    databases = {result.get("database") for result in corners.values()}
    if databases != {options.database}:
        reasons.append(f"the results come from {', '.join(sorted(map(str, databases)))}, not {options.database}")

    verdict_line = "PASS" if not reasons else "FAIL: " + "; ".join(reasons)
    digest = hashlib.sha256()
    with open(options.database, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    if corners:
        Path(options.output).write_text(document(corners, options.database, digest.hexdigest(),
                                                 verdict_line, reasons))
    print(f"crossing report written to {options.output}" if corners else "no crossing result to report")
    for reason in reasons:
        print(f"  {reason}")
    print(verdict_line)
    return 0 if not reasons else 1


if __name__ == "__main__":
    sys.exit(main())
