"""Bad copies of a DEF for the spare check: one cluster removed, or one spare
flop's clock pin moved onto its cluster's tie-low net."""

import re
import sys

source, kind, number, out = sys.argv[1:5]
text = open(source).read()
head, rest = text.split("\nCOMPONENTS", 1)
components, rest = rest.split("END COMPONENTS", 1)

if kind == "cluster":
    prefix = f"spare_{number}_"
    kept = []
    skip = False
    for line in components.split("\n"):
        if re.match(rf"\s*-\s+{prefix}", line):
            skip = True
        if not skip:
            kept.append(line)
        if skip and line.rstrip().endswith(";"):
            skip = False
    components = "\n".join(kept)
    rest = re.sub(rf"\(\s*{prefix}\S+\s+\S+\s*\)", "", rest)
    rest = re.sub(rf"\n\s*-\s+{prefix}(high|low)\b.*?;\n", "\n", rest, flags=re.S)
elif kind == "clock":
    flop = f"spare_{number}_flop"
    rest = re.sub(rf"\(\s*{flop}\s+CLK\s*\)", "", rest)
    rest = re.sub(rf"(\n\s*-\s+spare_{number}_low\b)", rf"\1 ( {flop} CLK )", rest)
else:
    sys.exit(f"unknown kind {kind}")

new = head + "\nCOMPONENTS" + components + "END COMPONENTS" + rest
if new == text:
    sys.exit(f"no spare_{number}_ cell changed in {source}")
open(out, "w").write(new)
