# ------------------------------------------------------------------
# held_nets.py   base wiring held as special nets for the fix
# ------------------------------------------------------------------

# The router moves the wires of neighbouring nets to make way for new
# ones, even where they are marked fixed. Every net that the fix does not
# route is written as a special net with the same shapes, which the
# router leaves alone, and the nets to route stay regular and unrouted.
# A pin that had no wire before the fix must be reached without one, so
# a held net over it is freed and routed again too.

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
                cells[macro] = [None, {}]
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
                box = tuple(round(float(value) * 1000) for value in words[1:5])
                cells[macro][1].setdefault(pin, []).append(box)
    return cells


def placed_box(box, size, x, y, orient):
    """A cell's own box at its place, for the orientations of rows."""
    x0, y0, x1, y1 = box
    width, height = size
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient not in ("N", "FS", "FN", "S"):
        raise ValueError(f"orientation {orient} is not handled")
    return (x + x0, y + y0, x + x1, y + y1)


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


def main():
    def_path, record_path, tech_lef, cell_lef, output_path, freed_path = sys.argv[1:7]
    routed = set()
    fresh = {}
    with open(record_path) as handle:
        for line in handle:
            kind, _, name = line.rstrip("\n").partition(" ")
            if kind == "route":
                routed.add(name)
            elif kind == "pin":
                inst, pin = name.split()
                fresh.setdefault(inst, []).append(pin)
    widths = layer_widths(tech_lef)
    cells = cell_shapes(cell_lef)

    with open(def_path) as handle:
        lines = handle.readlines()
    start = lines.index(next(line for line in lines if line.startswith("NONDEFAULTRULES")))
    rules = rule_widths(lines[start:lines.index("END NONDEFAULTRULES\n")])

    # Pins that the fix reaches for the first time, grown by the room that
    # a via needs beside them
    clearance = 300
    pins = []
    for line in lines:
        match = re.match(r"\s*- (\S+) (\S+) \+ (?:SOURCE \S+ \+ )?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if not match or match.group(1) not in fresh:
            continue
        size, shapes = cells[match.group(2)]
        for pin in fresh.pop(match.group(1)):
            for box in shapes[pin]:
                x0, y0, x1, y1 = placed_box(box, size, int(match.group(3)), int(match.group(4)), match.group(5))
                pins.append((x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance))
    if fresh:
        sys.exit(f"held_nets: pins of cells not found placed: {' '.join(sorted(fresh))}")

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
        # A net whose Metal1, Metal2 or Via1 crosses such a pin would shut it
        # in, so it is routed again as well
        wiring, boxes = held_wiring(text, widths, rules)
        lower = [box for layer, box in boxes if layer in ("Metal1", "Metal2") or layer.startswith("Via1")]
        if any(overlaps(box, pin) for box in lower for pin in pins):
            freed.append(name)
            kept.append(text[:text.index("+ ROUTED")].rstrip() + " ;\n")
        else:
            held.append(wiring)

    missing = routed - {text.split()[1] for text in kept}
    if missing:
        sys.exit(f"held_nets: {len(missing)} nets to route are not in the DEF: {' '.join(sorted(missing)[:10])}")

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
    print(f"held_nets: {len(held)} nets held as special wiring, {len(routed)} touched nets and "
          f"{len(freed)} nets over new pins to route, {len(kept)} regular nets in all")


main()
