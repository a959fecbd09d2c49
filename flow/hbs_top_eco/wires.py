# ------------------------------------------------------------------
# wires.py   routed wiring of the touched nets, as plain records
# ------------------------------------------------------------------

# Each net of the fix's route comes out as lines of a record that the
# layout script writes into its own database:
#   net NAME          path LAYER [TAPER | TAPERRULE RULE]
#   point X Y [EXT]   via NAME      rect DX0 DY0 DX1 DY1

import re
import sys


def main():
    def_path, record_path, freed_path, output_path = sys.argv[1:5]
    routed = set()
    with open(record_path) as handle:
        for line in handle:
            kind, _, name = line.rstrip("\n").partition(" ")
            if kind == "route":
                routed.add(name)
    with open(freed_path) as handle:
        routed.update(line.strip() for line in handle if line.strip())

    records = []
    found = set()
    single = set()
    section = False
    entry = []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            entry.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            name = text.split()[1]
            if name not in routed:
                continue
            # A net left with its driver alone, such as a revision tie that
            # no longer drives its bit, has nothing to route
            header = text.split("+")[0]
            if len(re.findall(r"\(\s*\S+\s+\S+\s*\)", header)) < 2:
                single.add(name)
                continue
            if "+ ROUTED" not in text:
                continue
            found.add(name)
            records.append(f"net {name}")
            wiring = text[text.index("+ ROUTED") + len("+ ROUTED"):].rstrip().rstrip(";")
            for part in re.split(r"\bNEW\b", wiring):
                tokens = re.findall(r"\(|\)|[^\s()]+", part)
                layer = tokens.pop(0)
                rule = []
                if tokens[0] == "TAPER":
                    rule = [tokens.pop(0)]
                elif tokens[0] == "TAPERRULE":
                    rule = [tokens.pop(0), tokens.pop(0)]
                records.append(" ".join(["path", layer] + rule))
                while tokens:
                    token = tokens.pop(0)
                    if token == "(":
                        values = []
                        while tokens[0] != ")":
                            values.append(tokens.pop(0))
                        tokens.pop(0)
                        records.append(" ".join(["point"] + values))
                    elif token == "RECT":
                        tokens.pop(0)
                        values = []
                        while tokens[0] != ")":
                            values.append(tokens.pop(0))
                        tokens.pop(0)
                        records.append(" ".join(["rect"] + values))
                    elif token in ("MASK", "VIRTUAL", "STYLE"):
                        sys.exit(f"wires: {token} in the wiring of {name} is not handled")
                    else:
                        records.append(f"via {token}")

    with open(output_path, "w") as handle:
        handle.write("\n".join(records) + "\n")
    unrouted = sorted(routed - found - single)
    print(f"wires: {len(found)} nets routed, {len(single)} with one pin left unrouted")
    if unrouted:
        sys.exit(f"wires: {len(unrouted)} nets to route have no wiring: {' '.join(unrouted[:10])}")


main()
