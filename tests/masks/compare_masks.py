# ------------------------------------------------------------------
# compare_masks.py   mask layers that differ between two GDS files
# ------------------------------------------------------------------
#
# usage: compare_masks.py BASE.gds NEW.gds [--top CELL] [--tech FILE.lyt] [--report FILE]
#
# Exits with 0 when every layer that differs may differ in a metal-only
# fix, with 1 when another layer differs and with 2 when it cannot run.
# The method is given in tests/README.rst, section 15.

import argparse
import collections
import hashlib
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError as import_error:
    print(f"cannot run: {import_error}")
    print("FAIL")
    sys.exit(2)

# A metal-only fix may change these layers, in every datatype the kit names
METAL_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
                "Metal5", "TopVia1", "TopMetal1")
KIT_TECH = "/opt/orfs/flow/platforms/ihp-sg13g2/sg13g2.lyt"
PART_CELL = "__compare_masks_part__"

lines = []
report_path = None


def say(text=""):
    print(text, flush=True)
    lines.append(text)


def write_report():
    if report_path:
        os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
        with open(report_path, "w") as report:
            report.write("\n".join(lines) + "\n")


def cannot_run(message):
    say(f"cannot run: {message}")
    say("FAIL")
    try:
        write_report()
    except OSError as error:
        print(f"cannot write the report: {error}")
    sys.exit(2)


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_layer_names(tech_path):
    """(layer, datatype) -> name, from the layer properties file of the kit's technology"""
    if not os.path.isfile(tech_path):
        cannot_run(f"missing technology file {tech_path}")
    tech = db.Technology()
    tech.load(tech_path)
    properties = tech.eff_layer_properties_file()
    if not properties or not os.path.isfile(properties):
        cannot_run(f"{tech_path} names no readable layer properties file ({properties!r})")
    names = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source") or ""
        layer, _, datatype = source.split("@")[0].partition("/")
        if name and layer.strip().isdigit() and datatype.strip().isdigit():
            names[(int(layer), int(datatype))] = name
    missing = [metal for metal in METAL_LAYERS if not any(n.split(".")[0] == metal for n in names.values())]
    if missing:
        cannot_run(f"{properties} names no layer {', '.join(missing)}")
    return properties, names


