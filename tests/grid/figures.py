# ------------------------------------------------------------------
# figures.py   table of the grid figures per rail
# ------------------------------------------------------------------

import sys

RAILS = ("VDD", "VSS")
KINDS = ("strap", "via", "tap")

# Figure, name in the run's log, and whether the limit applies
DROPS = (
    ("drop, top", "ir_drop_top", False),
    ("drop, cluster", "ir_drop_cluster", False),
    ("drop, sum of both levels", "ir_drop_sum", True),
    ("drop, merged grid at the taps", "ir_drop_merged", True),
)
DENSITIES = ([(f"{kind}, {grid}", grid, kind) for grid in ("top", "cluster", "merged") for kind in KINDS]
             + [(f"{kind}, merged, in the clusters", "merged_blocks", kind) for kind in ("strap", "via")])


def main():
    log, run, scale, drop_limit = sys.argv[1:5]
    density_limits = dict(zip(("top", "cluster", "merged"), (100 * float(value) for value in sys.argv[5:8])))
    density_limits["merged_blocks"] = density_limits["cluster"]
    output = sys.argv[8]
    scale, drop_limit = float(scale), float(drop_limit)
    values, sources = {}, {}
    for line in open(log):
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            values[words[1]] = float(words[2])
        elif len(words) > 2 and words[0] == "SOURCE":
            sources[words[1]] = " ".join(words[2:])

    # run, rail, figure, at the workload power, at SCALE times it, limit, note
    rows = []
    missing = []

    def take(name):
        if name not in values:
            missing.append(name)
            return None
        return values[name]

    for level in ("top", "cluster"):
        if f"power_{level}" not in sources:
            missing.append(f"power_{level} source")
    for rail in RAILS:
        for level in ("top", "cluster"):
            rows.append((run, rail, f"power, {level} (mW)", take(f"power_{level}_mw"),
                         take(f"power_{level}_scaled_mw"), None, sources.get(f"power_{level}", "")))
        for label, name, limited in DROPS:
            rows.append((run, rail, f"{label} (%)", take(f"{name}_{rail}_pct"), take(f"{name}_{rail}_scaled_pct"),
                         drop_limit if limited else None, ""))
        for label, grid, kind in DENSITIES:
            name = f"em_{grid}_{rail}_{kind}"
            note = "cut limits per via" if kind == "via" else ""
            rows.append((run, rail, f"{label} (% of 125 C limit)", None, take(f"{name}_pct"),
                         density_limits[grid], note))
            rows.append((run, rail, f"{label} (% of 125 C limit with n 1)", None, take(f"{name}_linear_pct"),
                         70.0 if grid in ("top", "merged") else None, note))
            rows.append((run, rail, f"{label} (% of kit 105 C value)", None, take(f"{name}_kit_pct"), None, note))

    def text(value):
        return "" if value is None else f"{value:g}"

    with open(output, "w") as out:
        out.write(f"run,rail,figure,workload,x{scale:g},limit at x{scale:g},note\n")
        for row in rows:
            out.write(",".join([row[0], row[1], f'"{row[2]}"'] + [text(value) for value in row[3:6]]
                               + [f'"{row[6]}"']) + "\n")

    print(f"grid figures of run {run}, written to {output}")
    for level in ("top", "cluster"):
        print(f"  power of the {level} from the bench run {sources.get(f'power_{level}', 'that is not given')}")
    print(f"  {'rail':6}{'figure':44}{'workload':>12}{'x' + format(scale, 'g'):>12}{'limit':>10}")
    for _, rail, label, workload, scaled, limit, _ in rows:
        print(f"  {rail:6}{label:44}{text(workload):>12}{text(scaled):>12}{text(limit):>10}")
    if missing:
        print(f"figures missing from {log}: {' '.join(missing)}")
        sys.exit(2)


main()
