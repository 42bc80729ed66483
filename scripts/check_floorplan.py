#!/usr/bin/env python3
import glob
import os
import re
import subprocess
import sys
import tempfile
import tomllib

USAGE = "usage: check_floorplan.py LEVEL PLACED.def [--final]"
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
FILL = re.compile(r"^(FILLER|DECAP)")
FLIP_FLOPS = re.compile(r"^(SDFH|DFFHQN|DFFASRHQN|DFFHQ|DFFLQ)")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Unreadable(Exception):
    pass


# SETTINGS
def read_settings(level):
    """The flow's settings as Tcl evaluates them, each variable as a Tcl list of words."""
    path = f"flow/settings/{level}.tcl"
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    script = (
        f"source {path}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {[array exists ::$name]} continue\n"
        "  puts \"$name\\t[string map {\\n { }} [set ::$name]]\"\n"
        "}\n"
    )
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as file:
        file.write(script)
        file.flush()
        environment = dict(os.environ, PLATFORM_DIR=PLATFORM)
        run = subprocess.run(["tclsh", file.name], capture_output=True, text=True, env=environment)
    if run.returncode:
        raise Unreadable(f"{path}: {run.stderr.strip()}")
    settings = {}
    for line in run.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_words(text):
    """Splits a Tcl list whose elements may be braced lists."""
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                words.append(word)
                word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def setting(settings, name, cast=str):
    if name not in settings:
        raise Unreadable(f"flow/settings: {name} is not set")
    return cast(settings[name])