def read_gds(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        cannot_run(f"missing or unreadable file {path}")
    layout = db.Layout()
    layout.read(path)
    return layout


# ------------------------------------------------------------------
# Cell identity
# ------------------------------------------------------------------

def cell_names(layout):
    return {cell.cell_index(): cell.name for cell in layout.each_cell()}


def instance_key(inst, names):
    """child name, and the instance's placement and array as exact text"""
    if inst.is_complex():
        t = inst.cplx_trans
        detail = f"{t.disp.x},{t.disp.y} a{t.angle!r} m{t.mag!r} {t.is_mirror()}"
    else:
        detail = str(inst.trans)
    if inst.is_regular_array():
        detail += f" [{inst.a} {inst.na} {inst.b} {inst.nb}]"
    elif inst.size() > 1:
        detail += " [" + " ".join(str(t) for t in inst.cell_inst.each_cplx_trans()) + "]"
    return names[inst.cell_index], detail


def summarize(cell, layers, names):
    """digest of a cell's own shapes, labels and instances; own shape counts; children with multiplicity"""
    digest = hashlib.sha256()
    counts = {}
    for key, index in layers:
        polygons, texts = [], []
        for shape in cell.shapes(index).each():
            if shape.is_text():
                texts.append((shape.text_string, str(shape.text_trans)))
            else:
                outline = shape.polygon
                polygons.append(str(outline) if outline is not None else str(shape))
        counts[key] = len(polygons)
        if polygons or texts:
            digest.update(repr((key, sorted(polygons), sorted(texts))).encode())
    insts, children = [], collections.Counter()
    for inst in cell.each_inst():
        insts.append(instance_key(inst, names))
        children[insts[-1][0]] += inst.size()
    digest.update(repr(sorted(insts)).encode())
    return digest.hexdigest(), counts, children


def summarize_layout(layout, top, keys):
    layers = [(key, layout.layer(*key)) for key in keys]
    names = cell_names(layout)
    under_top = [top.cell_index()] + list(top.called_cells())
    return {names[i]: summarize(layout.cell(i), layers, names) for i in under_top}


def flat_counts(cells, name, memo):
    """shapes per layer of a cell with everything below it"""
    if name not in memo:
        _, counts, children = cells[name]
        total = collections.Counter(counts)
        for child, times in children.items():
            for key, count in flat_counts(cells, child, memo).items():
                total[key] += count * times
        memo[name] = total
    return memo[name]


# ------------------------------------------------------------------
# XOR of the cells that differ
# ------------------------------------------------------------------

class Comparison:
    """the cells under the top of both files, compared by name"""

    def __init__(self, base, new, top_name, keys):
        self.layouts = (base, new)
        self.tops = (base.cell(top_name), new.cell(top_name))
        self.cells = tuple(summarize_layout(layout, top, keys) for layout, top in zip(self.layouts, self.tops))
        self.memo = {}
        self.parts = {}

    def identical(self, name):
        """equal own content in both files, and so for every cell below it"""
        if name not in self.memo:
            base, new = self.cells
            self.memo[name] = (name in base and name in new and base[name][0] == new[name][0]
                               and all(self.identical(child) for child in base[name][2]))
        return self.memo[name]

    def split(self, name):
        """a cell that differs: in each file a cell with its own shapes and every instance not common to
        both files, and the placements of its common instances of cells that differ"""
        if name not in self.parts:
            sides = []
            for layout in self.layouts:
                names = cell_names(layout)
                sides.append((layout.cell(name), names,
                              collections.Counter(instance_key(inst, names) for inst in layout.cell(name).each_inst())))
            common = sides[0][2] & sides[1][2]
            parts, below = [], []
            for side, (cell, names, _) in enumerate(sides):
                part = cell.layout().create_cell(PART_CELL + name)
                part.copy_shapes(cell)
                left = collections.Counter(common)
                for inst in cell.each_inst():
                    key = instance_key(inst, names)
                    if left[key] <= 0:
                        part.insert(inst.cell_inst)
                        continue
                    left[key] -= 1
                    if side == 0 and not self.identical(key[0]):
                        below.append((key[0], list(inst.cell_inst.each_cplx_trans())))
                parts.append(part)
            self.parts[name] = (parts, below)
        return self.parts[name]

    def candidate(self, name, key, memo):
        """region of one layer, in the cell's coordinates, outside which the cell's flat geometry is
        equal in both files, and the labels that differ (signed counts by string and position)"""
        if name not in memo:
            (part_a, part_b), below = self.split(name)
            ia, ib = (layout.layer(*key) for layout in self.layouts)
            region = db.Region(part_a.begin_shapes_rec(ia)) ^ db.Region(part_b.begin_shapes_rec(ib))
            labels = collections.Counter(label_keys(part_a, ia))
            labels.subtract(label_keys(part_b, ib))
            for child, placements in below:
                child_region, child_labels = self.candidate(child, key, memo)
                for t in placements:
                    if not child_region.is_empty():
                        region += child_region.transformed(t)
                    for (text, x, y), count in child_labels.items():
                        point = t * db.Point(x, y)
                        labels[(text, point.x, point.y)] += count
            memo[name] = (region.merged(), {label: n for label, n in labels.items() if n})
        return memo[name]

    def xor(self, key):
        """exact XOR of one layer over the whole top: polygons, area in um2, labels that differ"""
        region, labels = self.candidate(self.tops[0].name, key, {})
        if not region.is_empty():
            # The files can only differ inside the candidate region: XOR the
            # full flat geometry of both files there.
            flat = [db.Region(db.RecursiveShapeIterator(layout, top, layout.layer(*key), region, True))
                    for layout, top in zip(self.layouts, self.tops)]
            region = (flat[0] ^ flat[1]) & region
        return region.count(), region.area() * self.layouts[0].dbu ** 2, sum(abs(n) for n in labels.values())


def label_keys(cell, layer):
    return [(t.string, t.trans.disp.x, t.trans.disp.y) for t in db.Texts(cell.begin_shapes_rec(layer)).each()]


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def open_inputs(args):
    base, new = read_gds(args.base), read_gds(args.new)
    if base.dbu != new.dbu:
        cannot_run(f"database units differ: {base.dbu} um against {new.dbu} um")
    tops = [cell.name for cell in base.top_cells()]
    top_name = args.top or (tops[0] if len(tops) == 1 else None)
    if top_name is None:
        cannot_run(f"{args.base} has {len(tops)} top cells ({' '.join(tops[:5])}), name one with --top")
    for path, layout in ((args.base, base), (args.new, new)):
        if layout.cell(top_name) is None:
            cannot_run(f"no cell {top_name} in {path}")
        others = [cell.name for cell in layout.top_cells() if cell.name != top_name]
        if others:
            say(f"  {path}: top cells outside {top_name} not compared: {' '.join(others[:5])}")
    return base, new, top_name


def main():
    parser = argparse.ArgumentParser(description="mask layers that differ between two GDS files")
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("--top", help="top cell, by default the only top cell of BASE")
    parser.add_argument("--tech", default=os.environ.get("KIT_TECH", KIT_TECH), help="kit's technology file (.lyt)")
    parser.add_argument("--report", help="also write the report to this file")
    args = parser.parse_args()
    global report_path
    report_path = args.report
    start = time.time()

    properties, names = read_layer_names(args.tech)
    allowed = {key for key, name in names.items() if name.split(".")[0] in METAL_LAYERS}
    say(f"layer names from {properties}, {len(names)} layer/datatype pairs")
    say(f"may differ: {', '.join(METAL_LAYERS)} ({len(allowed)} named pairs)")
    say(f"base {args.base}")
    say(f"new  {args.new}")
    base, new, top_name = open_inputs(args)
    keys = sorted({(info.layer, info.datatype) for layout in (base, new) for info in layout.layer_infos()})
    say(f"top {top_name}, {len(keys)} layer/datatype pairs in the files, read in {time.time() - start:.0f} s")

    # A cell whose own shapes, labels and instances are equal in both files,
    # and whose children are all such cells, is identical with everything
    # below it and needs no XOR.
    comparison = Comparison(base, new, top_name, keys)
    base_cells, new_cells = comparison.cells
    common = sorted(set(base_cells) & set(new_cells))
    differing = [name for name in common if base_cells[name][0] != new_cells[name][0]]
    identical = [name for name in common if comparison.identical(name)]
    say(f"cells under the top: {len(base_cells)} in base, {len(new_cells)} in new, {len(common)} in both")
    say(f"cells with equal own shapes, labels and instances: {len(common) - len(differing)}")
    say(f"cells identical with everything below them (no XOR inside): {len(identical)}")
    for side, only in (("base", set(base_cells) - set(new_cells)), ("new", set(new_cells) - set(base_cells))):
        if only:
            say(f"  only in {side}: {len(only)} cells, {' '.join(sorted(only)[:8])}")
    if differing:
        say(f"  cells with own differences: {len(differing)}, {' '.join(differing[:8])}")
    say(f"identity checked in {time.time() - start:.0f} s")

    if comparison.identical(top_name):
        say(f"{top_name} is identical with everything below it: no layer differs, no XOR needed")
        results = {key: (0, 0.0, 0) for key in keys}
    else:
        results = {key: comparison.xor(key) for key in keys}
        for name, ((part_a, part_b), below) in comparison.parts.items():
            say(f"  {name} differs: own shapes and the instances not in both files ({part_a.child_instances()} "
                f"in base, {part_b.child_instances()} in new) XORed flat, "
                f"{len(below)} common instances of differing cells compared inside")
        say(f"XOR done in {time.time() - start:.0f} s")

    base_counts = flat_counts(base_cells, top_name, {})
    new_counts = flat_counts(new_cells, top_name, {})
    say()
    say(f"{'layer':<8} {'name':<22} {'shapes base':>12} {'shapes new':>12} {'XOR polygons':>12} "
        f"{'XOR area um2':>14} {'labels':>7}  {'may differ':<10} result")
    failed, differ_masks, differ_labels = [], [], []
    for key in keys:
        polygons, area, labels = results[key]
        name = names.get(key, "unmapped")
        where = f"{name} ({key[0]}/{key[1]})"
        may = key in allowed
        if polygons:
            differ_masks.append(where)
        if labels:
            differ_labels.append(where)
        bad = (polygons or labels) and not may
        if bad:
            failed.append(where + " " + " and ".join(w for w, n in (("shapes", polygons), ("labels", labels)) if n))
        result = "same" if not (polygons or labels) else ("DIFFERS, NOT ALLOWED" if bad else "differs")
        say(f"{key[0]:>3}/{key[1]:<4} {name:<22} {base_counts[key]:>12} {new_counts[key]:>12} {polygons:>12} "
            f"{area:>14.4f} {labels:>7}  {'yes' if may else 'no':<10} {result}")
    say()
    say(f"mask layers that differ: {', '.join(differ_masks) or 'none'}")
    say(f"labels that differ: {', '.join(differ_labels) or 'none'}")
    if failed:
        say(f"differ outside Metal1 to TopMetal1 and their vias: {', '.join(failed)}")
    say(f"FIGURE mask_cells_identical {len(identical)}")
    say(f"FIGURE mask_layers_differing {len(differ_masks)}")
    say(f"FIGURE mask_layers_not_allowed {len(failed)}")
    say(f"FIGURE mask_compare_seconds {time.time() - start:.0f}")
    say("FAIL" if failed else "PASS")
    write_report()
    sys.exit(1 if failed else 0)


# Any error, in reading or comparing, exits with 2: a check that cannot run never passes
try:
    main()
except SystemExit:
    raise
except Exception as error:
    cannot_run(f"{type(error).__name__}: {error}")
