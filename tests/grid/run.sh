#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh   drop, current density and geometry of the power grids
# ------------------------------------------------------------------

set -uo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD_DIR=${BUILD_DIR:-$ROOT/build/tests/grid}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
BUILD_ROOT=${BUILD_ROOT:-build}
TOP_BUILD=${TOP_BUILD:-$BUILD_ROOT/hbs_top}
CLUSTER_SIGNOFF=${CLUSTER_SIGNOFF:-$BUILD_ROOT/signoff/hbs_cluster}
TOP_SIGNOFF=${TOP_SIGNOFF:-$BUILD_ROOT/signoff/hbs_top}
TOP_DEF=${TOP_DEF:-$TOP_BUILD/11_final.def}
TOP_CONFIG=${TOP_CONFIG:-signoff/hbs_top.toml}
CLUSTER_CONFIG=${CLUSTER_CONFIG:-signoff/hbs_cluster.toml}
OPENROAD=${OPENROAD:-openroad}
KLAYOUT_PYTHON=${KLAYOUT_PYTHON:-${PYTHON_EXE:-python3}}
RUN_NAME=${RUN_NAME:-unnamed}

# CPUS pins every tool run to those processors, as in the Makefile
PINNED=()
[ -n "${CPUS:-}" ] && PINNED=(taskset -c "$CPUS")

# Limits hold at SCALE times the workload power
SCALE=1.25
DROP_LIMIT=2.0
# Share of the 125 C current limit (n = 2) allowed on every strap, via and
# tap: the specification's 70% in the cluster, and 35% at the top, which is
# also held to 70% of the limit with n = 1. In the merged grid the
# clusters' own shapes keep the cluster's limit.
declare -A DENSITY_LIMIT=([cluster]=0.70 [top]=0.35 [merged]=0.35)
declare -A LINEAR_LIMIT=([cluster]= [top]=0.70 [merged]=0.70)
SUPPLY_VOLTS=1.08

cd "$ROOT" || { echo "no repository root"; echo FAIL; exit 2; }
mkdir -p "$BUILD_DIR" || { echo "cannot make $BUILD_DIR"; echo FAIL; exit 2; }
command -v "$OPENROAD" > /dev/null || { echo "no $OPENROAD"; echo FAIL; exit 2; }

# Every figure line is kept for the table at the end
FIGURES=$BUILD_DIR/figures.log
: > "$FIGURES"

PLATFORM=$FLOW_HOME/platforms/ihp-sg13g2
TECH_LEF=$PLATFORM/lef/sg13g2_tech.lef
CELL_LEF=$PLATFORM/lef/sg13g2_stdcell.lef
SRAM_LEF=$PLATFORM/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
CLUSTER_LEF=$BUILD_ROOT/hbs_cluster/views/hbs_cluster.lef

# A part that cannot run is reported and the others go on. The script
# then exits with 2, and with 1 if a part that ran failed.
verdict=PASS
missing=0
cannot_run() {
  echo "cannot run: $1"
  missing=1
}

# Verdict of a check of the top's shapes from its exit status
judge() {
  case $1 in
    0) ;;
    1) verdict=FAIL ;;
    *) cannot_run "$2 of $TOP_DEF did not finish" ;;
  esac
}

declare -A SIGNOFF=([cluster]=$CLUSTER_SIGNOFF [top]=$TOP_SIGNOFF)
declare -A CONFIG=([cluster]=$CLUSTER_CONFIG [top]=$TOP_CONFIG)
declare -A LAYOUT=([cluster]=$BUILD_ROOT/hbs_cluster/11_final.def [top]=$TOP_BUILD/11_final.def)
declare -A CURRENT
for level in cluster top; do
  folder=${SIGNOFF[$level]}
  if [ ! -f "$folder/report.json" ]; then
    cannot_run "no sign-off report $folder/report.json"
  elif ! reason=$(python3 tests/signoff_current.py "$folder" "${CONFIG[$level]}" "${LAYOUT[$level]}"); then
    cannot_run "$reason"
  else
    CURRENT[$level]=1
  fi
