#!/usr/bin/env python3
import argparse
import os
import re
import sys

SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
DIE_AREA_LIMIT_UM2 = 7.0e6
ASPECT = 1.5
UTILIZATION_RANGE = (0.50, 0.78)
STARTING_UTILIZATION = 0.62
STARTING_TOLERANCE = 0.005
KEEP_OUT_UM = 10.0
PHY_WINDOW_UM = 180.0
PHY_PITCH_UM = 1.92
CHAIN_COUNT = 16
ROW_ORIENTATIONS = ["MX", "N", "MX", "N"]

failures = []


def check(condition, text):
    if not condition:
        failures.append(text)
    print(("pass " if condition else "FAIL ") + text)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M)
    core = None
    for x, y, count_x, count_y, step_x, step_y in rows:
        x0, y0 = float(x) / units, float(y) / units
        x1 = x0 + int(count_x) * float(step_x) / units
        y1 = y0 + int(count_y) * max(float(step_y), 3780.0) / units
        core = [x0, y0, x1, y1] if core is None else [min(core[0], x0), min(core[1], y0), max(core[2], x1), max(core[3], y1)]

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orientation = match.groups()
            components[name] = (master, float(x) / units, float(y) / units, orientation)

    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        layer = re.search(r"LAYER\s+(\S+)", entry)
        if match and place:
            pins[match.group(1)] = (float(place.group(1)) / units, float(place.group(2)) / units, layer.group(1) if layer else "")

    nets = {}
    for entry in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])

    special_layers = set(re.findall(r"\b(Metal\d|TopMetal\d)\b", section(text, "SPECIALNETS")))
    return die, core, components, pins, nets, special_layers


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_utilization(path):
    text = open(path).read()
    area = re.search(r"SRAMs (\d+(?:\.\d+)?) um2", text)
    core = re.search(r"^CORE_AREA\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
    if not area or not core:
        return None
    x0, y0, x1, y1 = map(float, core.groups())
    return float(area.group(1)) / ((x1 - x0) * (y1 - y0))


def side_of(pin, die):
    x, y, _ = pin
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--utilization", required=True)
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sizes = read_lef_sizes([os.path.join(platform, "sg13g2_stdcell.lef"), os.path.join(platform, SRAM + ".lef")])
    die, core, components, pins, nets, special_layers = read_def(args.def_file)
    settings = read_config(args.config)

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    check(width * height <= DIE_AREA_LIMIT_UM2, f"die {width:.1f} x {height:.1f} um = {width * height / 1e6:.3f} mm2, at most 7 mm2")
    check(abs(width / height - ASPECT) < 0.01, f"die aspect {width / height:.3f}, 3:2 with the long edges north and south")

    # utilization
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(sizes[m][0] * sizes[m][1] for m, _, _, _ in components.values() if m in sizes and not m.startswith(("sg13g2_fill", "sg13g2_decap")))
    utilization = used / core_area
    check(UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1],
          f"utilization {100 * utilization:.1f}% of a core of {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, within {UTILIZATION_RANGE[0]:.0%} to {UTILIZATION_RANGE[1]:.0%}")

    # The outline was fixed at RTL freeze, so the synthesized netlist's share of
    # the core can only grow from the starting figure; the placed one above
    # includes the tree and repair.
    starting = read_utilization(args.utilization) if os.path.exists(args.utilization) else None
    check(starting is not None and starting >= STARTING_UTILIZATION - STARTING_TOLERANCE,
          f"starting utilization {'unreadable' if starting is None else f'{100 * starting:.1f}%'} in {args.utilization}, "
          f"at least {STARTING_UTILIZATION:.0%} less {100 * STARTING_TOLERANCE:.1f} points")

    # macros
    macros = {name: c for name, c in components.items() if c[0] == SRAM}
    check(len(macros) == 12, f"{len(macros)} SRAMs placed, 12 expected")
    boxes = {}
    for name, (master, x, y, orientation) in macros.items():
        w, h = sizes[master] if orientation in ("N", "S", "FN", "FS", "MX", "MY") else sizes[master][::-1]
        boxes[name] = (x, y, x + w, y + h)
    row_levels = sorted({round(b[1], 1) for b in boxes.values()})
    column_levels = sorted({round(b[0], 1) for b in boxes.values()})
    check(len(row_levels) == 4 and len(column_levels) == 3, f"SRAMs in {len(column_levels)} columns of {len(row_levels)} rows, 3 of 4 expected")
    for name, (master, x, y, orientation) in sorted(macros.items()):
        box = boxes[name]
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        row = row_levels.index(round(box[1], 1)) if round(box[1], 1) in row_levels else -1
        expected = ROW_ORIENTATIONS[row] if 0 <= row < 4 else "?"
        flipped = {"FS": "MX", "N": "N", "MX": "MX"}.get(orientation, orientation)
        check(inside and flipped == expected, f"{name} at ({x:.1f}, {y:.1f}) {orientation}, row {row} wants {expected}, inside the core")
    ordered = sorted(boxes.values(), key=lambda b: (b[0], b[1]))
    overlaps = [(a, b) for i, a in enumerate(ordered) for b in ordered[i + 1:] if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]]
    check(not overlaps, f"{len(overlaps)} overlapping SRAM pairs")
    mid = (die[1] + die[3]) / 2
    band = (min(b[1] for b in boxes.values()), max(b[3] for b in boxes.values())) if boxes else (0, 0)
    check(band[0] < mid < band[1], f"SRAM band {band[0]:.1f} to {band[1]:.1f} um spans the middle of the die")

    # keep-outs
    intruders = []
    for name, (master, x, y, _) in components.items():
        if master == SRAM or master not in sizes:
            continue
        w, h = sizes[master]
        for box in boxes.values():
            if x < box[2] + KEEP_OUT_UM and box[0] - KEEP_OUT_UM < x + w and y < box[3] + KEEP_OUT_UM and box[1] - KEEP_OUT_UM < y + h:
                intruders.append(name)
                break
    check(not intruders, f"{len(intruders)} cells within {KEEP_OUT_UM} um of an SRAM" + (f", such as {intruders[0]}" if intruders else ""))

    # pin sides
    rules = [
        (r"phy_", "south"), (r"(pclk_g2|pclk_g1|scan_clk|lclk_reset_n)$", "south"),
        (r"fis_", "north"), (r"(emu_clk|emu_reset_n)$", "north"),
        (r"ahb_", "west"), (r"(hclk|hresetn)$", "west"),
        (r"(scan_in|scan_out|scan_en|test_mode)", "east"),
    ]
    wrong = []
    for name, pin in pins.items():
        if name in ("VDD", "VSS"):
            continue
        base = name.split("[")[0]
        for pattern, side in rules:
            if re.match(pattern, base):
                if side_of(pin, die) != side:
                    wrong.append(f"{name} {side_of(pin, die)}")
                break
        else:
            wrong.append(f"{name} has no side")
    signal_pins = len([n for n in pins if n not in ("VDD", "VSS")])
    check(not wrong, f"{signal_pins - len(wrong)} of {signal_pins} signal pins on their sides" + (f", not {wrong[0]}" if wrong else ""))

    centre = (die[0] + die[2]) / 2
    south = sorted((p[0], n) for n, p in pins.items() if re.match(r"(phy_|pclk_g|scan_clk|lclk_reset_n)", n))
    check(len(south) == 176, f"{len(south)} PHY and south clock pins, 176 expected")
    if south:
        spread = max(abs(x - centre) for x, _ in south)
        check(spread <= PHY_WINDOW_UM, f"PHY and south clock pins within {spread:.1f} um of the die centre, at most {PHY_WINDOW_UM}")
        gaps = [b[0] - a[0] for a, b in zip(south, south[1:])] or [0.0]
        check(min(gaps) >= PHY_PITCH_UM - 0.01, f"PHY pin pitch at least {min(gaps):.2f} um, {PHY_PITCH_UM} wanted")
        lanes = [[x for x, n in south if re.search(r"_%d(\[|$)" % lane, n) and n.startswith("phy_")] for lane in range(4)]
        ordered_lanes = all(lanes[i] and lanes[i + 1] and max(lanes[i]) < min(lanes[i + 1]) for i in range(3))
        check(ordered_lanes, "PHY lanes 0 to 3 from west to east")
    north = [[p[0] for n, p in pins.items() if re.match(r"fis_.*_%d(\[|$)" % port, n)] for port in range(4)]
    check(all(north[i] and north[i + 1] and max(north[i]) < min(north[i + 1]) for i in range(3)), "emulator ports 0 to 3 from west to east")

    # routing layers
    top = settings.get("MAX_ROUTING_LAYER", "")
    check(top == "TopMetal1", f"MAX_ROUTING_LAYER {top}, TopMetal1 expected")
    check(settings.get("MIN_ROUTING_LAYER") == "Metal2", f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')}, Metal2 expected")
    pin_layers = {p[2] for p in pins.values()}
    check("TopMetal2" not in pin_layers and "TopMetal2" not in special_layers, f"nothing on TopMetal2 (pins {sorted(pin_layers)}, supplies {sorted(special_layers)})")
    check({"Metal1", "Metal4", "Metal5", "TopMetal1"} <= special_layers, "supply grid on Metal1, Metal4, Metal5 and TopMetal1")

    # scan chains
    driver = {}
    loads = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                if pin.startswith("scan_in") or pin in ("scan_en",):
                    driver[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
            elif inst in components:
                master = components[inst][0]
                if pin in ("Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK", "A_DOUT"):
                    driver[net] = (inst, pin)
                else:
                    loads.setdefault(net, []).append((inst, pin))
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net

    # repair leaves buffers, delay cells and inverter pairs on scan paths
    repeaters = ("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv")

    def source(net):
        inverted = False
        while net in driver:
            inst, pin = driver[net]
            if inst == "PIN" or not components[inst][0].startswith(repeaters):
                return (inst, pin) if not inverted else (None, None)
            inverted ^= components[inst][0].startswith("sg13g2_inv")
            net = pin_net.get((inst, "A"))
        return None, None

    scan_cells = {n for n, c in components.items() if c[0].startswith("sg13g2_sdf")}
    seen = set()
    traced = {}
    broken = []
    for chain in range(CHAIN_COUNT):
        order = []
        inst, pin = source(pin_net.get(("PIN", f"scan_out[{chain}]")))
        while inst not in (None, "PIN"):
            if inst in seen or inst not in scan_cells:
                break
            seen.add(inst)
            order.append(inst)
            inst, pin = source(pin_net.get((inst, "SCD")))
        if inst != "PIN" or pin != f"scan_in[{chain}]":
            broken.append(chain)
        traced[chain] = order[::-1]
    check(not broken, f"{CHAIN_COUNT - len(broken)} of {CHAIN_COUNT} chains run from scan_in to scan_out" + (f", not chain {broken[0]}" if broken else ""))
    check(len(seen) == len(scan_cells), f"{len(seen)} of {len(scan_cells)} scan registers on a chain")

    groups = {}
    listed = {}
    for line in open(args.chains):
        words = line.rstrip("\n").split("\t")
        if words[0] == "chain":
            continue
        groups.setdefault(int(words[0]), set()).add(words[3])
        listed.setdefault(int(words[0]), []).append(words[2])
    check(len(groups) == CHAIN_COUNT and all(len(g) == 1 for g in groups.values()), "each chain confined to one clock group")
    check(all(listed.get(c) == traced.get(c) for c in range(CHAIN_COUNT)), "the chain list matches the layout's connections")
    sizes_by_chain = [len(traced[c]) for c in range(CHAIN_COUNT)]
    print(f"note chain lengths {sizes_by_chain}")

    # a synchronizer's first stage feeds its own second stage alone
    bad_first = []
    for name in scan_cells:
        if "stage1_q" not in name:
            continue
        readers = set()
        pending = [pin_net.get((name, "Q"))]
        while pending:
            net = pending.pop()
            for inst, pin in loads.get(net, []):
                if inst != "PIN" and components[inst][0].startswith(repeaters):
                    pending.append(pin_net.get((inst, "X")) or pin_net.get((inst, "Y")))
                else:
                    readers.add(inst)
        if len(readers) != 1:
            bad_first.append(name)
    check(not bad_first, f"{len(bad_first)} synchronizer first stages read by more than their second stage" + (f", such as {bad_first[0]}" if bad_first else ""))

    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
