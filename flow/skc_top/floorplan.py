#!/usr/bin/env python3
# =============================================================================
# floorplan.py  Top outline derived from the partition abstract
# =============================================================================

import argparse
import math
import re
import sys

# -----------------------------------------------------------------------------
# LEF and netlist readers
# -----------------------------------------------------------------------------


def read_macro(lef_path, name):
    """Return the size and the pin rectangles of one macro of a LEF file."""
    size = None
    pins = {}
    macro = None
    pin = None
    layer = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != name:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and pin not in pins:
                box = [float(value) for value in words[1:5]]
                pins[pin] = (layer, box)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                break
    if size is None:
        sys.exit(f"floorplan: macro {name} not found in {lef_path}")
    return size, pins


def read_site(lef_paths, site_name):
    for path in lef_paths:
        text = open(path).read()
        match = re.search(
            r"SITE\s+" + re.escape(site_name) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
            text, re.S)
        if match:
            return float(match.group(1)), float(match.group(2))
    sys.exit(f"floorplan: site {site_name} not found")


def read_cell_areas(lef_paths):
    areas = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                areas[macro] = float(words[1]) * float(words[3])
    return areas


def read_modules(netlist_path):
    """Map each module of a hierarchical netlist to its (master, instance) list."""
    modules = {}
    module = None
    cell_line = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\(")
    for line in open(netlist_path):
        words = line.split()
        if words and words[0] == "module":
            module = re.split(r"[\s(]", line.strip()[len("module"):].strip())[0]
            modules[module] = []
        elif words and words[0] == "endmodule":
            module = None
        else:
            match = cell_line.match(line)
            if module and match and match.group(1) not in ("input", "output", "wire"):
                modules[module].append((match.group(1), match.group(2).lstrip("\\")))
    return modules


class Areas:
    """Standard-cell area below a hierarchical path such as u_kc_bcast/g_repeater[0]."""

    def __init__(self, modules, cell_areas, top):
        self.modules = modules
        self.cell_areas = cell_areas
        self.top = top
        self.unknown = set()
        self.totals = {}

    def module(self, name):
        if name not in self.totals:
            self.totals[name] = sum(self.cell(master) for master, _ in self.modules[name])
        return self.totals[name]

    def cell(self, master):
        if master in self.cell_areas:
            return self.cell_areas[master]
        if master in self.modules:
            return self.module(master)
        self.unknown.add(master)
        return 0.0

    def below(self, path):
        """Area of the instances, or generate blocks, whose names start with path."""
        first, _, rest = path.partition("/")
        total = 0.0
        for master, instance in self.modules[self.top]:
            if instance == first and rest and master in self.modules:
                total += sum(self.cell(sub_master) for sub_master, sub_instance
                             in self.modules[master] if sub_instance.startswith(rest))
            elif instance == first or (not rest and instance.startswith(first + ".")):
                total += self.cell(master)
        return total


# -----------------------------------------------------------------------------
# Grid snapping
# -----------------------------------------------------------------------------


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_near(value, grid):
    return round(value / grid) * grid


def main():
    parser = argparse.ArgumentParser(description="Derive the skc_top floorplan.")
    parser.add_argument("--part-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--west-units", required=True)
    parser.add_argument("--centre-units", default="u_ks_arb u_kc_bcast u_kc_ack u_rst_pipe")
    parser.add_argument("--repeater-units", default="u_kc_bcast u_kc_ack")
    parser.add_argument("--keyset-unit", default="g_ks_in")
    parser.add_argument("--relay-cells", default="u_ks_in/request u_ks_in/take_q u_ks_in/u_forward_gate u_ks_in/u_relay_gate")
    # Minimum widths of the spine regions. At 48 and 24 um (T5 to T7) the
    # centre held 47% and the repeaters 29 to 39% of the spine's rows in
    # synthesized cells, but after scan, the tree and the hold repair the
    # densest 10 um squares there held 65 to 71% cell area and about 23 pins
    # a square um, and most of the detailed router's last markers lay in them
    # (x = 300 to 325 um and 175 to 225 um in T7). A third more width spreads
    # those cells over a third more rows' length.
    parser.add_argument("--centre-width", type=float, default=64.0)
    parser.add_argument("--repeater-width", type=float, default=32.0)
    parser.add_argument("--keyset-width", type=float, default=24.0)
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--channel", type=float, default=8.0)
    parser.add_argument("--spine", type=float, default=12.0)
    parser.add_argument("--strip", type=float, default=4.0)
    parser.add_argument("--max-channel", type=float, default=12.0)
    parser.add_argument("--keepout-x", type=float, default=1.08)
    parser.add_argument("--keepout-y", type=float, default=0.54)
    parser.add_argument("--density", type=float, default=0.55)
    parser.add_argument("--out-mk", required=True)
    parser.add_argument("--out-tcl", required=True)
    parser.add_argument("--out-report", required=True)
    args = parser.parse_args()

    # -------------------------------------------------------------------------
    # Grids and partition size
    # -------------------------------------------------------------------------
    site_width, row = read_site(args.cell_lefs, args.site)

    # Copy origins sit on a multiple of the site and of the M3 and M5 pitches,
    # so a copy's edge pins land on the top's own tracks in every position.
    column = 0.432

    (part_width, part_height), part_pins = read_macro(args.part_lef, "skc_part")
    copy_height = snap_up(part_height, row)

    north_pins = [name for name, (layer, box) in part_pins.items()
                  if box[1] >= part_height - 0.5 and not name.startswith("VDD")
                  and not name.startswith("VSS")]
    south_pins = [name for name, (layer, box) in part_pins.items()
                  if box[3] <= 0.5 and not name.startswith("VDD")
                  and not name.startswith("VSS")]
    core_edge = [name for name in part_pins
                 if re.match(r"(lk[01]_|miss|fill)", name)]
    misplaced = sorted(set(core_edge) - set(north_pins))
    if misplaced:
        sys.exit("floorplan: core-edge pins not on the north edge of skc_part: "
                 + " ".join(misplaced[:8]))

    # -------------------------------------------------------------------------
    # Logic area by unit
    # -------------------------------------------------------------------------
    areas = Areas(read_modules(args.netlist), read_cell_areas(args.cell_lefs), "skc_top")
    west_units = args.west_units.split()
    centre_units = args.centre_units.split()
    repeater_units = args.repeater_units.split()
    west_area = sum(areas.below(unit) for unit in west_units)
    repeater_area = [sum(areas.below(f"{unit}/g_repeater[{side}]") for unit in repeater_units)
                     for side in range(2)]
    centre_area = sum(areas.below(unit) for unit in centre_units) - sum(repeater_area)
    keyset_area = [areas.below(f"{args.keyset_unit}[{core}]") for core in range(8)]
    relay_cells = args.relay_cells.split()
    relay_area = [sum(areas.below(f"{args.keyset_unit}[{core}].{cell}") for cell in relay_cells)
                  for core in range(8)]
    areas.unknown.discard("skc_part")
    if areas.unknown:
        sys.exit("floorplan: no LEF size for " + " ".join(sorted(areas.unknown)[:8]))

    # -------------------------------------------------------------------------
    # Heights: strip, south row, spine, north row, strip
    # -------------------------------------------------------------------------
    strip = snap_up(args.strip, row)
    spine = snap_down(args.spine, row)
    die_height = 2 * strip + 2 * copy_height + spine
    south_y = strip
    spine_y = south_y + copy_height
    north_y = spine_y + spine
    spine_middle = snap_near((spine_y + north_y) / 2, row)
    spine_rows = spine - 2 * args.keepout_y

    # -------------------------------------------------------------------------
    # Widths: west end, then copy and channel pairs
    # -------------------------------------------------------------------------
    # The copy pitch is snapped, so the channel takes up the remainder.
    pitch = snap_near(part_width + args.channel, column)
    channel = pitch - part_width
    usable_height = die_height - 2 * strip
    west_needed = west_area / (args.density * usable_height) + args.keepout_x
    west = snap_up(max(args.channel, west_needed), column)
    if west > args.max_channel + 1e-6:
        sys.exit(f"floorplan: west end needs {west:.3f} um, more than {args.max_channel} um")
    if channel > args.max_channel + 1e-6:
        sys.exit(f"floorplan: channel of {channel:.3f} um is wider than {args.max_channel} um")

    copy_x = [west + index * pitch for index in range(4)]
    die_width = snap_up(copy_x[3] + part_width, site_width)
    channel_middle = [west / 2] + [x - channel / 2 for x in copy_x[1:]]

    # -------------------------------------------------------------------------
    # Spine regions of the key-change loop
    # -------------------------------------------------------------------------
    # The centre lies midway between the outermost broadcast pins. Each
    # repeater serves the two columns of copies on its side and stands midway
    # between the centre and its farthest pin, so that both spine segments of
    # the broadcast have the same length.
    broadcast = [box for name, (layer, box) in part_pins.items() if name.startswith("kcb_")]
    if not broadcast:
        sys.exit("floorplan: skc_part has no kcb_ pins")
    west_pin = copy_x[0] + min(box[0] for box in broadcast)
    east_pin = copy_x[3] + max(box[2] for box in broadcast)
    centre = (west_pin + east_pin) / 2
    quarter = [(centre + west_pin) / 2, (centre + east_pin) / 2]
    leg = (east_pin - west_pin) / 4

    def span(middle, area, height, minimum):
        width = max(minimum, area / (args.density * height))
        return snap_down(middle - width / 2, site_width), snap_up(middle + width / 2, site_width)

    # Key-set registers whose channel meets the centre or a repeater are
    # placed with that region, so that no two regions overlap. The relay
    # stage of every other core stands at the quarter point on its side, so
    # that neither of its two spine legs is longer than the broadcast's.
    anchors = [("repeater0", quarter[0], args.repeater_width, repeater_area[0],
                [rf"^{unit}/g_repeater\\\[0\\\]" for unit in repeater_units]),
               ("repeater1", quarter[1], args.repeater_width, repeater_area[1],
                [rf"^{unit}/g_repeater\\\[1\\\]" for unit in repeater_units]),
               ("centre", centre, args.centre_width, centre_area,
                [rf"^{unit}/" for unit in centre_units])]
    joined = {}
    for name, middle, width, _, _ in anchors:
        for core in range(8):
            if abs(channel_middle[core % 4] - middle) < (width + args.keyset_width) / 2:
                joined[core] = name
    relay_anchor = {}
    for core in range(8):
        if core in joined:
            relay_anchor[core] = joined[core]
        else:
            relay_anchor[core] = "repeater0" if channel_middle[core % 4] < centre else "repeater1"

    def relay_patterns(core):
        return [rf"^{args.keyset_unit}\\\[{core}\\\]\.{cell}" for cell in relay_cells]

    regions = []
    for name, middle, width, area, patterns in anchors:
        for core in range(8):
            if joined.get(core) == name:
                area += keyset_area[core]
                patterns = patterns + [rf"^{args.keyset_unit}\\\[{core}\\\]\."]
            elif relay_anchor[core] == name:
                area += relay_area[core]
                patterns = relay_patterns(core) + patterns
        x0, x1 = span(middle, area, spine_rows, width)
        regions.append((name, x0, spine_y, x1, north_y, patterns, area, (x1 - x0) * spine_rows))
    for core in range(8):
        if core in joined:
            continue
        middle = channel_middle[core % 4]
        area = keyset_area[core] - relay_area[core]
        x0, x1 = span(middle, area, spine_rows / 2, args.keyset_width)
        if core % 4 == 0:
            x0, x1 = west, west + (x1 - x0)
        y0, y1 = (spine_middle, north_y) if core < 4 else (spine_y, spine_middle)
        patterns = [rf"^{args.keyset_unit}\\\[{core}\\\]\."]
        regions.append((f"keyset{core}", x0, y0, x1, y1, patterns, area,
                        (x1 - x0) * spine_rows / 2))
    regions.append(("west_end", 0, strip, west, die_height - strip,
                    [rf"^({'|'.join(west_units)})/"], west_area,
                    (west - args.keepout_x) * usable_height))

    for index, first in enumerate(regions):
        if first[6] > args.density * first[7]:
            sys.exit(f"floorplan: region {first[0]} is filled to {first[6] / first[7]:.0%}")
        for second in regions[index + 1:]:
            if (first[1] < second[3] and second[1] < first[3]
                    and first[2] < second[4] and second[2] < first[4]):
                sys.exit(f"floorplan: regions {first[0]} and {second[0]} overlap")

    # -------------------------------------------------------------------------
    # Outputs
    # -------------------------------------------------------------------------
    # The core stops one row short of the north and south die edges, so that
    # the outermost rails and their vias lie wholly inside the die.
    die = f"0 0 {die_width:.3f} {die_height:.3f}"
    core_area = f"0 {row:.3f} {die_width:.3f} {die_height - row:.3f}"
    with open(args.out_mk, "w") as out:
        out.write(f"export DIE_AREA  = {die}\n")
        out.write(f"export CORE_AREA = {core_area}\n")

    with open(args.out_tcl, "w") as out:
        out.write(f"set floorplan(die)       {{{die}}}\n")
        out.write(f"set floorplan(row)       {row}\n")
        out.write(f"set floorplan(strip)     {strip:.3f}\n")
        out.write(f"set floorplan(west)      {west:.3f}\n")
        out.write(f"set floorplan(channel)   {channel:.3f}\n")
        out.write(f"set floorplan(keepout)   {{{args.keepout_x} {args.keepout_y}}}\n")
        out.write(f"set floorplan(spine)     {{{west:.3f} {spine_y:.3f} "
                  f"{die_width:.3f} {north_y:.3f}}}\n")
        out.write(f"set floorplan(quarter)   {{{quarter[0]:.3f} {quarter[1]:.3f}}}\n")
        out.write(f"set floorplan(centre)    {centre:.3f}\n")
        for index in range(4):
            out.write(f"set floorplan(u_part{index})   {{{copy_x[index]:.3f} "
                      f"{north_y:.3f} R0}}\n")
        for index in range(4):
            out.write(f"set floorplan(u_part{index + 4})   {{{copy_x[index]:.3f} "
                      f"{south_y:.3f} MX}}\n")
        out.write("set floorplan(regions) {\n")
        for name, x0, y0, x1, y1, patterns, _, _ in regions:
            out.write(f"  {{{name:9} {x0:8.3f} {y0:8.3f} {x1:8.3f} {y1:8.3f} "
                      f"{{{' '.join('{' + pattern + '}' for pattern in patterns)}}}}}\n")
        out.write("}\n")

    with open(args.out_report, "w") as out:
        out.write(f"partition abstract       {part_width:.3f} x {part_height:.3f} um\n")
        out.write(f"copy pitch               {pitch:.3f} x {copy_height + spine:.3f} um\n")
        out.write(f"partition pins           {len(north_pins)} north, {len(south_pins)} south\n")
        out.write(f"site, row                {site_width} x {row} um\n")
        out.write(f"strip                    {strip:.3f} um ({round(strip / row)} rows)\n")
        out.write(f"spine                    {spine:.3f} um ({round(spine / row)} rows)\n")
        out.write(f"channel                  {channel:.3f} um\n")
        out.write(f"west end                 {west:.3f} um (needs {west_needed:.3f})\n")
        out.write(f"die                      {die_width:.3f} x {die_height:.3f} um "
                  f"(aspect {die_width / die_height:.2f})\n")
        out.write(f"quarter points           {quarter[0]:.3f} {quarter[1]:.3f} um\n")
        out.write(f"spine centre             {centre:.3f} um\n")
        out.write(f"broadcast leg            {leg:.3f} um\n")
        for name, x0, y0, x1, y1, _, area, usable in regions:
            out.write(f"region {name:9}         x {x0:8.3f} .. {x1:8.3f}  y {y0:8.3f} .. "
                      f"{y1:8.3f}  {area:6.1f} um2  {area / usable:4.0%}\n")
        for index in range(8):
            row_name = "north R0" if index < 4 else "south MX"
            x = copy_x[index % 4]
            y = north_y if index < 4 else south_y
            out.write(f"u_part{index} core {index}         {row_name}  "
                      f"x {x:8.3f}  y {y:8.3f}\n")


if __name__ == "__main__":
    main()
