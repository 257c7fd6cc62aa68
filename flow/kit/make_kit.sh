#!/usr/bin/env bash
# Usage: make_kit.sh SOURCE_PLATFORM DEST
set -euo pipefail

source_dir=$(cd "$1" && pwd)
dest=$(realpath -m "$2")
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$(dirname "$dest")"

# CONTENT STAMP
# The copy is redone only when the kit or these scripts change.
stamp=$( (cd "$source_dir" && find . \( -type f -o -type l \) -print0 | sort -z | xargs -0 sha256sum; \
          sha256sum "$here"/make_kit.sh "$here"/check_kit.py | sed 's|  .*/|  |') | sha256sum | cut -d' ' -f1)
if [[ -f $dest/.stamp && $(cat "$dest/.stamp") == "$stamp" ]]; then
    echo "kit: $dest is up to date"
    exit 0
fi

work=$dest.partial
rm -rf "$work"
mkdir -p "$work"

# COPY WITHOUT SLVT FILES
# SLVT files carry SLVT in their names (Liberty), _SL_ (LEF, GDS) or end in _SL.v (Yosys maps).
(cd "$source_dir" && find . \( -type f -o -type l \) \
    ! -name '*SLVT*' ! -name '*_SL_*' ! -name '*_SL.v' -print0) |
    (cd "$source_dir" && xargs -0 cp --dereference --parents -t "$work")

# DROP SLVT MACROS FROM SHARED LEF FILES
# The multi-bit flop LEFs hold all three flavours in one file.
for lef in "$work"/lef/*.lef; do
    if grep -q '^MACRO .*_ASAP7_75t_SL$' "$lef"; then
        awk '/^MACRO .*_ASAP7_75t_SL$/ { skip = $2 }
             !skip { print }
             skip && $1 == "END" && $2 == skip { skip = "" }' "$lef" > "$lef.new"
        mv "$lef.new" "$lef"
    fi
done

# POINT KLAYOUT AT THIS COPY
sed -i "s|<lef-files>[^<]*/lef/\([^<]*\)</lef-files>|<lef-files>$(realpath -m "$dest")/lef/\1</lef-files>|" \
    "$work"/KLayout/asap7.lyt

python3 "$here"/check_kit.py "$work" | tee "$work"/slvt_check.txt

rm -rf "$dest"
mv "$work" "$dest"
echo "$stamp" > "$dest/.stamp"