done

# ------------------------------------------------------------------
# Workload power and static drop of both levels
# ------------------------------------------------------------------

# Sign-off analyses the grid at the workload power alone. A static
# analysis is linear, so its drops are multiplied by SCALE.
echo "workload power and static drop, each level and their sum"
if [ -n "${CURRENT[cluster]:-}" ] && [ -n "${CURRENT[top]:-}" ]; then
  python3 - "$CLUSTER_SIGNOFF/report.json" "$TOP_SIGNOFF/report.json" "$SCALE" "$DROP_LIMIT" <<'PYTHON' | tee -a "$FIGURES"
import json, re, sys
cluster, top = sys.argv[1], sys.argv[2]
scale, limit = float(sys.argv[3]), float(sys.argv[4])
drops = {}
for level, path in (("cluster", cluster), ("top", top)):
    checks = json.load(open(path))["checks"]
    power = checks.get("power")
    if not power or power["status"] not in ("pass", "fail") or "power_mw" not in power["figures"]:
        print(f"cannot run: the {level} report has no finished power check")
        sys.exit(2)
    watts = power["figures"]["power_mw"]["value"]
    total = [item["text"] for item in power["items"] if item["name"] == "total"]
    if not total or " mW on the run " not in total[0]:
        print(f"cannot run: the {level} power check names no run")
        sys.exit(2)
    print(f"SOURCE power_{level} {total[0].split(' mW on the run ', 1)[1]}")
    print(f"FIGURE power_{level}_mw {watts:.2f}")
    print(f"FIGURE power_{level}_scaled_mw {scale * watts:.2f}")
    check = checks.get("ir")
    if not check or check["status"] not in ("pass", "fail"):
        print(f"cannot run: the {level} report has no finished ir check")
        sys.exit(2)
    for note in check["notes"]:
        print(f"  {level}: {note}")
    for item in check["items"]:
        if item["name"].startswith("drop/"):
            net = item["name"].split("/", 1)[1]
            drops.setdefault(net, {})[level] = float(re.match(r"\s*([0-9.eE+-]+) %", item["text"]).group(1))
if set(drops) != {"VDD", "VSS"}:
    print(f"cannot run: the reports give drops of {', '.join(sorted(drops)) or 'no net'}, not of VDD and VSS")
    sys.exit(2)
failed = False
for net, levels in sorted(drops.items()):
    if set(levels) != {"cluster", "top"}:
        print(f"{net} has a drop at one level only")
        failed = True
        continue
    levels["sum"] = levels["cluster"] + levels["top"]
    for level in ("top", "cluster", "sum"):
        print(f"FIGURE ir_drop_{level}_{net}_pct {levels[level]:.4f}")
        print(f"FIGURE ir_drop_{level}_{net}_scaled_pct {scale * levels[level]:.4f}")
    if scale * levels["sum"] > limit:
        print(f"{net} drops {scale * levels['sum']:.4f}% over both levels at {scale} times the power, more than {limit}%")
        failed = True
sys.exit(1 if failed else 0)
PYTHON
  case $? in
    0) ;;
    1) verdict=FAIL ;;
    *) cannot_run "the power and drop reports could not be read" ;;
  esac
else
  cannot_run "the drop sum needs a current sign-off run of both levels"
fi

# ------------------------------------------------------------------
# Current density on straps, vias and taps
# ------------------------------------------------------------------

