#!/usr/bin/env python3
# RTL copy with one register's reset lost

import json
import re
import sys
from pathlib import Path

# Usage: xcheck_lose_reset.py DESIGN.json RTL_FILE REGISTER OUT_DIR
# Every source of the design is copied to OUT_DIR, and the first non-blocking assignment to REGISTER in RTL_FILE is
# dropped. In the reset style of this RTL that is the register's reset value, or the reset rank's sample of its pin.
# OUT_DIR/files.f lists the copies in the design's order.
design, changed, register, out = sys.argv[1:5]
out = Path(out)
out.mkdir(parents=True, exist_ok=True)
files = json.loads(Path(design).read_text())["files"]
if changed not in files:
    sys.exit(f"{changed} is not a source of {design}")

assignment = re.compile(rf"^\s*{re.escape(register)}\s*<=.*;\s*$")
copies = []
for source in files:
    lines = Path(source).read_text().splitlines(keepends=True)
    if source == changed:
        hits = [number for number, line in enumerate(lines) if assignment.match(line)]
        if not hits:
            sys.exit(f"{changed} has no assignment to {register}")
        print(f"{changed}:{hits[0] + 1}: dropped '{lines[hits[0]].strip()}'")
        del lines[hits[0]]
        lines.insert(0, f"// Copy of {changed} without the reset of {register}, "
                        f"written by tests/cases/xcheck_lose_reset.py\n")
    copy = out / Path(source).name
    copy.write_text("".join(lines))
    copies.append(str(copy))

(out / "files.f").write_text("\n".join(copies) + "\n")
print(f"wrote {len(copies)} sources to {out}")
