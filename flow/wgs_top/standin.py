#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import re

# OUTLINES
SIZES = {"wgs_bank": (180.0, 163.59), "wgs_resv": (91.0, 163.59)}

# LAYERS AND GRID
SIGNAL_LAYER = "M5"
PIN_WIDTH = 0.024
PIN_DEPTH = 0.384
TRACK_PITCH = 0.048
TRACK_OFFSET = 0.012
EDGE_KEEPOUT = 2.0
SUPPLY_LAYER = "M6"
SUPPLY_WIDTH = 0.288
SUPPLY_SPACING = 0.096
SUPPLY_PITCH = 5.4
SUPPLY_OFFSET = 0.513
CORE_MARGIN = 1.08

# CORNERS
# Times are in ps and loads in fF, as in the platform's Liberty. The numbers stand for an input register
# behind a short buffer chain and an output register driving the pin, after the top's tree is balanced.
CORNERS = {
    "ss": {"voltage": 0.63, "temperature": 100, "setup": 60.0, "hold": 12.0, "clk_q": 140.0,
           "ps_per_ff": 2.2, "slew": 18.0, "slew_per_ff": 3.0},
    "ff": {"voltage": 0.77, "temperature": 25, "setup": 30.0, "hold": 8.0, "clk_q": 75.0,
           "ps_per_ff": 1.2, "slew": 10.0, "slew_per_ff": 1.6},
}
INPUT_CAP = 0.6
CLOCK_CAP = 1.5
LOAD_INDEX = (1.0, 40.0)
SLEW_INDEX = (10.0, 80.0)


def write_if_changed(path, text):
    # An unchanged view keeps its date, so that an RTL edit inside a partition does not restart the top.
    path = pathlib.Path(path)
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def read_ports(rtl, module):
    text = re.sub(r"//.*", "", pathlib.Path(rtl).read_text())
    body = re.search(r"\bmodule\s+%s\b(.*?)\);" % module, text, re.S)
    if not body:
        raise SystemExit(f"{rtl}: module {module} not found")
    ports = []
    pattern = r"\b(input|output)\s+(?:wire|logic|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)"
    for direction, msb, lsb, name in re.findall(pattern, body.group(1)):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports.append((name, direction, width))
    return ports


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


def matching(names, *patterns):
    return sorted((n for n in names if any(fnmatch.fnmatchcase(n, p) for p in patterns)), key=natural)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def half(names, which):
    middle = len(names) // 2
    return names[:middle] if which == 0 else names[middle:]


# EDGE PLANS
# The same edges and groups as the partitions' own pin scripts, so that the top's floorplan holds
# when the real abstracts arrive. The clock is at the centre of the north edge.
def bank_plan(names):
    lanes = sorted(matching(names, "wr_data*"), key=lambda n: (int(natural(n)[-2]) % 256, natural(n)))
    records = matching(names, "rd_data*")
    control = matching(names, "wr_valid*", "wr_node*", "rcmd_*", "cfg_*")
    return {
        "south": half(lanes, 0) + control + half(lanes, 1),
        "north_west": half(records, 0) + matching(names, "rd_valid", "rd_batch*", "wr_credit*")
        + matching(names, "rst_n", "scan_in*"),
        "north_east": matching(names, "scan_en", "test_mode", "scan_out*") + matching(names, "rel_*")
        + half(records, 1),
    }


def resv_plan(names):
    def reports(bank):
        ours = [f"rel_valid[{bank}]", f"rel_done[{bank}]", f"rel_overflow[{bank}]"]
        for bit in range(6 * bank, 6 * bank + 6):
            ours += [f"rel_node[{bit}]", f"rel_overflow_node[{bit}]"]
        return ours

    return {
        "south": reports(0) + reports(1) + matching(names, "cmt_*") + matching(names, "rcmd_*")
        + reports(2) + reports(3),
        "north_west": matching(names, "req_*", "grant_*", "cpl_*", "credit_*")
        + matching(names, "rst_n", "scan_in*"),
        "north_east": matching(names, "scan_en", "test_mode", "scan_out*")
        + matching(names, "desc_*", "cfg_*"),
    }


PLANS = {"wgs_bank": bank_plan, "wgs_resv": resv_plan}


