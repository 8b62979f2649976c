# ----------------------------------------------------------------------
# eco_route_hold.py : kept wires of a DEF as special wire shapes
# ----------------------------------------------------------------------

import re
import sys

# Layer widths from the technology LEF
def layer_widths(tech_lef):
    widths = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["WIDTH"] and layer and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    return widths


def path_shapes(text, widths):
    shapes = []
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER)|\bNEW\b", text):
        words = part.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        half = widths[layer] // 2
        previous = None
        i = 1
        while i < len(words):
            word = words[i]
            if word == "(":
                end = words.index(")", i)
                point = words[i + 1:end]
                x = previous[0] if point[0] == "*" else int(point[0])
                y = previous[1] if point[1] == "*" else int(point[1])
                extension = int(point[2]) if len(point) > 2 else half
                if previous is not None and (x, y) != previous[:2]:
                    x0, y0, e0 = previous
                    if y == y0:
                        low, high = sorted(((x0, e0), (x, extension)))
                        shapes.append(f"L {layer} {low[0] - low[1]} {y - half} {high[0] + high[1]} {y + half}")
                    else:
                        low, high = sorted(((y0, e0), (y, extension)))
                        shapes.append(f"L {layer} {x - half} {low[0] - low[1]} {x + half} {high[0] + high[1]}")
                previous = (x, y, extension)
                i = end + 1
            elif word == "RECT":
                end = words.index(")", i + 2)
                numbers = [int(n) for n in words[i + 1:end + 1] if n not in "()"]
                x, y = previous[:2]
                shapes.append(f"L {layer} {x + numbers[0]} {y + numbers[1]} {x + numbers[2]} {y + numbers[3]}")
                i = end + 1
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                i += 2
            elif word in ("TAPER", "VIRTUAL"):
                i += 1
            else:
                shapes.append(f"V {word} {previous[0]} {previous[1]}")
                i += 1
    return shapes


def main(def_file, tech_lef, tcl_file):
    widths = layer_widths(tech_lef)
    out = open(tcl_file, "w")
    with open(def_file) as lines:
        for line in lines:
            if line.startswith("NETS "):
                break
        entry = []
        for line in lines:
            if line.startswith("END NETS"):
                break
            text = line.strip()
            entry = [text] if text.startswith("- ") else entry + [text]
            if not text.endswith(";"):
                continue
            net = " ".join(entry)
            found = re.search(r"\+ (?:ROUTED|FIXED|COVER) ", net)
            if not found:
                continue
            start = found.start()
            route = re.split(r"\+ (?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE|SHIELDNET)", net[start:])[0]
            name = net.split()[1]
            out.write(f"hold_net {{{name}}} {{{' '.join(path_shapes(route, widths))}}}\n")
    out.close()


if __name__ == "__main__":
    main(*sys.argv[1:4])