# VIEWS
def read_lef_macros(paths):
    """Size of each macro, and the edge (left, right, bottom, top) that holds each pin in R0."""
    macros = {}
    for path in paths:
        with open(path) as lef:
            name = pin = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, pin = words[1], None
                    macros[name] = {"size": None, "pins": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "RECT" and pin not in macros[name]["pins"]:
                    macros[name]["pins"][pin] = tuple(float(v) for v in words[1:5])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def read_def(path):
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    design = {"components": {}, "pins": {}, "nets": {}}
    with open(path) as file:
        text = file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die

    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    if not rows:
        raise Unreadable(f"{path} has no rows")
    xs = [int(r[0]) for r in rows] + [int(r[0]) + int(r[2]) * int(r[3]) for r in rows]
    ys = [int(r[1]) for r in rows]
    design["core"] = [min(xs) / units, min(ys) / units, max(xs) / units, (max(ys) + 270) / units]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = {"master": master, "status": status,
                                          "x": int(x) / units, "y": int(y) / units, "orient": orient}
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            design["components"][name] = {"master": master, "status": "UNPLACED"}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match:
            continue
        layer = re.search(r"LAYER (\S+)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"][match.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "special": "+ SPECIAL" in entry,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        design["nets"][match.group(1)] = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", entry)
    return design


def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge(macro, pin, orient):
    """The edge of the placed macro that holds the pin."""
    width, height = macro["size"]
    x1, y1, x2, y2 = macro["pins"][pin]
    gaps = {"left": x1, "right": width - x2, "bottom": y1, "top": height - y2}
    edge = min(gaps, key=gaps.get)
    flip = {"N": {}, "FN": {"left": "right", "right": "left"},
            "S": {"left": "right", "right": "left", "bottom": "top", "top": "bottom"},
            "FS": {"bottom": "top", "top": "bottom"}}
    if orient not in flip:
        raise Unreadable(f"orientation {orient} is not handled")
    return flip[orient].get(edge, edge)


# CHECKS
def check_pins(design, settings, faults):
    die = design["die"]
    regions = tcl_words(setting(settings, "pin_regions"))
    for region, patterns in zip(regions[0::2], regions[1::2]):
        edge = region.split(":")[0]
        for pattern in tcl_words(patterns):
            regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
            found = [name for name in design["pins"] if regex.match(name)]
            if not found:
                faults.append(f"pins: pattern {pattern} matches no port")
            for name in found:
                pin = design["pins"][name]
                if pin["x"] is None:
                    faults.append(f"pins: {name} is not placed")
                    continue
                on = {"top": abs(pin["y"] - die[3]) < 0.5, "bottom": abs(pin["y"] - die[1]) < 0.5,
                      "left": abs(pin["x"] - die[0]) < 0.5, "right": abs(pin["x"] - die[2]) < 0.5}
                if not on[edge]:
                    faults.append(f"pins: {name} is not on the {edge} edge")
    order = tcl_words(settings.get("pin_order", ""))
    last = None
    for group in order:
        regex = [re.compile("^" + re.escape(p).replace(r"\*", ".*") + "$") for p in tcl_words(group)]
        xs = [p["x"] for name, p in design["pins"].items() if p["x"] is not None and any(r.match(name) for r in regex)]
        if not xs:
            faults.append(f"pins: group {group} matches no port")
            continue
        if last is not None and min(xs) <= last[1]:
            faults.append(f"pins: {group} does not lie east of {last[0]}")
        last = (group, max(xs))


def check_layers(design, settings, limits, faults):
    top_layer = limits.get("routing", {}).get("top_layer")
    max_layer = setting(settings, "max_layer")
    if top_layer != max_layer:
        faults.append(f"layers: the flow routes to {max_layer}, the specification to {top_layer}")
    # Supply pins may lie above the signal layers, where the bumps land.
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["layer"] and LAYERS.index(pin["layer"]) > LAYERS.index(max_layer):
            faults.append(f"layers: pin {name} on {pin['layer']} above {max_layer}")
    supply_layer = settings.get("supply_pin_layer")
    if supply_layer:
        for name in ("VDD", "VSS"):
            pin = design["pins"].get(name)
            if not pin:
                faults.append(f"layers: no supply pin {name}")
            elif pin["layer"] != supply_layer:
                faults.append(f"layers: supply pin {name} on {pin['layer']}, not {supply_layer}")


def check_area(design, settings, macros, faults, report, final):
    """Outline and utilization. A placed layout may stand at most at the target, which leaves room
    for the tree and repair; a final one stands within a point of it. Fill is no cell area."""
    core = design["core"]
    die = design["die"]
    outline = die[2] - die[0], die[3] - die[1]
    aspect = setting(settings, "die_aspect", float)
    if "die_width_max" in settings:
        # A capped outline is as wide as the cap allows and takes the rest in height, down to the
        # least width over height, which the nominal aspect mirrors for the greatest.
        width_max = setting(settings, "die_width_max", float)
        aspect_min = setting(settings, "aspect_min", float)
        aspect_max = 2 / aspect - aspect_min
        ratio = outline[0] / outline[1]
        if outline[0] > width_max + 0.001:
            faults.append(f"outline: die {outline[0]:.3f} um wide, over {width_max:.3f}")
        if not aspect_min - 1e-6 <= ratio <= aspect_max + 1e-6:
            faults.append(f"outline: die {outline[0]:.2f} x {outline[1]:.2f} um is {ratio:.4f} wide for its height, "
                          f"not within {aspect_min:.2f} to {aspect_max:.2f}")
    elif abs(outline[1] / outline[0] - aspect) > 0.001 * aspect:
        faults.append(f"outline: die {outline[0]:.2f} x {outline[1]:.2f} um is {outline[1] / outline[0]:.4f} of its width high, not {aspect:.4f}")
    width, height = core[2] - core[0], core[3] - core[1]
    margin = setting(settings, "core_margin", float)
    if min(core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]) < margin - 0.001:
        faults.append(f"keep-out: core closer than {margin} um to the die edge")
    area = 0.0
    for name, component in design["components"].items():
        if component["status"] == "UNPLACED":
            faults.append(f"placement: {name} is not placed")
            continue
        macro = macros.get(component["master"])
        if not macro:
            raise Unreadable(f"no LEF for {component['master']}")
        box = box_of(component, macros)
        if box[0] < core[0] - 0.001 or box[1] < core[1] - 0.001 or box[2] > core[2] + 0.001 or box[3] > core[3] + 0.001:
            faults.append(f"keep-out: {name} lies outside the core")
        if FILL.match(component["master"]):
            continue
        w, h = macro["size"]
        area += w * h
    utilization = area / (width * height)
    target = setting(settings, "core_utilization", float)
    if final:
        report.append(f"core {width:.2f} x {height:.2f} um, utilization {100 * utilization:.1f}% without fill "
                      f"(within a point of {100 * target:.0f}%)")
        if abs(utilization - target) > 0.01:
            faults.append(f"utilization: {100 * utilization:.1f}%, not within a point of {100 * target:.0f}%")
    else:
        report.append(f"core {width:.2f} x {height:.2f} um, utilization {100 * utilization:.1f}% (at most {100 * target:.0f}%)")
        if utilization > target:
            faults.append(f"utilization: {100 * utilization:.1f}% over {100 * target:.0f}%")


def check_square(design, faults, report):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.append(f"die {width:.2f} x {height:.2f} um")
    if abs(width - height) > 0.001:
        faults.append(f"outline: die {width:.2f} x {height:.2f} um is not square")


def check_blocks(design, settings, macros, faults, report):
    """Hard blocks of the top: gaps, halos, orientation of pin edges towards their partners."""
    blocks = {n: c for n, c in design["components"].items() if c["master"] in settings.get("block_masters", "").split()}
    if not blocks:
        return
    die = design["die"]
    limit = setting(settings, "max_channel", float)
    boxes = {name: box_of(c, macros) for name, c in blocks.items()}

    # The band is all that lies north of the macro rows. Blocks may reach into it, but leave its
    # least height free at the north edge, and gaps are judged only under it.
    band_master = setting(settings, "band_above")
    band_bottom = max(box[3] for name, box in boxes.items() if blocks[name]["master"] == band_master)
    band_height = setting(settings, "band_height", float)
    for name, box in boxes.items():
        if box[3] > die[3] - band_height - 0.001:
            faults.append(f"blocks: {name} leaves less than {band_height} um of band at the north edge")
    below = {name: (box[0], box[1], box[2], min(box[3], band_bottom)) for name, box in boxes.items()
             if box[1] < band_bottom}
    widest = 0.0
    for name, box in below.items():
        # Nearest neighbour to the east and to the south
        for side in ("east", "south"):
            gaps = []
            for other, other_box in below.items():
                if other == name:
                    continue
                if side == "east" and other_box[0] >= box[2] - 0.001 and other_box[1] < box[3] and box[1] < other_box[3]:
                    gaps.append(other_box[0] - box[2])
                if side == "south" and other_box[3] <= box[1] + 0.001 and other_box[0] < box[2] and box[0] < other_box[2]:
                    gaps.append(box[1] - other_box[3])
            if gaps:
                gap = min(gaps)
                widest = max(widest, gap)
                if gap > limit + 0.001:
                    faults.append(f"channels: {gap:.2f} um {side} of {name}, over {limit} um")
    report.append(f"widest channel between hard blocks {widest:.2f} um (at most {limit} um)")

    # Row ends snap to sites, so a cell may stand one site inside the halo.
    halo = setting(settings, "block_halo", float) - 0.055
    for name, component in design["components"].items():
        if name in blocks or component["status"] == "UNPLACED":
            continue
        cell = box_of(component, macros)
        for block, box in boxes.items():
            if cell[0] < box[2] + halo and box[0] - halo < cell[2] and cell[1] < box[3] + halo and box[1] - halo < cell[3]:
                faults.append(f"keep-out: {name} within {halo} um of {block}")
                break

    pairs = tcl_words(settings.get("facing_pins", ""))
    for pattern, pin, partner_pattern in zip(pairs[0::3], pairs[1::3], pairs[2::3]):
        for name, component in blocks.items():
            group = re.fullmatch(pattern, name)
            if not group:
                continue
            partner = group.expand(partner_pattern)
            if partner not in boxes:
                faults.append(f"orientation: {name} has no partner {partner}")
                continue
            edge = pin_edge(macros[component["master"]], pin, component["orient"])
            box, other = boxes[name], boxes[partner]
            toward = "right" if (other[0] + other[2]) / 2 > (box[0] + box[2]) / 2 else "left"
            if edge != toward:
                faults.append(f"orientation: pin {pin} of {name} faces {edge}, away from {partner}")


def next_scan_step(net, sinks, components, output_of, chain):
    """The next scan element after a net, searched through buffers and inverters that repair put
    on the way; "end" at the chain's scan output, None where the chain stops or forks."""
    frontier, visited = [net], set()
    while frontier:
        found, further = [], []
        for current in frontier:
            visited.add(current)
            for inst, pin in sinks.get(current, []):
                master = components.get(inst, {}).get("master", "")
                if inst == "PIN" and pin == f"scan_out[{chain}]":
                    found.append("end")
                elif pin == "SI" and master.startswith("SDFH"):
                    found.append((inst, inst))
                elif pin == "A2" and inst.endswith("_scan_mux"):
                    found.append((inst, inst[: -len("_scan_mux")]))
                elif pin == "D" and master.startswith("DLL"):
                    found.append((inst, None))
                elif pin == "A" and re.match(r"^(BUF|INV|HB)", master):
                    following = output_of.get(inst)
                    if following and following not in visited:
                        further.append(following)
        if len(found) == 1:
            return found[0]
        if found:
            return None
        frontier = further
    return None


def check_thresholds(design, settings, faults, report):
    cells = [c["master"] for c in design["components"].values() if c["master"].endswith(("_L", "_R", "_SL"))
             and not c["master"].startswith(("TAPCELL", "FILLER", "DECAP"))]
    share = sum(m.endswith("_SL") for m in cells) / max(len(cells), 1)
    limit = setting(settings, "slvt_limit", float)
    report.append(f"SLVT {100 * share:.1f}% of {len(cells)} cells (at most {100 * limit:.0f}%)")
    if share > limit:
        faults.append(f"thresholds: SLVT cells are {100 * share:.1f}%, over {100 * limit:.0f}%")


def check_chains(design, settings, faults, report):
    count = setting(settings, "chain_count", int)
    first = setting(settings, "chain_first", int)
    limit = setting(settings, "chain_limit", int)
    components = design["components"]
    flops = {n for n, c in components.items() if FLIP_FLOPS.match(c["master"])}

    sinks = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            sinks.setdefault(net, []).append((inst, pin))
    output_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst != "PIN" and pin in ("QN", "Q", "Y"):
                output_of[inst] = net

    on_chains = set()
    for chain in range(first, first + count):
        net = next((n for n, pins in design["nets"].items() if ("PIN", f"scan_in[{chain}]") in pins), None)
        if net is None:
            faults.append(f"chains: scan_in[{chain}] drives nothing")
            continue
        length, seen = 0, set()
        while True:
            step = next_scan_step(net, sinks, components, output_of, chain)
            if step == "end":
                break
            if step is None or step[0] in seen:
                faults.append(f"chains: chain {chain} stops or forks at net {net}")
                break
            inst, flop = step
            seen.add(inst)
            if flop:
                length += 1
                on_chains.add(flop)
                inst = flop
            net = output_of.get(inst)
            if net is None:
                faults.append(f"chains: chain {chain} ends at {inst}")
                break
        report.append(f"chain {chain}: {length} flip-flops")
        if length > limit:
            faults.append(f"chains: chain {chain} holds {length} flip-flops, over {limit}")
    missing = flops - on_chains
    if missing:
        faults.append(f"chains: {len(missing)} flip-flops on no chain, such as {sorted(missing)[0]}")
    report.append(f"{len(on_chains)} of {len(flops)} flip-flops on {count} chains")


def main():
    if len(sys.argv) not in (3, 4) or (len(sys.argv) == 4 and sys.argv[3] != "--final"):
        print(USAGE)
        return 2
    level, def_path = sys.argv[1], sys.argv[2]
    final = len(sys.argv) == 4
    try:
        settings = read_settings(level)
        with open(f"signoff/{level}.limits.toml", "rb") as file:
            limits = tomllib.load(file)
        lefs = [p for p in glob.glob(f"{PLATFORM}/lef/asap7sc7p5t_28_*_1x_220121a.lef") if "SRAM" not in p]
        lefs += tcl_words(settings.get("extra_lefs", ""))
        for lef in lefs:
            if not os.path.exists(lef):
                raise Unreadable(f"{lef} is missing")
        macros = read_lef_macros(lefs)
        design = read_def(def_path)

        faults, report = [], []
        if "die_aspect" in settings:
            check_area(design, settings, macros, faults, report, final)
        if "block_masters" in settings:
            check_square(design, faults, report)
        check_blocks(design, settings, macros, faults, report)
        check_pins(design, settings, faults)
        check_layers(design, settings, limits, faults)
        check_chains(design, settings, faults, report)
        check_thresholds(design, settings, faults, report)
    except (Unreadable, OSError, KeyError, AttributeError) as error:
        print(f"FLOORPLAN CHECK CAN'T RUN: {error}")
        return 2

    for line in report:
        print(line)
    shown = {}
    for fault in faults:
        kind = fault.split(":")[0]
        shown[kind] = shown.get(kind, 0) + 1
        if shown[kind] <= 10:
            print(f"FAULT {fault}")
    for kind, count in shown.items():
        if count > 10:
            print(f"FAULT {kind}: {count - 10} more")
    print(f"FLOORPLAN CHECK {'FAIL' if faults else 'PASS'}: {level}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