def spread(count, low, high):
    # Pins go on M5 tracks, at the centres of equal slots between low and high.
    slot = (high - low) / count
    if slot < 2 * TRACK_PITCH:
        raise SystemExit(f"{count} pins do not fit between {low} and {high}")
    return [TRACK_OFFSET + TRACK_PITCH * round((low + (index + 0.5) * slot - TRACK_OFFSET) / TRACK_PITCH)
            for index in range(count)]


def place(module, ports):
    width, height = SIZES[module]
    names = [bit for name, direction, size in ports for bit in bits(name, size)]
    directions = {bit: direction for name, direction, size in ports for bit in bits(name, size)}
    plan = PLANS[module](names)
    planned = sum(plan.values(), []) + ["clk"]
    missing = sorted(set(names) - set(planned))
    if missing or len(planned) != len(set(planned)):
        raise SystemExit(f"{module}: pins without a place or placed twice: {missing[:8]}")

    centre = TRACK_OFFSET + TRACK_PITCH * round((width / 2 - TRACK_OFFSET) / TRACK_PITCH)
    low, high = EDGE_KEEPOUT, width - EDGE_KEEPOUT
    placed = []
    for edge, xs in (("south", spread(len(plan["south"]), low, high)),
                     ("north_west", spread(len(plan["north_west"]), low, centre - 0.5)),
                     ("north_east", spread(len(plan["north_east"]), centre + 0.5, high))):
        y0, y1 = (0.0, PIN_DEPTH) if edge == "south" else (height - PIN_DEPTH, height)
        for bit, x in zip(plan[edge], xs):
            placed.append((bit, directions[bit], (x - PIN_WIDTH / 2, y0, x + PIN_WIDTH / 2, y1)))
    placed.append(("clk", "input", (centre - PIN_WIDTH / 2, height - PIN_DEPTH, centre + PIN_WIDTH / 2, height)))
    return placed


def supply_straps(height):
    # Pairs as in the partitions' grid: VDD, then VSS one spacing above, every pitch from the core's edge.
    straps = {"VDD": [], "VSS": []}
    y = CORE_MARGIN + SUPPLY_OFFSET
    while y + 2 * SUPPLY_WIDTH + SUPPLY_SPACING < height - CORE_MARGIN:
        straps["VDD"].append(y)
        straps["VSS"].append(y + SUPPLY_WIDTH + SUPPLY_SPACING)
        y += SUPPLY_PITCH
    return straps


def write_lef(path, module, placed):
    width, height = SIZES[module]
    straps = supply_straps(height)
    out = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
           f"MACRO {module}",
           "  CLASS BLOCK ;",
           "  ORIGIN 0 0 ;",
           f"  FOREIGN {module} 0 0 ;",
           f"  SIZE {width:.3f} BY {height:.3f} ;",
           "  SYMMETRY X Y ;"]
    for bit, direction, rect in placed:
        out += [f"  PIN {bit}",
                f"    DIRECTION {direction.upper()} ;",
                "    USE CLOCK ;" if bit == "clk" else "    USE SIGNAL ;",
                "    PORT",
                f"      LAYER {SIGNAL_LAYER} ;",
                "        RECT %.3f %.3f %.3f %.3f ;" % rect,
                "    END",
                f"  END {bit}"]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        out += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        out += [f"      LAYER {SUPPLY_LAYER} ;"]
        out += [f"        RECT 0.000 {y:.3f} {width:.3f} {y + SUPPLY_WIDTH:.3f} ;" for y in straps[net]]
        out += ["    END", f"  END {net}"]

    # Obstructions leave the pin bands on M5 and the supply straps on M6 open.
    out += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4"):
        out += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    out += [f"    LAYER {SIGNAL_LAYER} ;",
            f"      RECT 0.000 {PIN_DEPTH + 0.1:.3f} {width:.3f} {height - PIN_DEPTH - 0.1:.3f} ;"]
    edges = sorted(y for ys in straps.values() for y in ys)
    low = 0.0
    out += [f"    LAYER {SUPPLY_LAYER} ;"]
    for y in edges:
        if y - 0.1 > low:
            out += [f"      RECT 0.000 {low:.3f} {width:.3f} {y - 0.1:.3f} ;"]
        low = y + SUPPLY_WIDTH + 0.1
    out += [f"      RECT 0.000 {low:.3f} {width:.3f} {height:.3f} ;"]
    out += ["  END", f"END {module}", "", "END LIBRARY", ""]
    write_if_changed(path, "\n".join(out))


