# ------------------------------------------------------------------
# density.py   supply current density against the limits at 125 C
# ------------------------------------------------------------------

import csv
import math
import sys
from collections import defaultdict

BUCKET = 20.0
TOLERANCE = 1e-3

# The SG13G2 Process Specification (section 2.15, Maximum Current
# Densities) gives the cut layers' limits in mA per via. The LEF carries
# the same numbers without a unit, and the LEF format would read them per
# square micron of cut, so they are compared with these before use.
PER_CUT_MA = {
    "Via1": 0.4,
    "Via2": 0.4,
    "Via3": 0.4,
    "Via4": 0.4,
    "TopVia1": 1.4,
    "TopVia2": 10.0,
}


# The process specification's limits hold for 11 years at 105 C. The
# limit at 125 C for the same lifetime follows from Black's equation,
# MTTF = A J^-n exp(Ea / kT): J(125 C) = J(105 C) exp(-Ea / (n k)
# (1 / T105 - 1 / T125)). The metals are aluminium and the vias' failure
# is the aluminium voiding at the plug, so one model serves both. n = 2
# (void nucleation, Black's own exponent for aluminium lines) and
# Ea = 0.9 eV, the top of the range usually quoted for Al-Cu lines: the
# higher the energy, the lower the limit at 125 C. The result is an
# estimate (Pastorale-HBS specification, section 9).
KIT_KELVIN = 273.15 + 105.0
USE_KELVIN = 273.15 + 125.0
ACTIVATION_EV = 0.9
CURRENT_EXPONENT = 2.0
BOLTZMANN_EV = 8.617333e-5
DERATING = math.exp(-ACTIVATION_EV / (CURRENT_EXPONENT * BOLTZMANN_EV) * (1.0 / KIT_KELVIN - 1.0 / USE_KELVIN))

# The same limit with n = 1 (growth-limited failure), which is also given
LINEAR_DERATING = math.exp(-ACTIVATION_EV / BOLTZMANN_EV * (1.0 / KIT_KELVIN - 1.0 / USE_KELVIN))


def read_limits(path):
    """Layer order, layer types and DCCURRENTDENSITY AVERAGE of the tech LEF."""
    order, kinds, limits = [], {}, {}
    layer = None
    for line in open(path):
        line = line.split("#")[0].strip()
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and layer is None:
            layer = words[1]
            order.append(layer)
        elif layer and words[0] == "END" and words[1:] == [layer]:
            layer = None
        elif layer and words[0] == "TYPE":
            kinds[layer] = words[1]
        elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            limits[layer] = float(words[2])
    return order, kinds, limits


