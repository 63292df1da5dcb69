#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.52
ASPECT = 1.3

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
# M4 carries the macro pins: 48 nm pitch, so 2.16 um keeps rows and M4 tracks in step
Y_GRID = 2.160
# eight sites and nine M5 tracks
X_GRID = 0.432
CORE_MARGIN = 2.160

TAG_MASTER = "fakeram7_2048x39"
DEFER_MASTER = "fakeram7_128x64"
PLRU_MASTER = "fakeregfile_128x64"
TAG_WAYS = 8

# The replacement register files face each other across the spine with a pin
# on every third M4 track. The east one is set one M4 track higher, so that
# no track ends in pins from both sides, and half an M5 pitch east, so that
# its pins fall between M5 tracks as those of the west one do. With its pins
# under one M5 track, the router stacked access vias on that track and left
# 330 shorts and spacing faults there.
M4_PITCH = 0.048
M5_PITCH = 0.048

# keep-out around every macro, and the stock tap rule's reach
HALO_X = 1.080
HALO_Y = 1.080
SOUTH_STRIP = 17.0
# The deferred-queue SRAMs bring about 200 pins to one 22 um edge inside the
# dense pending-table logic, and global routing overflowed horizontally at
# that edge, so the placer is kept this far off the pin side.
DEFER_PIN_CLEARANCE = 4.320

# routing supply in a channel: vertical layers, pitch in um and the share
# left after a quarter of the tracks is kept spare and the power straps take
# theirs; the global router keeps less spare on M5 and M7, so this is a margin
VERTICAL_LAYERS = {"M3": (0.036, 0.75), "M5": (0.048, 0.75 * (1 - 0.192 / 5.4)), "M7": (0.064, 0.75)}

# cells a channel must hold
HOLD_BUFFERS_PER_INPUT = 5
REPEATER_SPACING = 60.0
BUFFER_AREA = 0.27 * 0.27
REPEATER_AREA = 0.378 * 0.27
CHANNEL_FILL = 0.5
# width kept for growth after scan, the clock tree and repair
CHANNEL_MARGIN = 1.5

# the crossings between clk and dfi_clk run in the spine: command and
# completion data, two Gray pointers each way and the reset handshakes
SPINE_NETS = 72 + 32 + 4 * 5 + 8

