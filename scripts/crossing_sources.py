"""Print a hardened block's power sources for its own sign-off: the points where the top's supply
straps cross the block's supply pins, in the block's coordinates. Each instance of the block sees
its own pattern. The one printed for each net is the pattern of the instance whose pins run
furthest from a crossing, so that the block's drop holds for every instance, unless --instance
names the one that a drop analysis found worse."""

import argparse
import re
import sys

from bump_sources import stripes

# Orientations whose pins keep their layer direction, by the axes that they mirror
MIRRORS = {"N": (False, False), "FN": (True, False), "S": (True, True), "FS": (False, True)}


def block_pins(lef_text, block, layer):
    """Size of the block, and {net: [(x0, y0, x1, y1)]} of its supply pin shapes on the layer, in um."""
    macro = re.search(rf"^MACRO {block}\b(.*?)^END {block}\b", lef_text, re.S | re.M)
    if not macro:
        sys.exit(f"the LEF has no macro {block}")
    width, height = (float(v) for v in re.search(r"SIZE (\S+) BY (\S+)", macro.group(1)).groups())
    pins = {}
    for net, body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", macro.group(1), re.S | re.M):
        if not re.search(r"USE (POWER|GROUND)", body):
            continue
        for on, rects in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", body, re.S):
            if on == layer:
                pins.setdefault(net, []).extend(
                    tuple(float(v) for v in rect) for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", rects))
    if not pins:
        sys.exit(f"{block} has no supply pin on {layer}")
    return (width, height), pins


def instances(def_text, block):
    """[(name, x, y, orientation)] of the block's instances, in DEF units."""
    found = re.findall(rf"^\s*- (\S+) {block} .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", def_text, re.M)
    if not found:
        sys.exit(f"the DEF places no {block}")
    for name, _, _, orient in found:
        if orient not in MIRRORS:
            sys.exit(f"{name} stands {orient}, which the pins do not allow")
    return [(name, int(x), int(y), orient) for name, x, y, orient in found]


def crossings(straps, shapes, size, place, units):
    """Sorted [((x, y) in the block's um, (x, y) in the top's DEF units)]: the centres of the straps
    over the pin shapes of their net."""
    _, ox, oy, orient = place
    width, height = size
    flip_x, flip_y = MIRRORS[orient]

    def local(value, origin, extent, flip):
        return extent - (value - origin) / units if flip else (value - origin) / units

    def placed(value, origin, extent, flip):
        return origin + round((extent - value if flip else value) * units)

    points = set()
    for vertical, across, start, end in straps:
        for x0, y0, x1, y1 in shapes:
            if vertical and x1 - x0 > y1 - y0:
                x, y = local(across, ox, width, flip_x), (y0 + y1) / 2
                low, high = sorted(local(v, oy, height, flip_y) for v in (start, end))
                if x0 <= x <= x1 and low <= y <= high:
                    points.add(((round(x, 3), round(y, 3)), (across, placed(y, oy, height, flip_y))))
            elif not vertical and y1 - y0 > x1 - x0:
                x, y = (x0 + x1) / 2, local(across, oy, height, flip_y)
                low, high = sorted(local(v, ox, width, flip_x) for v in (start, end))
                if y0 <= y <= y1 and low <= x <= high:
                    points.add(((round(x, 3), round(y, 3)), (placed(x, ox, width, flip_x), across)))
    return sorted(points)


def vias(def_text, layers):
    """{net: {(x, y)}} of the special vias between the two layers, in DEF units."""
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.S | re.M)
    names = {name for name, between in re.findall(r"^\s*- (\S+) .*?\+ LAYERS (\S+ \S+ \S+)", section.group(1) if section else "", re.M)
             if {between.split()[0], between.split()[2]} == set(layers)}
    found = {}
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", def_text, re.S | re.M)
    for net, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", special.group(0), re.S | re.M):
        found[net] = {(int(x), int(y)) for x, y, name in re.findall(r"\( (\d+) (\d+) \) (\S+)", body) if name in names}
    return found


def longest_reach(points, shapes):
    """The furthest distance along any pin from a point of the pin to its nearest crossing, in um."""
    worst = 0.0
    for x0, y0, x1, y1 in shapes:
        horizontal = x1 - x0 >= y1 - y0
        if (x1 - x0 if horizontal else y1 - y0) < 1.0:
            continue
        middle = (y0 + y1) / 2 if horizontal else (x0 + x1) / 2
        on = sorted(p[0] if horizontal else p[1] for p in points
                    if abs((p[1] if horizontal else p[0]) - middle) < 1e-3)
        low, high = (x0, x1) if horizontal else (y0, y1)
        if not on:
            return float("inf")
        gaps = [on[0] - low, high - on[-1]] + [(b - a) / 2 for a, b in zip(on, on[1:])]
        worst = max(worst, *gaps)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top_def")
    parser.add_argument("block_lef")
    parser.add_argument("--block", required=True)
    parser.add_argument("--strap-layer", required=True, help="the top's strap layer over the block")
    parser.add_argument("--pin-layer", required=True, help="the block's supply pin layer")
    parser.add_argument("--instance", action="append", default=[],
                        help="print the pattern of this instance instead of the worst, as NAME or NET=NAME")
    args = parser.parse_args()

    text = open(args.top_def).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    straps = stripes(text, args.strap_layer)
    placed_vias = vias(text, (args.pin_layer, args.strap_layer))
    places = instances(text, args.block)
    chosen = dict(entry.split("=", 1) if "=" in entry else ("*", entry) for entry in args.instance)
    for name in chosen.values():
        if name not in [place[0] for place in places]:
            sys.exit(f"no instance {name} of {args.block}")
    del text
    size, pins = block_pins(open(args.block_lef).read(), args.block, args.pin_layer)

    # Instances that see the same pattern form one group
    for net in sorted(pins):
        groups = {}
        for place in places:
            found = crossings(straps.get(net, []), pins[net], size, place, units)
            # A crossing without its via feeds nothing, so it is no source. The top's grid check
            # judges whether the block is fed enough without it.
            if missing := [point for point, at in found if at not in placed_vias.get(net, set())]:
                print(f"{place[0]}: no via between {args.pin_layer} and {args.strap_layer} at {len(missing)} "
                      f"crossings of {net}, such as {missing[0]}, which are left out", file=sys.stderr)
            found = [(point, at) for point, at in found if at in placed_vias.get(net, set())]
            groups.setdefault(tuple(point for point, _ in found), []).append(place[0])
        ranked = sorted(groups.items(), key=lambda item: (longest_reach(item[0], pins[net]), -len(item[0])))
        for points, names in ranked:
            print(f"# {net}: {' '.join(names)} see {len(points)} crossings, "
                  f"no pin further than {longest_reach(points, pins[net]):.2f} um from one", file=sys.stderr)
        wanted = chosen.get(net, chosen.get("*"))
        points, names = next(item for item in ranked if wanted in item[1]) if wanted else ranked[-1]
        if not points:
            sys.exit(f"{' '.join(names)}: no {args.strap_layer} strap of {net} crosses a pin")
        rows = [", ".join(f'["{args.pin_layer}", {x:.3f}, {y:.3f}]' for x, y in points[i:i + 4])
                for i in range(0, len(points), 4)]
        print(f"# {' '.join(names)}\nsources.{net} = [\n    " + ",\n    ".join(rows) + ",\n]")


if __name__ == "__main__":
    main()