class Shapes:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, layer, box, value):
        x0, y0, x1, y1 = box
        for i in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
            for j in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
                self.buckets[layer, i, j].append((box, value))

    def at(self, layer, x, y):
        for box, value in self.buckets.get((layer, int(x // BUCKET), int(y // BUCKET)), ()):
            if box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE:
                yield box, value


def read_shapes(path, net):
    wires, vias, pins = Shapes(), Shapes(), []
    for line in open(path):
        words = line.split()
        if words[0] == "DIE" or words[1] != net:
            continue
        box = tuple(float(word) for word in words[3:7])
        if words[0] == "WIRE":
            wires.add(words[2], box, None)
        elif words[0] == "VIA":
            vias.add(words[2], box, int(words[7]))
        elif words[0] == "PIN":
            pins.append((words[2], box))
    return wires, vias, pins


def inside(box, x, y):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def main():
    lef, shapes_path, current_path, net, level, limit, scale = sys.argv[1:8]
    limit, scale = float(limit), float(scale)
    linear_limit = float(sys.argv[8]) if len(sys.argv) > 8 and sys.argv[8] else None

    # Shapes inside a hardened block keep the block's own limit
    blocks, block_limit = [], None
    if len(sys.argv) > 10:
        blocks = [tuple(float(value) for value in line.split()) for line in open(sys.argv[9]) if line.strip()]
        block_limit = float(sys.argv[10])
        if not blocks:
            cannot_run(f"no block outline in {sys.argv[9]}")
    order, kinds, limits = read_limits(lef)
    for layer, value in PER_CUT_MA.items():
        if limits.get(layer) != value:
            cannot_run(f"the LEF gives {layer} {limits.get(layer)}, not the {value} mA a via that is read per cut")
    wires, vias, pins = read_shapes(shapes_path, net)

    # Worst use of the 125 C limit by kind: (ratio, current mA, kit limit
    # mA at 105 C, where)
    worst = {(kind, region): (0.0, 0.0, 0.0, "none") for kind in ("strap", "via", "tap") for region in ("", "_blocks")}
    counted = defaultdict(int)
    off_grid = 0
    off_grid_current = 0.0
    tap_current = [0.0] * len(pins)
    array_current = defaultdict(float)

    # TopMetal2 and its vias over a block are the top's own
    def judge(kind, current, allowed, where, x, y, layer):
        within = layer not in ("TopMetal2", "TopVia2") and any(inside(box, x, y) for box in blocks)
        region = "_blocks" if within else ""
        counted[kind, region] += 1
        ratio = current / (allowed * DERATING)
        if ratio > worst[kind, region][0]:
            worst[kind, region] = (ratio, current, allowed, where)

    for row in csv.reader(open(current_path)):
        if row[0] == "Node0 Layer":
            continue
        layer0, x0, y0, layer1, x1, y1, amperes = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])
        current = abs(amperes) * 1000.0 * scale

        # Current that leaves a tap through its boundary or a via below it
        for index, (layer, box) in enumerate(pins):
            first = layer0 == layer and inside(box, x0, y0)
            second = layer1 == layer and inside(box, x1, y1)
            if first != second:
                tap_current[index] += current

        if layer0 == layer1:
            horizontal = abs(x1 - x0) >= abs(y1 - y0)
            middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
            widths = [box[3] - box[1] if horizontal else box[2] - box[0]
                      for box, _ in wires.at(layer0, middle_x, middle_y)]
            if not widths:
                off_grid += 1
                off_grid_current = max(off_grid_current, current)
                continue
            judge("strap", current, limits[layer0] * max(widths),
                  f"{layer0} ({middle_x:.2f}, {middle_y:.2f}), {max(widths):.2f} um wide", middle_x, middle_y, layer0)
            continue

        low, high = sorted((order.index(layer0), order.index(layer1)))
        cut = [name for name in order[low + 1:high] if kinds.get(name) == "CUT"]
        if len(cut) != 1:
            cannot_run(f"cannot tell the via between {layer0} and {layer1}")

        # The solver splits a large array into several resistors, whose
        # ends can lie outside the array's box. Their currents are summed
        # on the first array found at either end or at the middle.
        ends = ((x0, y0), (x1, y1), ((x0 + x1) / 2, (y0 + y1) / 2))
        found = [(box, count) for x, y in ends for box, count in vias.at(cut[0], x, y)]
        if not found:
            off_grid += 1
            off_grid_current = max(off_grid_current, current)
            continue
        box, count = found[0]
        array_current[cut[0], box, count] += current

    for (layer, box, count), current in array_current.items():
        judge("via", current, limits[layer] * count,
              f"{layer} ({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f}), "
              f"{count} cuts of {limits[layer]:g} mA", (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, layer)

    for (layer, box), current in zip(pins, tap_current):
        width = min(box[2] - box[0], box[3] - box[1])
        judge("tap", current, limits[layer] * width,
              f"{layer} ({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f}), {width:.2f} um wide",
              (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, layer)

    failed = False
    print(f"  limit at {USE_KELVIN - 273.15:g} C: {DERATING:.4f} of the kit's {KIT_KELVIN - 273.15:g} C value "
          f"(Ea {ACTIVATION_EV:g} eV, n {CURRENT_EXPONENT:g}), {LINEAR_DERATING:.4f} with n 1")
    regions = [("", limit, linear_limit)] + ([("_blocks", block_limit, None)] if blocks else [])
    for region, region_limit, region_linear_limit in regions:
        name = level + region
        for kind in ("strap", "via", "tap"):
            if region and kind == "tap":
                continue
            ratio, current, allowed, where = worst[kind, region]
            print(f"FIGURE em_{name}_{net}_{kind}_pct {100 * ratio:.2f}")
            print(f"FIGURE em_{name}_{net}_{kind}_kit_pct {100 * ratio * DERATING:.2f}")
            print(f"FIGURE em_{name}_{net}_{kind}_linear_pct {100 * ratio * DERATING / LINEAR_DERATING:.2f}")
            print(f"  {counted[kind, region]} {kind}s, worst {current:.3f} mA of {allowed * DERATING:.3f} mA "
                  f"at 125 C ({allowed:.3f} mA at 105 C) at {where}")
            if counted[kind, region] == 0 and kind != "tap":
                print(f"no {kind} of {net} was found in the current file")
                failed = True
            if ratio > region_limit:
                print(f"{name} {net} {kind} at {100 * ratio:.2f}% is over {100 * region_limit:g}% of the limit at 125 C")
                failed = True
            linear = ratio * DERATING / LINEAR_DERATING
            if region_linear_limit is not None and linear > region_linear_limit:
                print(f"{name} {net} {kind} at {100 * linear:.2f}% is over {100 * region_linear_limit:g}% "
                      f"of the limit with n 1")
                failed = True
    print(f"  taps carry {sum(tap_current):.3f} mA in all")
    print(f"  {off_grid} segments on no supply wire or via (cell and macro pins), at most {off_grid_current:.3f} mA")
    sys.exit(1 if failed else 0)


def cannot_run(message):
    print(f"cannot run: {message}")
    sys.exit(2)


# An input that cannot be read exits with 2, a limit that is broken with 1
try:
    main()
except (OSError, ValueError, KeyError, IndexError) as error:
    cannot_run(error)
