# ------------------------------------------------------------------
# spacing.py   TopMetal2 spacing of wide parallel lines
# ------------------------------------------------------------------

import sys

LAYER = "TopMetal2"
WIDE = 5.0
RUN = 50.0
SPACE = 5.0


def main():
    shapes_path = sys.argv[1]
    boxes = []
    for line in open(shapes_path):
        words = line.split()
        if words[0] in ("WIRE", "PIN") and words[2] == LAYER:
            boxes.append((words[1], tuple(float(word) for word in words[3:7])))
    if not boxes:
        cannot_run(f"no {LAYER} shape in {shapes_path}")

    # Boxes of one net that touch or overlap are one shape, so only
    # separate boxes are compared. The sweep along x keeps the pairs to
    # those within the spacing of each other.
    boxes.sort(key=lambda item: item[1][0])
    worst = None
    violations = []
    for index, (net, a) in enumerate(boxes):
        for other_net, b in boxes[index + 1:]:
            if b[0] - a[2] >= SPACE:
                break
            gap_x = max(a[0], b[0]) - min(a[2], b[2])
            gap_y = max(a[1], b[1]) - min(a[3], b[3])
            if gap_x <= 0 and gap_y <= 0:
                continue
            if gap_x > 0 and gap_y > 0:
                continue
            if min(a[2] - a[0], a[3] - a[1]) <= WIDE and min(b[2] - b[0], b[3] - b[1]) <= WIDE:
                continue
            space, run = (gap_x, -gap_y) if gap_x > 0 else (gap_y, -gap_x)
            if run <= RUN:
                continue
            if worst is None or space < worst[0]:
                worst = (space, run, net, a, other_net, b)
            if space < SPACE:
                violations.append((space, run, net, a, other_net, b))

    print(f"FIGURE tm2_violations {len(violations)}")
    if worst:
        space, run, net, a, other_net, b = worst
        print(f"FIGURE tm2_min_space_um {space:.3f}")
        print(f"  closest: {net} {a} and {other_net} {b}, {run:.1f} um side by side")
    for space, run, net, a, other_net, b in sorted(violations)[:10]:
        print(f"  {space:.3f} um over {run:.1f} um: {net} {a} and {other_net} {b}")
    sys.exit(1 if violations else 0)


def cannot_run(message):
    print(f"cannot run: {message}")
    sys.exit(2)


# An input that cannot be read exits with 2, a limit that is broken with 1
try:
    main()
except (OSError, ValueError, KeyError, IndexError) as error:
    cannot_run(error)