WAY_PATTERN = r"way(?:\\?\[|_)?([0-7])"


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        klass = None
        pins = {}
        direction = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, klass, pins = words[1], None, {}
            elif name and words[0] == "CLASS" and klass is None and pin is None:
                klass = words[1]
            elif name and words[0] == "SIZE":
                width, height = float(words[1]), float(words[3])
                macros[name] = {"width": width, "height": height, "class": klass, "pins": pins}
            elif name and words[0] == "PIN":
                pin, direction = words[1], None
            elif pin and words[0] == "DIRECTION":
                direction = words[1]
            elif pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                direction = "SUPPLY"
            elif pin and words[:2] == ["END", pin]:
                pins[pin] = direction
                pin = None
            elif name and words[:2] == ["END", name]:
                macros[name]["class"] = klass
                name = None
    return macros


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(#;](.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(2)
        cells = []
        for statement in body.split(";"):
            statement = statement.strip()
            head = re.match(r"([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, flags=re.S)
            if not head:
                continue
            master = head.group(1)
            if master in ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"):
                continue
            cells.append((master, head.group(2).lstrip("\\")))
        modules[name] = cells
    return modules


def flatten(modules, top, macros):
    counts = {}
    names = {}
    unknown = set()

    def walk(module, prefix):
        for master, instance in modules[module]:
            if master in modules:
                walk(master, prefix + instance + "/")
            elif master in macros:
                counts[master] = counts.get(master, 0) + 1
                names.setdefault(master, []).append(prefix + instance)
            else:
                unknown.add(master)

    if top not in modules:
        sys.exit(f"floorplan: module {top} not found in the netlist")
    walk(top, "")
    if unknown:
        sys.exit("floorplan: cells without a LEF view: " + " ".join(sorted(unknown)))
    return counts, names


def channel_width(nets, cell_area, height):
    tracks_per_um = sum(share / pitch for pitch, share in VERTICAL_LAYERS.values())
    route = nets / tracks_per_um
    place = cell_area / CHANNEL_FILL / height
    return route, place, snap_up(max(route, place) * CHANNEL_MARGIN + 2 * HALO_X, X_GRID)


def read_frozen(path):
    text = Path(path).read_text()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = tuple(int(v) / dbu for v in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups())
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
    if not rows:
        sys.exit(f"floorplan: no rows in {path}")
    core = (min(int(r[0]) for r in rows) / dbu, min(int(r[1]) for r in rows) / dbu,
            max(int(r[0]) + int(r[2]) * int(r[3]) for r in rows) / dbu,
            max(int(r[1]) for r in rows) / dbu + ROW_HEIGHT)
    pins = []
    for name, body in re.findall(r"^\s*- (\S+) \+ NET \S+(.*?);\s*$", text, re.S | re.M):
        if "+ SPECIAL" in body:
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ", body + " ")
        if not shape or not place:
            sys.exit(f"floorplan: pin {name} in {path} has no shape placed north")
        layer, x1, y1, x2, y2 = shape.groups()
        x = (int(place.group(1)) + (int(x1) + int(x2)) / 2) / dbu
        y = (int(place.group(2)) + (int(y1) + int(y2)) / 2) / dbu
        pins.append((name, layer, x, y))
    return {"die": die, "core": tuple(round(v, 3) for v in core), "pins": pins}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="rac_slice")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--frozen", help="DEF whose outline and pins are kept")
    args = parser.parse_args()

    macros = read_lef_macros(args.lef)
    modules = read_netlist(args.netlist)
    counts, names = flatten(modules, args.top, macros)

    block_masters = [m for m in counts if macros[m]["class"] == "BLOCK"]
    cell_area = sum(counts[m] * macros[m]["width"] * macros[m]["height"] for m in counts if m not in block_masters)
    macro_area = sum(counts[m] * macros[m]["width"] * macros[m]["height"] for m in block_masters)
    expected = {TAG_MASTER: TAG_WAYS, DEFER_MASTER: 2, PLRU_MASTER: 2}
    for master, number in expected.items():
        if counts.get(master, 0) != number:
            sys.exit(f"floorplan: {counts.get(master, 0)} instances of {master}, expected {number}")
    if set(block_masters) != set(expected):
        sys.exit("floorplan: unplanned macros: " + " ".join(sorted(set(block_masters) - set(expected))))
    ways = {}
    for name in names[TAG_MASTER]:
        found = re.findall(WAY_PATTERN, name)
        if len(found) != 1:
            sys.exit(f"floorplan: no single way index in {name}")
        ways[int(found[0])] = name
    if sorted(ways) != list(range(TAG_WAYS)):
        sys.exit("floorplan: tag SRAM way indexes are " + " ".join(map(str, sorted(ways))))

    # outline, from the netlist or kept from a release
    if args.frozen:
        frozen = read_frozen(args.frozen)
        width = round(frozen["core"][2] - frozen["core"][0], 3)
        height = round(frozen["core"][3] - frozen["core"][1], 3)
        margins = (round(frozen["die"][2] - width, 3), round(frozen["die"][3] - height, 3))
        if frozen["core"][:2] != (CORE_MARGIN, CORE_MARGIN) or frozen["die"][:2] != (0, 0) or margins != (2 * CORE_MARGIN,) * 2:
            sys.exit(f"floorplan: {args.frozen} has die {frozen['die']} and core {frozen['core']}, not a core margin of {CORE_MARGIN}")
    else:
        core_area = (cell_area + macro_area) / UTILIZATION
        width = snap_up(math.sqrt(core_area / ASPECT), X_GRID)
        height = snap_up(width * ASPECT, Y_GRID)
    utilization = (cell_area + macro_area) / (width * height)

    # channels
    tag = macros[TAG_MASTER]
    signal_pins = [p for p, d in tag["pins"].items() if d in ("INPUT", "OUTPUT")]
    inputs = [p for p in tag["pins"] if tag["pins"][p] == "INPUT"]
    outputs = [p for p in tag["pins"] if tag["pins"][p] == "OUTPUT"]
    pair_nets = 2 * len(signal_pins)
    pair_cells = 2 * (len(inputs) * HOLD_BUFFERS_PER_INPUT * BUFFER_AREA
                      + len(outputs) * math.ceil(tag["height"] / REPEATER_SPACING) * REPEATER_AREA)
    pair_route, pair_place, pair_channel = channel_width(pair_nets, pair_cells, tag["height"])
    spine_cells = SPINE_NETS * math.ceil(tag["height"] / REPEATER_SPACING) * REPEATER_AREA
    spine_route, spine_place, spine_channel = channel_width(SPINE_NETS, spine_cells, tag["height"])

    band_x = [snap_up(tag["width"], X_GRID)] * TAG_WAYS
    band_width = sum(band_x) + 4 * pair_channel + spine_channel
    spare = width - band_width
    if spare < 2 * X_GRID:
        sys.exit(f"floorplan: band needs {band_width:.2f} um of {width:.2f}")
    west_column = snap_down(spare / 2, X_GRID)
    east_column = spare - west_column

    # macro origins, relative to the core's lower left corner
    band_y = snap_up(SOUTH_STRIP, Y_GRID)
    band_top = band_y + tag["height"]
    x = west_column
    placements = []
    for pair in range(4):
        left, right = 2 * pair, 2 * pair + 1
        placements.append((left, x, "MY"))
        x += band_x[left] + pair_channel
        placements.append((right, x, "R0"))
        x += band_x[right]
        if pair == 1:
            spine_x = x
            x += spine_channel
    if band_top + 2 * HALO_Y > height:
        sys.exit("floorplan: band reaches the north edge")

    plru = macros[PLRU_MASTER]
    plru_y = snap_up(band_top + HALO_Y, Y_GRID)
    plru_x = [snap_down(spine_x - plru["width"], X_GRID), snap_up(spine_x + spine_channel, X_GRID)]

    # the deferred queue flanks the pending table, pins facing it
    defer = macros[DEFER_MASTER]
    north_middle = (band_top + height) / 2
    pending_width = snap_up(math.sqrt(cell_area * 0.25 / UTILIZATION), X_GRID)
    defer_x = [snap_down(width / 2 - pending_width / 2 - defer["width"], X_GRID), snap_up(width / 2 + pending_width / 2, X_GRID)]
    defer_y = max(snap_down(north_middle - defer["height"] / 2, Y_GRID), snap_up(plru_y + plru["height"] + 2 * HALO_Y, Y_GRID))
    if defer_y + defer["height"] + HALO_Y > height:
        sys.exit("floorplan: no room for the deferred queue north of the band")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    die = (0, 0, width + 2 * CORE_MARGIN, height + 2 * CORE_MARGIN)
    core = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + width, CORE_MARGIN + height)
    (out / "floorplan.mk").write_text(
        "# written by flow/floorplan.py\n"
        f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in die)}\n"
        f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n"
        f"export MACRO_ROWS_HALO_X = {HALO_X:.3f}\n"
        f"export MACRO_ROWS_HALO_Y = {HALO_Y:.3f}\n")

    ox, oy = CORE_MARGIN, CORE_MARGIN
    lines = ["# written by flow/floorplan.py from " + Path(args.netlist).name, ""]
    lines += ["set block [ord::get_db_block]", "set dbu [$block getDbUnitsPerMicron]", ""]
    lines += [
        "proc place_fixed {inst x y orient} {",
        "  set dbu [[ord::get_db_block] getDbUnitsPerMicron]",
        "  $inst setOrient $orient",
        "  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]",
        "  $inst setPlacementStatus FIRM",
        "}",
        "",
        "proc keep_out {x1 y1 x2 y2} {",
        "  set dbu [[ord::get_db_block] getDbUnitsPerMicron]",
        "  odb::dbBlockage_create [ord::get_db_block] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \\",
        "    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]",
        "}",
        "",
        "proc macros_of {master} {",
        "  set found {}",
        "  foreach inst [[ord::get_db_block] getInsts] {",
        "    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }",
        "  }",
        "  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]",
        "}",
        "",
        "# tag SRAMs by way index, read from the instance name",
        "set tag_ways [dict create]",
        f"foreach inst [macros_of {TAG_MASTER}] {{",
        f"  if {{![regexp {{{WAY_PATTERN}}} [$inst getName] -> way]}} {{",
        "    utl::error FLW 901 \"no way index in [$inst getName]\"",
        "  }",
        "  dict set tag_ways $way $inst",
        "}",
        f"if {{[lsort -integer [dict keys $tag_ways]] ne {{{' '.join(map(str, range(TAG_WAYS)))}}}}} {{",
        "  utl::error FLW 902 \"tag SRAM ways found: [dict keys $tag_ways]\"",
        "}",
        "",
    ]
    lines.append("# band of four facing pairs, spine between ways 3 and 4")
    for way, xpos, orient in placements:
        lines.append(f"place_fixed [dict get $tag_ways {way}] {ox + xpos:.3f} {oy + band_y:.3f} {orient}")
    lines.append("")
    lines.append("# keep-outs, and hard blockages where pinless edges meet")
    for way, xpos, orient in placements:
        x1, y1 = ox + xpos, oy + band_y
        lines.append(f"keep_out {x1 - HALO_X:.3f} {y1 - HALO_Y:.3f} {x1 + tag['width'] + HALO_X:.3f} {y1 + tag['height'] + HALO_Y:.3f}")
    for pair in range(3):
        if pair == 1:
            continue
        _, right_x, _ = placements[2 * pair + 1]
        _, left_x, _ = placements[2 * pair + 2]
        lines.append(f"keep_out {ox + right_x + tag['width']:.3f} {oy + band_y - HALO_Y:.3f} {ox + left_x:.3f} {oy + band_top + HALO_Y:.3f}")
    lines.append("")
    lines.append("# replacement register files above the spine, pins facing it")
    lines.append(f"set plru [macros_of {PLRU_MASTER}]")
    for index, (xpos, orient) in enumerate(zip(plru_x, ("MY", "R0"))):
        xpos += index * M5_PITCH / 2
        ypos = plru_y + index * M4_PITCH
        lines.append(f"place_fixed [lindex $plru {index}] {ox + xpos:.3f} {oy + ypos:.3f} {orient}")
        lines.append(f"keep_out {ox + xpos - HALO_X:.3f} {oy + ypos - HALO_Y:.3f} {ox + xpos + plru['width'] + HALO_X:.3f} {oy + ypos + plru['height'] + HALO_Y:.3f}")
    lines.append("")
    lines.append("# deferred-queue SRAMs either side of the pending table")
    lines.append(f"set defer [macros_of {DEFER_MASTER}]")
    for index, (xpos, orient) in enumerate(zip(defer_x, ("MY", "R0"))):
        lines.append(f"place_fixed [lindex $defer {index}] {ox + xpos:.3f} {oy + defer_y:.3f} {orient}")
        lines.append(f"keep_out {ox + xpos - HALO_X:.3f} {oy + defer_y - HALO_Y:.3f} {ox + xpos + defer['width'] + HALO_X:.3f} {oy + defer_y + defer['height'] + HALO_Y:.3f}")
        # the end caps stand just outside the halo, so the clearance starts one grid step further out
        if orient == "MY":
            near, far = xpos + defer["width"] + HALO_X + X_GRID, xpos + defer["width"] + DEFER_PIN_CLEARANCE
        else:
            near, far = xpos - HALO_X - X_GRID, xpos - DEFER_PIN_CLEARANCE
        lines.append(f"keep_out {ox + min(near, far):.3f} {oy + defer_y - HALO_Y:.3f} {ox + max(near, far):.3f} {oy + defer_y + defer['height'] + HALO_Y:.3f}")
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")

    # pin sides; the clock pin is in the middle of the north edge and APB west of it
    die_w, die_h = die[2], die[3]
    middle = die_w / 2
    spine_middle = ox + spine_x + spine_channel / 2
    pins = [
        "# written by flow/floorplan.py",
        "set_io_pin_constraint -region left:* -pin_names [get_ports ha_*]",
        "set_io_pin_constraint -region right:* -pin_names [get_ports ll_*]",
        f"set_io_pin_constraint -region bottom:{spine_middle - 60:.3f}-{spine_middle + 60:.3f} "
        "-pin_names [get_ports {dc_* dfi_clk dfi_rst_n scan_in[6] scan_out[6]}]",
        f"set_io_pin_constraint -region top:{middle - 1:.3f}-{middle + 1:.3f} -pin_names [get_ports {{clk rst_n}}]",
        f"set_io_pin_constraint -region top:0-{middle - 2:.3f} -pin_names [get_ports {{apb_* pclk presetn}}]",
        f"set_io_pin_constraint -region top:{middle + 2:.3f}-{die_w:.3f} "
        "-pin_names [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[7] "
        "scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[7]}]",
    ]
    (out / "pins.tcl").write_text("\n".join(pins) + "\n")

    # Kept pins are put back where they stood once the logic has a rough
    # placement, so that the scan chains are still stitched by location.
    placed = ["# written by flow/floorplan.py from " + (Path(args.frozen).name if args.frozen else "no kept pins")]
    for name, layer, x, y in (frozen["pins"] if args.frozen else []):
        placed.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")
    (out / "frozen_pins.tcl").write_text("\n".join(placed) + "\n")

    report = [
        f"standard cells        {cell_area:10.1f} um2",
        f"macros                {macro_area:10.1f} um2",
        f"core                  {width:.3f} x {height:.3f} um, utilization {100 * utilization:.2f}%",
        f"pair channel          {pair_nets} nets need {pair_route:.2f} um, {pair_cells:.1f} um2 of buffers need {pair_place:.2f} um: {pair_channel:.3f} um",
        f"spine channel         {SPINE_NETS} nets need {spine_route:.2f} um, {spine_cells:.1f} um2 of repeaters need {spine_place:.2f} um: {spine_channel:.3f} um",
        f"logic columns         west {west_column:.3f} um, east {east_column:.3f} um",
        f"south strip           {band_y:.3f} um, band top at {band_top:.3f} um, north region {height - band_top:.3f} um",
    ]
    (out / "floorplan.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
