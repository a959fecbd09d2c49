#!/usr/bin/env bash
# ------------------------------------------------------------------
# test_cases.sh   the mask comparison on its small good and bad inputs
# ------------------------------------------------------------------
#
# Writes the GDS pairs of tests/cases/masks/make_cases.py and a few broken
# inputs to BUILD_DIR (build/tests/masks/cases), runs compare_masks.py on
# each and passes only if every case ends with its expected exit status:
# 0 for a metal-only change, 1 for a change elsewhere, 2 for an input that
# cannot be read.

set -uo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD_DIR=${BUILD_DIR:-$ROOT/build/tests/masks/cases}
KIT_TECH=${KIT_TECH:-/opt/orfs/flow/platforms/ihp-sg13g2/sg13g2.lyt}
KLAYOUT_PYTHON=${KLAYOUT_PYTHON:-${PYTHON_EXE:-python3}}

PINNED=()
[ -n "${CPUS:-}" ] && PINNED=(taskset -c "$CPUS")

cd "$ROOT" || { echo "no repository root"; echo FAIL; exit 2; }
rm -rf "$BUILD_DIR" && mkdir -p "$BUILD_DIR" || { echo "cannot make $BUILD_DIR"; echo FAIL; exit 2; }
"${PINNED[@]}" "$KLAYOUT_PYTHON" tests/cases/masks/make_cases.py "$BUILD_DIR" \
  || { echo "cannot write the cases"; echo FAIL; exit 2; }

# Broken inputs: a text file read as GDS, a technology file whose layer
# properties file is missing, and one whose properties name no metal
printf 'not a GDS file\n' > "$BUILD_DIR/text.gds"
printf '<technology><name>x</name><layer-properties_file>none.lyp</layer-properties_file></technology>\n' \
  > "$BUILD_DIR/no_lyp.lyt"
printf '<technology><name>x</name><layer-properties_file>one.lyp</layer-properties_file></technology>\n' \
  > "$BUILD_DIR/one_layer.lyt"
printf '<layer-properties><properties><name>Activ.drawing</name><source>1/0</source></properties></layer-properties>\n' \
  > "$BUILD_DIR/one.lyp"

{
  grep -v '^#' "$BUILD_DIR/cases.txt"
  echo "missing_file 2 new file that does not exist"
  echo "text_file 2 new file that is not GDS"
  echo "no_top 2 top cell that neither file has"
  echo "no_layer_properties 2 technology file whose layer properties file is missing"
  echo "no_metal_names 2 layer properties that name no metal"
  echo "no_technology 2 technology file that does not exist"
} > "$BUILD_DIR/all_cases.txt"

wrong=0
while read -r name expected change; do
  new="$BUILD_DIR/$name.gds"
  options=(--tech "$KIT_TECH")
  case $name in
    missing_file) new="$BUILD_DIR/missing.gds" ;;
    text_file) new="$BUILD_DIR/text.gds" ;;
    no_top) new="$BUILD_DIR/same.gds"; options+=(--top no_such_cell) ;;
    no_layer_properties) new="$BUILD_DIR/same.gds"; options=(--tech "$BUILD_DIR/no_lyp.lyt") ;;
    no_metal_names) new="$BUILD_DIR/same.gds"; options=(--tech "$BUILD_DIR/one_layer.lyt") ;;
    no_technology) new="$BUILD_DIR/same.gds"; options=(--tech "$BUILD_DIR/missing.lyt") ;;
  esac
  "${PINNED[@]}" "$KLAYOUT_PYTHON" tests/masks/compare_masks.py "$BUILD_DIR/base.gds" "$new" "${options[@]}" \
    < /dev/null > "$BUILD_DIR/$name.txt" 2>&1
  status=$?
  verdict=ok
  [ "$status" = "$expected" ] || { verdict=WRONG; wrong=$((wrong + 1)); }
  echo "$name: exit $status, expected $expected, $verdict ($change)"
  grep -E '^(mask layers that differ|labels that differ|differ outside|cannot run)' "$BUILD_DIR/$name.txt" \
    | sed 's/^/    /'
done < "$BUILD_DIR/all_cases.txt"

echo "FIGURE mask_cases_wrong $wrong"
if [ "$wrong" = 0 ]; then echo PASS; else echo FAIL; exit 1; fi
