# ------------------------------------------------------------------
# spares.py   spare islands of a placed layout against the settings
# ------------------------------------------------------------------

import argparse
import collections
import math
import re
import subprocess
import sys

import numpy as np


class CannotRun(Exception):
    pass


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_settings(level):
    names = ["spare_radius", "spare_share", "spare_cells", "spare_odd_cells", "spare_ties"]
    script = "source flow/%s/settings.tcl\n" % level
    script += "".join("puts \"%s [join $%s]\"\n" % (name, name) for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise CannotRun("settings of %s do not read: %s" % (level, result.stderr.strip()))
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        values[name] = value.split()
    if set(values) != set(names):
        raise CannotRun("settings of %s lack %s" % (level, set(names) - set(values)))
    return values


def read_lef(path):
    cells = {}
    macro = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "size": None, "pins": {}}
                cells[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and not macro["class"]:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not cells:
        raise CannotRun("no cells in %s" % path)
    return cells


def read_def(path):
    components = {}
    nets = {}
    pins = {}
    units = None
    section = None
    text = re.sub(r"(?m)^\s*END (\w+)\s*$", r"END \1 ;", open(path).read())
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
            section = words[0]
            words = words[2:]
        elif words[0] == "END":
            section = None
            continue
        if not words or words[0] != "-" or section in (None, "SPECIALNETS"):
            continue
        if section == "COMPONENTS":
            match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if match:
                components[words[1]] = {"master": words[2], "status": match.group(1),
                                        "x": int(match.group(2)), "y": int(match.group(3))}
        elif section == "NETS":
            name = words[1]
            terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            use = re.search(r"\+ USE (\S+)", statement)
            nets[name] = {"terms": terms, "use": use.group(1) if use else "SIGNAL"}
        elif section == "PINS":
            match = re.search(r"\+ NET (\S+)", statement)
            if match:
                pins[words[1]] = match.group(1)
    if units is None or not components or not nets:
        raise CannotRun("%s holds no placed layout" % path)
    return units, components, nets, pins


def read_used(path):
    used = []
    with open(path) as record:
        for number, line in enumerate(record, 1):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] in ("pin", "route"):
                continue
            if words[0] != "cell" or len(words) != 2:
                raise CannotRun("%s line %d does not parse: %s" % (path, number, line.strip()))
            if words[1] not in used:
                used.append(words[1])
    if not used:
        raise CannotRun("%s names no cell" % path)
    return used


# ------------------------------------------------------------------
# Netlist walks
# ------------------------------------------------------------------

