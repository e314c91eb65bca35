#!/usr/bin/env python3
# =============================================================================
# cells.py  Kit cell models prepared for Icarus
# =============================================================================

import os
import re
import sys
from pathlib import Path

# The kit's models hold specify blocks that Icarus rejects (ifnone on an edge
# path), and their function reads the delayed_* nets that only $setuphold
# drives. The blocks are removed and each delayed net is tied to its pin.
# Only RVT models ship, so LVT and SLVT copies are made by renaming.

FLAVOURS = ["R", "L", "SL"]


def prepare(text):
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
    out = []
    for line in text.splitlines():
        out.append(line)
        found = re.match(r"\s*wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", line)
        if found:
            for name in re.split(r"\s*,\s*", found[1]):
                pin = name[len("delayed_"):]
                if "__" not in pin:
                    out.append(f"\tassign {name} = {pin};")
    return "\n".join(out) + "\n"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cells.py OUTPUT.v")
    folder = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/verilog/stdcell"
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v"))
    if len(sources) < 5:
        sys.exit(f"cells.py: kit cell models not found in {folder}")

    base = "".join(prepare(path.read_text()) for path in sources)
    if "specify" in re.sub(r"//.*", "", base):
        sys.exit("cells.py: a specify block survived")

    with open(sys.argv[1], "w") as out:
        for flavour in FLAVOURS:
            out.write(base.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ").replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}("))
    print(f"cells.py: {len(sources)} files, {base.count('endmodule')} cells in each of {len(FLAVOURS)} flavours")


if __name__ == "__main__":
    main()