# Sign-off's currents are at the workload power and are multiplied by SCALE
for level in cluster top; do
  [ -n "${CURRENT[$level]:-}" ] || continue
  folder=${SIGNOFF[$level]}
  echo "current density, $level"
  macro_lef=$SRAM_LEF
  [ "$level" = top ] && macro_lef="$SRAM_LEF $CLUSTER_LEF"
  shapes=$BUILD_DIR/${level}_shapes.txt
  TECH_LEF=$TECH_LEF CELL_LEF=$CELL_LEF MACRO_LEF=$macro_lef \
  LAYOUT_DEF=$folder/layout/final.def OUTPUT=$shapes \
    "${PINNED[@]}" "$OPENROAD" -no_init -no_splash -exit \
    tests/grid/supply_shapes.tcl > "$BUILD_DIR/${level}_shapes.log" 2>&1
  if [ $? -ne 0 ] || [ ! -s "$shapes" ]; then
    cannot_run "no supply shapes from $folder/layout/final.def, see $BUILD_DIR/${level}_shapes.log"
    continue
  fi
  for net in VDD VSS; do
    if [ ! -f "$folder/ir/$net.current.csv" ]; then
      cannot_run "missing file $folder/ir/$net.current.csv"
      continue
    fi
    python3 tests/grid/density.py "$TECH_LEF" "$shapes" "$folder/ir/$net.current.csv" \
      "$net" "$level" "${DENSITY_LIMIT[$level]}" "$SCALE" ${LINEAR_LIMIT[$level]} | tee -a "$FIGURES"
    case $? in
      0) ;;
      1) verdict=FAIL ;;
      *) cannot_run "density of $level $net did not finish" ;;
    esac
  done
done

# ------------------------------------------------------------------
# Merged grid
# ------------------------------------------------------------------

# The top's layout with the four clusters' grids and cells in place of
# their abstracts, fed only at the ten taps, so that current from the
# north taps to the south half crosses the clusters' own straps. It is
# analysed at SCALE times the workload power, and its drop at the
# workload power is the scaled one divided by SCALE.
echo "merged grid of the top and the clusters"
if [ -n "${CURRENT[cluster]:-}" ] && [ -n "${CURRENT[top]:-}" ]; then
  merged=$BUILD_DIR/merged
  mkdir -p "$merged"
  if ! python3 tests/grid/merge_levels.py "$TOP_SIGNOFF/layout/final.def" \
         "$CLUSTER_SIGNOFF/layout/final.def" hbs_cluster "$merged/merged.def"; then
    cannot_run "the levels' layouts could not be merged"
  elif ! TECH_LEF=$TECH_LEF CELL_LEF=$CELL_LEF MACRO_LEF=$SRAM_LEF LAYOUT_DEF=$merged/merged.def \
         TOP_POWER=$TOP_SIGNOFF/power/instances.tsv CLUSTER_POWER=$CLUSTER_SIGNOFF/power/instances.tsv \
         SCALE=$SCALE VOLTS=$SUPPLY_VOLTS OUTPUT=$merged "${PINNED[@]}" "$OPENROAD" -no_init -no_splash -exit \
         tests/grid/merged_grid.tcl > "$merged/analysis.log" 2>&1 \
       || [ ! -s "$merged/VDD.current.csv" ] || [ ! -s "$merged/VSS.current.csv" ]; then
    cannot_run "the merged analysis did not finish, see $merged/analysis.log"
  elif ! TECH_LEF=$TECH_LEF CELL_LEF=$CELL_LEF MACRO_LEF=$SRAM_LEF LAYOUT_DEF=$merged/merged.def \
         OUTPUT=$merged/shapes.txt "${PINNED[@]}" "$OPENROAD" -no_init -no_splash -exit \
         tests/grid/supply_shapes.tcl > "$merged/shapes.log" 2>&1 || [ ! -s "$merged/shapes.txt" ]; then
    cannot_run "no supply shapes from $merged/merged.def, see $merged/shapes.log"
  else
    grep "power counted" "$merged/analysis.log"

    # Outlines of the clusters, whose own shapes keep the cluster's limit
    python3 - "$TOP_SIGNOFF/layout/final.def" "$CLUSTER_LEF" > "$merged/blocks.txt" <<'PYTHON'
