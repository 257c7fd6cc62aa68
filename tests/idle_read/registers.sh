#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

design=$1
out=$2
models="tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/models/INVx1_ASAP7_75t_R.sv tb/models/AO22x1_ASAP7_75t_R.sv"
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")

# Flattened, before any optimization, so that every register keeps its name
TMPDIR=/tmp yosys -q -l "${out%.json}.log" \
  -p "read_slang $models $rtl --top $top; hierarchy -top $top; proc; flatten; write_json $out" > /dev/null
