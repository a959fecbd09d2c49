# ------------------------------------------------------------------
# held_nets.py   base wiring held as special nets for the ECO route
# ------------------------------------------------------------------

# The router moves the wires of neighbouring nets to make way for new
# ones, even where they are marked fixed. Every net that the ECO does not
# route is written as a special net with the same shapes, which the
# router leaves alone, and the nets to route stay regular and unrouted.
# A base net with Metal1 over a new cell, or Metal2 or Via1 over one of
# its pins, would short it or shut the pin in, so such a net is routed
# again as well. The placement keeps clear of these where it can.

import re
import sys


def layer_widths(lef_path):
    widths = {}
    layer = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) > 1:
                layer = words[1]
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
                layer = None
            elif layer and words[:1] == ["WIDTH"] and layer not in widths:
                widths[layer] = round(float(words[1]) * 1000)
    return widths


def cell_shapes(lef_path):
    """Size and signal pin boxes on Metal1 of each cell, in database units."""
    cells = {}
    macro = pin = layer = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = [None, []]
            elif words[0] == "SIZE" and macro:
                cells[macro][0] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "USE" and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin and layer == "Metal1":
                cells[macro][1].append(tuple(round(float(value) * 1000) for value in words[1:5]))
    return cells


def rule_widths(lines):
    rules = {}
    name = None
    for line in lines:
        words = line.split()
        if words[:1] == ["-"]:
            name = words[1]
            rules[name] = {}
        elif name and words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            rules[name][words[2]] = int(words[words.index("WIDTH") + 1])
    return rules


# Special wires run along their centre line, which must lie on the
# manufacturing grid of 5 nm: a patch whose side is no multiple of 10 nm
# grows to the next one, which only keeps the routed nets that much
# further from it
def grown(box):
    x0, y0, x1, y1 = box
    return (x0, y0, x1 + (-(x1 - x0)) % 10, y1 + (-(y1 - y0)) % 10)


def box_path(layer, box):
    """A box as a special path along its longer side."""
    x0, y0, x1, y1 = grown(box)
    if x1 - x0 <= y1 - y0:
        width = x1 - x0
        centre = x0 + width // 2
        points = f"( {centre} {y0} ) ( {centre} {y1} )"
    else:
        width = y1 - y0
        centre = y0 + width // 2
        points = f"( {x0} {centre} ) ( {x1} {centre} )"
    return f"{layer} {width} {points}"


