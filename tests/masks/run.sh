#!/usr/bin/env bash
# The mask list on small layouts: one that adds an M2 wire and a via onto
# M1 must list M1 and M2 as the only changed layers, and one with a cell
# moved must fail as no metal-only change.
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${MASKS_OUT:-build/masks_test}
rm -rf "$out" && mkdir -p "$out"
"$PYTHON_EXE" tests/masks/layouts.py "$out" || { echo "MASKS FAIL: the test layouts were not written"; exit 1; }

status=0
"$PYTHON_EXE" scripts/mask_list.py --gds "$out/metal.gds" --against "$out/base.gds" \
  --layers build/kit/asap7/KLayout/asap7.lyp --out "$out/metal.tsv" > "$out/metal.log" 2>&1 || status=1
grep -h "^MASKS" "$out/metal.log"
changed=$(awk -F'\t' '$4 == "changed" { print $3 }' "$out/metal.tsv" 2>/dev/null | tr '\n' ' ')
if [ $status -ne 0 ] || [ "$changed" != "M1 drawing M2 drawing " ]; then
  echo "MASKS FAIL: the metal change lists '$changed', not M1 and M2 alone"
  exit 1
fi

"$PYTHON_EXE" scripts/mask_list.py --gds "$out/moved.gds" --against "$out/base.gds" \
  --layers build/kit/asap7/KLayout/asap7.lyp --out "$out/moved.tsv" > "$out/moved.log" 2>&1 && status=1
grep -h "^MASKS" "$out/moved.log"
if [ $status -ne 0 ] || ! grep -q "^MASKS FAIL: the cell instances differ" "$out/moved.log"; then
  echo "MASKS FAIL: the layout with a moved cell passed"
  exit 1
fi
echo "MASKS PASS: M1 and M2 alone changed in the metal change, and the moved cell fails"