def table(values):
    rows = ", ".join('"%s"' % ", ".join("%.2f" % v for v in row) for row in values)
    return f"values ({rows});"


def write_lib(path, module, ports, corner):
    c = CORNERS[corner]
    width, height = SIZES[module]
    loads = LOAD_INDEX
    delay = [[c["clk_q"] + c["ps_per_ff"] * load for load in loads] for _ in SLEW_INDEX]
    slew = [[c["slew"] + c["slew_per_ff"] * load for load in loads] for _ in SLEW_INDEX]
    out = [f"library ({module}_{corner}) {{",
           "  delay_model : table_lookup;",
           '  time_unit : "1ps";',
           '  voltage_unit : "1V";',
           '  current_unit : "1mA";',
           '  pulling_resistance_unit : "1kohm";',
           '  leakage_power_unit : "1nW";',
           "  capacitive_load_unit (1,ff);",
           "  slew_lower_threshold_pct_fall : 10.0;",
           "  slew_lower_threshold_pct_rise : 10.0;",
           "  slew_upper_threshold_pct_fall : 90.0;",
           "  slew_upper_threshold_pct_rise : 90.0;",
           "  input_threshold_pct_fall : 50.0;",
           "  input_threshold_pct_rise : 50.0;",
           "  output_threshold_pct_fall : 50.0;",
           "  output_threshold_pct_rise : 50.0;",
           f"  nom_process : 1.0;",
           f"  nom_voltage : {c['voltage']};",
           f"  nom_temperature : {c['temperature']};",
           f"  operating_conditions ({corner}) {{",
           f"    process : 1.0; voltage : {c['voltage']}; temperature : {c['temperature']};",
           "  }",
           f"  default_operating_conditions : {corner};",
           "  default_max_transition : 320;",
           "  lu_table_template (delay_2x2) {",
           "    variable_1 : input_net_transition;",
           "    variable_2 : total_output_net_capacitance;",
           '    index_1 ("%.1f, %.1f");' % SLEW_INDEX,
           '    index_2 ("%.1f, %.1f");' % loads,
           "  }"]
    for name, direction, size in ports:
        if size > 1:
            out += [f"  type (bus_{name}) {{",
                    "    base_type : array; data_type : bit;",
                    f"    bit_width : {size}; bit_from : {size - 1}; bit_to : 0; downto : true;",
                    "  }"]
    out += [f"  cell ({module}) {{",
            f"    area : {width * height:.2f};",
            "    dont_use : true;",
            "    dont_touch : true;",
            "    interface_timing : true;"]
    for name, direction, size in ports:
        body = []
        if name == "clk":
            body += ["direction : input;", "clock : true;", f"capacitance : {CLOCK_CAP};"]
        elif direction == "input":
            body += ["direction : input;", f"capacitance : {INPUT_CAP};"]
            for kind, value in (("setup_rising", c["setup"]), ("hold_rising", c["hold"])):
                body += ["timing () {", '  related_pin : "clk";', f"  timing_type : {kind};",
                         f"  rise_constraint (scalar) {{ values (\"{value:.2f}\"); }}",
                         f"  fall_constraint (scalar) {{ values (\"{value:.2f}\"); }}", "}"]
        else:
            body += ["direction : output;", "max_capacitance : 60;",
                     "timing () {", '  related_pin : "clk";', "  timing_type : rising_edge;"]
            for edge in ("rise", "fall"):
                body += [f"  cell_{edge} (delay_2x2) {{ {table(delay)} }}",
                         f"  {edge}_transition (delay_2x2) {{ {table(slew)} }}"]
            body += ["}"]
        if size > 1:
            out += [f"    bus ({name}) {{", f"      bus_type : bus_{name};"]
        else:
            out += [f"    pin ({name}) {{"]
        out += [f"      {line}" for line in body]
        out += ["    }"]
    out += ["  }", "}", ""]
    write_if_changed(path, "\n".join(out))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="RTL file that holds the partition's port list")
    parser.add_argument("--module", required=True, choices=sorted(SIZES))
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    ports = read_ports(args.rtl, args.module)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_lef(out / f"{args.module}.lef", args.module, place(args.module, ports))
    for corner in CORNERS:
        write_lib(out / f"{args.module}_{corner}.lib", args.module, ports, corner)


if __name__ == "__main__":
    main()
