#!/usr/bin/env bash
# The hand-off comparison reads flat timing's worst slacks to 0.001 ps from
# levels.tsv beside the summary, which gives them to 0.1 ps. On a
# hand-written summary of one way (hold 8.2 ps over the whole design,
# 8.236 ps in levels.tsv) the good case must give the exact figures, and
# three bad inputs must fail: no levels.tsv, a row that disagrees with the
# summary by more than its rounding, and a row of the summary missing.
set -uo pipefail
cd "$(dirname "$0")/../.."
case_dir=tests/flat_levels
out=${FLAT_LEVELS_OUT:-build/flat_levels_test}
rm -rf "$out" && mkdir -p "$out"
failed=0

read_case() {
  python3 -c 'import sys; sys.path.insert(0, "scripts"); import handoff_timing as h
try:
    rows, _, _ = h.read_flat(sys.argv[1], sys.argv[2])
except h.Failure as failure:
    print("refused:", failure); sys.exit(1)
print(" ".join(f"{name}={value:.3f}" for name, value in sorted(rows.items())))' "$1" "$2"
}

mkdir -p "$out/good" && cp $case_dir/summary.txt $case_dir/levels.tsv "$out/good/"
found=$(read_case "$out/good/summary.txt" hold)
if [ "$found" != "all=8.236 top=8.236 top > u_way0=94.170 u_way0=13.702" ]; then
  echo "FLAT LEVELS FAIL: the good case gave: $found"; failed=1
fi

bad_case() {
  local name=$1 expect=$2
  if found=$(read_case "$out/$name/summary.txt" hold); then
    echo "FLAT LEVELS FAIL: bad case $name was read: $found"; failed=1
  elif ! grep -q -- "$expect" <<<"$found"; then
    echo "FLAT LEVELS FAIL: bad case $name refused for another reason: $found"; failed=1
  else
    echo "bad case $name refused: $found"
  fi
}

mkdir -p "$out/missing" && cp $case_dir/summary.txt "$out/missing/"
bad_case missing "no .*levels.tsv"
mkdir -p "$out/disagree" && cp $case_dir/summary.txt "$out/disagree/"
sed 's/^hold\tall\t8.236$/hold\tall\t8.336/' $case_dir/levels.tsv > "$out/disagree/levels.tsv"
bad_case disagree "hold all is 8.336 ps"
mkdir -p "$out/short" && cp $case_dir/summary.txt "$out/short/"
grep -v "^hold	top > u_way0" $case_dir/levels.tsv > "$out/short/levels.tsv"
bad_case short "no hold row for top > u_way0"

if [ $failed -ne 0 ]; then
  echo "FLAT LEVELS FAIL"
  exit 1
fi
echo "FLAT LEVELS PASS: exact slacks read, and the three bad inputs refused"
