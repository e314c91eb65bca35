# =============================================================================
# kit.py  Kit files and cell classes for the checks
# =============================================================================

import gzip
import os
import re
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7"
LIBERTY = PLATFORM / "lib/NLDM"

# library group, date stamp, file ending
GROUPS = [
    ("AO",     "211120", ".lib.gz"),
    ("INVBUF", "220122", ".lib.gz"),
    ("OA",     "211120", ".lib.gz"),
    ("SEQ",    "220123", ".lib"),
    ("SIMPLE", "211120", ".lib.gz"),
]
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MACROS = ["fakeram_256x64", "fakeram7_256x32"]

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_")


def cell_libraries(corner):
    """Liberty files of every flavour at one corner (SS or FF)."""
    paths = []
    for flavour in FLAVOURS.values():
        for group, stamp, ending in GROUPS:
            paths.append(LIBERTY / f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{stamp}{ending}")
    return paths


def macro_libraries():
    return [LIBERTY / f"{name}.lib" for name in MACROS]


def missing(paths):
    return [str(path) for path in paths if not Path(path).is_file()]


def flavour_of(master):
    found = FLAVOUR.search(master)
    return found[1] if found else None


def read_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def leakage_table(paths, cells=None):
    """{cell: leakage in W}, the mean over the states that the Liberty lists."""
    table = {}
    for path in paths:
        text = read_text(path)
        unit = re.search(r'leakage_power_unit\s*:\s*"?1?\s*(\w+)"?', text)
        scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3, "W": 1.0}[unit[1]]
        starts = [(found.start(), found[1]) for found in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)]
        for index, (position, name) in enumerate(starts):
            if cells is not None and name not in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[position:end]
            total = re.search(r"cell_leakage_power\s*:\s*([-\d.eE+]+)", body)
            if total:
                table[name] = float(total[1]) * scale
                continue
            states = []
            for group in re.finditer(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", body):
                pin = re.search(r"related_pg_pin\s*:\s*\"?(\w+)", group[1])
                value = re.search(r"value\s*:\s*\"?([-\d.eE+]+)", group[1])
                if value and (pin is None or pin[1] in ("VDD", "VPWR")):
                    states.append(float(value[1]))
            if states:
                table[name] = sum(states) / len(states) * scale
    return table


def load_block(path, odb):
    """Block of a database, or of a DEF read over the kit's LEFs and any LEF beside it."""
    path = Path(path)
    if not path.is_file():
        raise FileNotFoundError(f"{path} is missing")
    db = odb.dbDatabase.create()
    if path.suffix == ".def":
        lefs = [PLATFORM / "lef/asap7_tech_1x_201209.lef"]
        lefs += [PLATFORM / f"lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in FLAVOURS]
        lefs += [PLATFORM / f"lef/{name}.lef" for name in MACROS]
        lefs += sorted(path.parent.glob(f"{path.stem}*.lef"))
        for lef in lefs:
            odb.read_lef(db, str(lef))
        odb.read_def(db.getTech(), str(path))
    else:
        odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"{path} holds no block")
    return chip.getBlock()