import re, sys
top, lef = open(sys.argv[1]).read(), open(sys.argv[2]).read()
width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).groups())
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", top).group(1))
for x, y, orient in re.findall(r"\s- \S+ hbs_cluster .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", top):
    if orient not in ("N", "FN", "S", "FS"):
        sys.exit(f"cluster turned {orient}")
    print(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
PYTHON
    [ -s "$merged/blocks.txt" ] || cannot_run "no cluster outline in $TOP_SIGNOFF/layout/final.def"
    for net in VDD VSS; do
      python3 - "$merged/$net.voltage.csv" "$net" "$SUPPLY_VOLTS" "$SCALE" "$DROP_LIMIT" <<'PYTHON' | tee -a "$FIGURES"
import csv, sys
path, net = sys.argv[1], sys.argv[2]
volts, scale, limit = (float(value) for value in sys.argv[3:6])
values = [float(row[5]) for row in list(csv.reader(open(path)))[1:]]
if not values:
    print(f"cannot run: no node in {path}")
    sys.exit(2)
drop = 100 * (volts - min(values) if net == "VDD" else max(values)) / volts
print(f"FIGURE ir_drop_merged_{net}_pct {drop / scale:.4f}")
print(f"FIGURE ir_drop_merged_{net}_scaled_pct {drop:.4f}")
if drop > limit:
    print(f"merged {net} drops {drop:.4f}% at {scale} times the power, more than {limit}%")
    sys.exit(1)
PYTHON
      case $? in
        0) ;;
        1) verdict=FAIL ;;
        *) cannot_run "the merged $net voltages could not be read" ;;
      esac
      python3 tests/grid/density.py "$TECH_LEF" "$merged/shapes.txt" "$merged/$net.current.csv" \
        "$net" merged "${DENSITY_LIMIT[merged]}" 1 "${LINEAR_LIMIT[merged]}" \
        "$merged/blocks.txt" "${DENSITY_LIMIT[cluster]}" | tee -a "$FIGURES"
      case $? in
        0) ;;
        1) verdict=FAIL ;;
        *) cannot_run "density of the merged $net did not finish" ;;
      esac
    done
  fi
else
  cannot_run "the merged grid needs a current sign-off run of both levels"
fi

# ------------------------------------------------------------------
# Top grid geometry
# ------------------------------------------------------------------

echo "supply shapes of $TOP_DEF"
shapes=$BUILD_DIR/top_shapes.txt
rm -f "$shapes"
if [ ! -f "$TOP_DEF" ]; then
  cannot_run "missing file $TOP_DEF"
elif ! TECH_LEF=$TECH_LEF CELL_LEF=$CELL_LEF MACRO_LEF="$SRAM_LEF $CLUSTER_LEF" \
       LAYOUT_DEF=$TOP_DEF OUTPUT=$shapes "${PINNED[@]}" "$OPENROAD" -no_init -no_splash -exit \
       tests/grid/supply_shapes.tcl > "$BUILD_DIR/top_shapes.log" 2>&1 || [ ! -s "$shapes" ]; then
  cannot_run "no shapes from $TOP_DEF, see $BUILD_DIR/top_shapes.log"
else
  echo "TopMetal2 spacing"
  python3 tests/grid/spacing.py "$shapes"
  judge $? spacing

  echo "top-metal plates"
  "$KLAYOUT_PYTHON" tests/grid/plates.py "$shapes"
  judge $? "plate search"

  echo "top metal at the die's edges"
  python3 tests/grid/edges.py "$shapes"
  judge $? "edge clearance"

  echo "supply sources of $TOP_CONFIG and $CLUSTER_CONFIG"
  python3 tests/grid/feed_points.py "$shapes" "$TOP_CONFIG" "$CLUSTER_CONFIG"
  judge $? "source check"
fi

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

python3 tests/grid/figures.py "$FIGURES" "$RUN_NAME" "$SCALE" "$DROP_LIMIT" \
  "${DENSITY_LIMIT[top]}" "${DENSITY_LIMIT[cluster]}" "${DENSITY_LIMIT[merged]}" "$BUILD_DIR/figures.csv"
[ $? -eq 0 ] || cannot_run "the table of figures is incomplete"

if [ "$missing" -ne 0 ]; then
  echo FAIL
  exit 2
fi
echo "$verdict"
[ "$verdict" = PASS ]