def held_wiring(text, widths, rules):
    """The regular wiring of one net as special wiring statements, and
    the boxes of its shapes by layer."""
    rule = None
    match = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
    if match:
        rule = rules[match.group(1)]
    wiring = text[text.index("+ ROUTED") + len("+ ROUTED"):].rstrip().rstrip(";")
    shapes = []
    boxes = []
    for part in re.split(r"\bNEW\b", wiring):
        tokens = re.findall(r"\(|\)|[^\s()]+", part)
        layer = tokens.pop(0)
        width = rule[layer] if rule else widths[layer]
        if tokens and tokens[0] == "TAPER":
            tokens.pop(0)
            width = widths[layer]
        elif tokens and tokens[0] == "TAPERRULE":
            tokens.pop(0)
            width = rules[tokens.pop(0)][layer]
        half = width // 2
        last = None
        via_seen = False
        while tokens:
            token = tokens.pop(0)
            if token == "(" and via_seen:
                raise ValueError("a path that goes on past a via is not handled")
            if token == "(":
                values = []
                while tokens[0] != ")":
                    values.append(tokens.pop(0))
                tokens.pop(0)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else half
                point = (x, y, extension)
                if last is not None:
                    (xa, ya, ea), (xb, yb, eb) = sorted([last, point])
                    if xa == xb:
                        box = (xa - half, ya - ea, xa + half, yb + eb)
                    else:
                        box = (xa - ea, ya - half, xb + eb, ya + half)
                    shapes.append(box_path(layer, box))
                    boxes.append((layer, box))
                last = point
            elif token == "RECT":
                values = []
                tokens.pop(0)
                while tokens[0] != ")":
                    values.append(int(tokens.pop(0)))
                tokens.pop(0)
                dx0, dy0, dx1, dy1 = values
                box = (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)
                shapes.append(box_path(layer, box))
                boxes.append((layer, box))
            elif token in ("MASK", "VIRTUAL", "STYLE"):
                raise ValueError(f"{token} in regular wiring is not handled")
            else:
                shapes.append(f"{layer} 0 ( {last[0]} {last[1]} ) {token}")
                boxes.append((token, (last[0], last[1], last[0], last[1])))
                via_seen = True
    header = text[:text.index("+ ROUTED")]
    header = re.sub(r"\+ NONDEFAULTRULE \S+", "", header).rstrip()
    statements = [f"+ ROUTED {shapes[0]}"] + [f"NEW {shape}" for shape in shapes[1:]]
    return header + "\n      " + "\n      ".join(statements) + " ;\n", boxes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Boxes:
    """Boxes binned on a coarse grid, for overlap queries."""

    step = 10000

    def __init__(self, boxes):
        self.bins = {}
        for box in boxes:
            for key in self.keys(box):
                self.bins.setdefault(key, []).append(box)

    def keys(self, box):
        for x in range(box[0] // self.step, box[2] // self.step + 1):
            for y in range(box[1] // self.step, box[3] // self.step + 1):
                yield x, y

    def hit(self, box):
        return any(overlaps(box, other) for key in self.keys(box) for other in self.bins.get(key, ()))


def main():
    def_path, record_path, tech_lef, cell_lef, output_path, freed_path = sys.argv[1:7]
    routed = set()
    new_cells = set()
    with open(record_path) as handle:
        for line in handle:
            kind, _, name = line.rstrip("\n").partition(" ")
            if kind == "route":
                routed.add(name)
            elif kind == "cell":
                new_cells.add(name)
    widths = layer_widths(tech_lef)
    cells = cell_shapes(cell_lef)

    with open(def_path) as handle:
        lines = handle.readlines()
    start = lines.index(next(line for line in lines if line.startswith("NONDEFAULTRULES")))
    rules = rule_widths(lines[start:lines.index("END NONDEFAULTRULES\n")])

    # Footprints and pins of the new cells, the pins with room for a via
    clearance = 300
    footprints = []
    pins = []
    for line in lines:
        match = re.match(r"\s*- (\S+) (\S+) \+ (?:SOURCE \S+ \+ )?PLACED \( (-?\d+) (-?\d+) \) (\S+)", line)
        if not match or match.group(1) not in new_cells:
            continue
        (width, height), boxes = cells[match.group(2)]
        x, y, orient = int(match.group(3)), int(match.group(4)), match.group(5)
        footprints.append((x, y, x + width, y + height))
        for x0, y0, x1, y1 in boxes:
            if orient == "FS":
                y0, y1 = height - y1, height - y0
            pins.append((x + x0 - clearance, y + y0 - clearance, x + x1 + clearance, y + y1 + clearance))
    if len(footprints) != len(new_cells):
        sys.exit(f"held_nets: {len(footprints)} of {len(new_cells)} new cells found placed")
    footprints = Boxes(footprints)
    pins = Boxes(pins)

    special_start = next(i for i, line in enumerate(lines) if line.startswith("SPECIALNETS "))
    special_end = lines.index("END SPECIALNETS\n")
    nets_start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    nets_end = lines.index("END NETS\n")

    held = []
    kept = []
    freed = []
    entry = []
    for line in lines[nets_start + 1:nets_end]:
        entry.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = "".join(entry)
        entry = []
        name = text.split()[1]
        if name in routed or "+ ROUTED" not in text:
            kept.append(text)
            continue
        wiring, boxes = held_wiring(text, widths, rules)
        metal1 = [box for layer, box in boxes if layer == "Metal1"]
        over_pins = [box for layer, box in boxes if layer in ("Metal1", "Metal2") or layer.startswith("Via1")]
        if any(footprints.hit(box) for box in metal1) or any(pins.hit(box) for box in over_pins):
            freed.append(name)
            kept.append(text[:text.index("+ ROUTED")].rstrip() + " ;\n")
        else:
            held.append(wiring)

    special_count = int(lines[special_start].split()[1]) + len(held)
    output = lines[:special_start]
    output.append(f"SPECIALNETS {special_count} ;\n")
    output += lines[special_start + 1:special_end]
    output += held
    output.append("END SPECIALNETS\n")
    output += lines[special_end + 1:nets_start]
    output.append(f"NETS {len(kept)} ;\n")
    output += kept
    output += lines[nets_end:]
    with open(output_path, "w") as handle:
        handle.writelines(output)
    with open(freed_path, "w") as handle:
        handle.writelines(f"{name}\n" for name in freed)
    print(f"held_nets: {len(held)} nets held as special wiring, {len(freed)} base nets over new cells "
          f"freed, {len(kept)} to route")


main()