class Netlist:
    def __init__(self, cells, components, nets):
        self.cells = cells
        self.components = components
        self.nets = nets
        self.net_of = {}
        for name, net in nets.items():
            for inst, pin in net["terms"]:
                self.net_of[(inst, pin)] = name

    def direction(self, inst, pin):
        if inst == "PIN":
            return "PORT"
        master = self.cells.get(self.components[inst]["master"])
        if master is None or pin not in master["pins"]:
            return "MACRO"
        return master["pins"][pin]["direction"]

    def master(self, inst):
        return self.components[inst]["master"]

    def is_repeater(self, inst):
        return re.match(r"sg13g2_(buf|dlygate|inv)", self.master(inst)) is not None

    # Drivers of a net back through buffers, delay cells and inverters
    def source(self, net, depth=0):
        for inst, pin in self.nets[net]["terms"]:
            if inst == "PIN" or self.direction(inst, pin) == "MACRO":
                if inst == "PIN" or pin.startswith("scan_out"):
                    return inst, pin
                continue
            if self.direction(inst, pin) != "OUTPUT":
                continue
            if self.is_repeater(inst) and depth < 64:
                upstream = self.net_of.get((inst, "A"))
                return self.source(upstream, depth + 1) if upstream else (inst, pin)
            return inst, pin
        return None

    # Readers of a net forward through the same cells
    def readers(self, net, depth=0):
        found = []
        for inst, pin in self.nets[net]["terms"]:
            if inst == "PIN":
                found.append((inst, pin))
                continue
            direction = self.direction(inst, pin)
            if direction == "OUTPUT":
                continue
            if direction != "MACRO" and self.is_repeater(inst) and depth < 64:
                for output in ("X", "Y"):
                    downstream = self.net_of.get((inst, output))
                    if downstream:
                        found.extend(self.readers(downstream, depth + 1))
                continue
            found.append((inst, pin))
        return found

    def is_scan_flop(self, inst):
        master = self.cells.get(self.master(inst))
        return master is not None and "SCD" in master["pins"]


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def farthest(points, sites):
    worst = 0.0
    for start in range(0, len(points), 2000):
        chunk = points[start:start + 2000]
        distance = np.hypot(chunk[:, None, 0] - sites[None, :, 0], chunk[:, None, 1] - sites[None, :, 1])
        worst = max(worst, float(distance.min(axis=1).max()))
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--used")
    arguments = parser.parse_args()

    used = read_used(arguments.used) if arguments.used else []
    settings = read_settings(arguments.level)
    cells = read_lef(arguments.lef)
    units, components, nets, pins = read_def(arguments.layout)
    netlist = Netlist(cells, components, nets)

    radius = float(settings["spare_radius"][0])
    share_low, share_high = (float(value) for value in settings["spare_share"])
    recipes = []
    for key in ("spare_cells", "spare_odd_cells"):
        pairs = settings[key] + settings["spare_ties"]
        recipes.append(collections.Counter(zip(pairs[0::2], pairs[1::2])))
    island_size = sum(recipes[0].values())

    failures = []

    def check(condition, text):
        print(("pass  " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    # Spares by island, function cells by centre
    islands = collections.defaultdict(dict)
    function_centers = []
    unknown = 0
    for name, component in components.items():
        master = cells.get(component["master"])
        match = re.match(r"spare_(\d+)_(.+)$", name)
        if match:
            islands[int(match.group(1))][match.group(2)] = name
            continue
        if master is None:
            if component["master"].startswith("sg13g2_"):
                unknown += 1
            continue
        if master["class"] != "CORE" and not master["class"].startswith("CORE TIE"):
            continue
        width, height = master["size"]
        function_centers.append((component["x"] / units + width / 2, component["y"] / units + height / 2))
    if unknown:
        raise CannotRun("%d standard cells have no LEF view" % unknown)
    if not function_centers or not islands:
        check(False, "%d islands and %d function cells found" % (len(islands), len(function_centers)))
        return failures

    # Recipe of each island
    incomplete = []
    centers = []
    for index in sorted(islands):
        members = islands[index]
        found = collections.Counter()
        boxes = []
        for kind_name, inst in members.items():
            kind = re.sub(r"_\d+$", "", kind_name) if not kind_name.startswith("tie_") else kind_name
            found[(kind, components[inst]["master"])] += 1
            width, height = cells[components[inst]["master"]]["size"]
            x = components[inst]["x"] / units
            y = components[inst]["y"] / units
            boxes.append((x, y, x + width, y + height))
        if found != recipes[index % 2] or any(components[inst]["status"] != "FIXED" for inst in members.values()):
            incomplete.append(index)
        centers.append(((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                        (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2))
    spare_count = sum(len(members) for members in islands.values())
    print("FIGURE islands %d" % len(islands))
    print("FIGURE spare_cells %d" % spare_count)
    for kind, count in sorted(collections.Counter(
            re.sub(r"_\d+$", "", kind) for members in islands.values() for kind in members).items()):
        print("FIGURE spare_%s %d" % (kind, count))
    check(not incomplete, "every island fixed and complete with its %d cells (%d not: %s)"
          % (island_size, len(incomplete), " ".join(map(str, incomplete[:10]))))

    # Distance from every function cell to the nearest island centre
    points = np.array(function_centers)
    sites = np.array(centers)
    worst = farthest(points, sites)
    print("FIGURE function_cells %d" % len(points))
    print("FIGURE farthest_cell_um %.1f" % worst)
    check(worst <= radius, "every function cell within %.0f um of an island centre (farthest %.1f um)" % (radius, worst))

    share = spare_count / len(points)
    print("FIGURE spare_share_percent %.2f" % (100 * share))
    check(share_low <= share <= share_high, "spare share %.2f%%, within %.1f%% to %.1f%%"
          % (100 * share, 100 * share_low, 100 * share_high))

    # Connections
    faults = []
    for index in sorted(islands):
        high = "spare_%d_high" % index
        low = "spare_%d_low" % index
        for kind_name, inst in islands[index].items():
            master = cells[components[inst]["master"]]
            for pin, view in master["pins"].items():
                if view["use"] in ("POWER", "GROUND"):
                    continue
                net = netlist.net_of.get((inst, pin))
                where = "%s/%s" % (inst, pin)

                # A used spare keeps its clock leaf and chain place, so only those pins are judged
                if inst in used and pin not in ("Q", "CLK", "SCE", "SCD"):
                    continue
                if view["direction"] == "OUTPUT":
                    if kind_name in ("tie_high", "tie_low"):
                        if net != (high if kind_name == "tie_high" else low):
                            faults.append("%s drives %s" % (where, net))
                    elif pin == "Q":
                        readers = netlist.readers(net) if net else []
                        if not any(reader[1] == "SCD" or reader[1].startswith("scan_out")
                                   or reader[1].startswith("scan_in") for reader in readers):
                            faults.append("%s is on no chain" % where)
                    elif net and len(nets[net]["terms"]) > 1:
                        faults.append("%s is not open" % where)
                    continue
                if pin == "CLK":
                    if not net or nets[net]["use"] != "CLOCK":
                        faults.append("%s is on %s, no clock net" % (where, net))
                elif pin == "SCE":
                    if not net or netlist.source(net) != ("PIN", "scan_en"):
                        faults.append("%s is not on the scan enable" % where)
                elif pin == "SCD":
                    source = netlist.source(net) if net else None
                    if source is None or not (source[1] == "Q" and netlist.is_scan_flop(source[0])
                                              or source[0] == "PIN" and source[1].startswith("scan_in")
                                              or source[1].startswith("scan_out")):
                        faults.append("%s is on no chain" % where)
                elif pin == "RESET_B":
                    if net != high:
                        faults.append("%s is on %s" % (where, net))
                elif net != low:
                    faults.append("%s is on %s" % (where, net))
        for net, tie in ((high, "spare_%d_tie_high" % index), (low, "spare_%d_tie_low" % index)):
            if net in nets and tie not in used:
                strangers = [term for term in nets[net]["terms"]
                             if not re.match(r"spare_%d_" % index, term[0])]
                if strangers:
                    faults.append("%s reaches %s" % (net, " ".join("/".join(term) for term in strangers[:3])))
    for fault in faults[:20]:
        print("      %s" % fault)
    check(not faults, "spare inputs tied, outputs open but for Q, clock and scan pins joined%s (%d faults)"
          % (", used spares aside" if used else "", len(faults)))
    if not used:
        return failures

    # Used spares
    spare_of = {inst: (index, re.sub(r"_\d+$", "", kind_name))
                for index, members in islands.items() for kind_name, inst in members.items()}
    faults = []
    taken = collections.Counter()
    for inst in used:
        if inst not in spare_of:
            faults.append("%s is no spare of this layout" % inst)
            continue
        index, kind = spare_of[inst]
        taken[(index, kind)] += 1
        ties = ("spare_%d_high" % index, "spare_%d_low" % index)
        joins = {}
        for pin, view in cells[components[inst]["master"]]["pins"].items():
            net = netlist.net_of.get((inst, pin))
            if view["use"] in ("POWER", "GROUND") or pin in ("CLK", "SCE", "SCD", "Q"):
                continue
            if view["direction"] == "OUTPUT":
                if kind.startswith("tie_") and net and any(
                        not term[0].startswith("spare_%d_" % index) for term in nets[net]["terms"]):
                    joins[pin] = net
                continue
            if net is None:
                faults.append("%s/%s is on no net" % (inst, pin))
            elif net not in ties:
                joins[pin] = net

        # Only D marks a flop as joined, because with D on the low tie it loads 0 whatever RESET_B does
        joined = "D" in joins if kind == "flop" else bool(joins)
        if joined:
            print("      %-22s island %-4d %-9s %s" % (inst, index, kind,
                                                     ", ".join("%s on %s" % item for item in sorted(joins.items()))))
        else:
            faults.append("%s is listed as used but still tied" % inst)
    for fault in faults[:20]:
        print("      %s" % fault)
    print("FIGURE spare_used %d" % sum(taken.values()))

    left = {}
    for index, kind in spare_of.values():
        left.setdefault(kind, collections.Counter())[index] += 1
    for (index, kind), count in taken.items():
        left[kind][index] -= count
    for kind in sorted(left):
        print("FIGURE spare_left_%s %d" % (kind, sum(left[kind].values())))
    check(not faults, "every used spare joined, a flip-flop by D and a gate by an input off its island's ties"
          " (%d faults)" % len(faults))

    # Reach of the spares left, kind by kind
    for kind in sorted(left):
        holding = [centers[position] for position, index in enumerate(sorted(islands)) if left[kind][index] > 0]
        if holding:
            print("FIGURE reach_left_%s_um %.1f" % (kind, farthest(points, np.array(holding))))
        else:
            print("FIGURE reach_left_%s_um none" % kind)
    return failures


if __name__ == "__main__":
    try:
        failed = main()
    except (CannotRun, OSError) as error:
        print(error)
        print("FAIL")
        sys.exit(2)
    print("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)
