# ------------------------------------------------------------------
# changes.py   cells, fill and wires of the ECO against its base
# ------------------------------------------------------------------

import collections
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|LOCKED|FIRM|COVER) "
                       r"\( (-?\d+) (-?\d+) \) (\S+)")
FILL = re.compile(r"^sg13g2_(fill|decap)_\d+$")


def read_def(path):
    """Components as name: (master, x, y, orient), nets as name: (pins, wiring)."""
    components = {}
    nets = {}
    section = None
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    cell, master, _, x, y, orient = match.groups()
                    components[cell] = (master, int(x), int(y), orient)
            elif section == "nets":
                text = line.strip()
                if text.startswith("- "):
                    name = text.split()[1]
                    nets[name] = [set(), []]
                    text = text[len(name) + 2:]
                if name is None:
                    continue
                for pin in re.findall(r"\( (\S+) (\S+) \)", text):
                    if not pin[0].lstrip("-").isdigit() and pin[0] != "*":
                        nets[name][0].add(pin)
                if "ROUTED" in text or nets[name][1]:
                    nets[name][1].append(text)
                if text.endswith(";"):
                    name = None
    return components, {net: (frozenset(pins), " ".join(wiring)) for net, (pins, wiring) in nets.items()}


def main():
    base_path, eco_path, report_path = sys.argv[1:4]
    base_cells, base_nets = read_def(base_path)
    eco_cells, eco_nets = read_def(eco_path)

    added = [cell for cell in eco_cells if cell not in base_cells]
    removed = [cell for cell in base_cells if cell not in eco_cells]
    resized = [cell for cell in eco_cells if cell in base_cells and eco_cells[cell][0] != base_cells[cell][0]]
    moved = [cell for cell in eco_cells if cell in base_cells and eco_cells[cell][1:] != base_cells[cell][1:]]

    def is_fill(cells, cell):
        return bool(FILL.match(cells[cell][0]))

    added_logic = [cell for cell in added if not is_fill(eco_cells, cell)]
    added_fill = [cell for cell in added if is_fill(eco_cells, cell)]
    removed_logic = [cell for cell in removed if not is_fill(base_cells, cell)]
    removed_fill = [cell for cell in removed if is_fill(base_cells, cell)]

    new_nets = [net for net in eco_nets if net not in base_nets]
    gone_nets = [net for net in base_nets if net not in eco_nets]
    repinned = [net for net in eco_nets if net in base_nets and eco_nets[net][0] != base_nets[net][0]]
    rewired = [net for net in eco_nets if net in base_nets and eco_nets[net][0] == base_nets[net][0]
               and eco_nets[net][1] != base_nets[net][1]]

    lines = ["Changes of the ECO'd top against its base", ""]
    rows = [
        ("cells added, fill aside", len(added_logic)),
        ("fill cells added", len(added_fill)),
        ("cells removed, fill aside", len(removed_logic)),
        ("fill cells removed", len(removed_fill)),
        ("cells resized", len(resized)),
        ("cells moved", len(moved)),
        ("nets added", len(new_nets)),
        ("nets removed", len(gone_nets)),
        ("base nets with other pins, routed again", len(repinned)),
        ("base nets routed again, same pins", len(rewired)),
    ]
    lines += [f"  {label:<42} {count:6d}" for label, count in rows]

    lines += ["", "Added cells by kind"]
    for master, count in sorted(collections.Counter(eco_cells[cell][0] for cell in added).items()):
        lines.append(f"  {master:<24} {count:6d}")

    def listing(title, names, cells):
        lines.extend(["", title])
        for name in sorted(names):
            master, x, y, orient = cells[name]
            lines.append(f"  {name:<48} {master:<18} {x / 1000:10.2f} {y / 1000:10.2f} {orient}")

    listing("Removed cells", removed, base_cells)
    listing("Added fill", added_fill, eco_cells)
    listing("Moved cells (as they stand now)", moved, eco_cells)
    listing("Resized cells (as they stand now)", resized, eco_cells)
    lines.extend(["", "Base nets routed again, same pins"] + [f"  {net}" for net in sorted(rewired)])

    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:len(rows) + 2]))
    if moved or resized or removed_logic:
        sys.exit("changes: base cells were moved, resized or removed")


main()
