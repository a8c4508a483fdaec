#!/usr/bin/env python3
"""Supply-grid current density against the technology LEF's DC limits."""

# Run under openroad -python, which provides odb.

import argparse
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

import odb


class CheckError(Exception):
    pass


def read_limits(lef_path):
    """Layer name -> (type, DC limit): mA/um of width or mA per cut."""
    text = Path(lef_path).read_text()
    text = re.sub(r"#[^\n]*", "", text)

    # The kit states no CURRENT unit, and LEF's default is the milliampere.
    units = re.search(r"\bUNITS\b(.*?)\bEND\s+UNITS\b", text, re.S)
    if units and re.search(r"\bCURRENT\b", units.group(1)):
        raise CheckError(f"{lef_path}: CURRENT unit given, not read")

    limits = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        layer_type = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not layer_type or layer_type.group(1) not in ("ROUTING", "CUT"):
            continue
        statements = re.findall(r"\bDCCURRENTDENSITY\b([^;]*);", body)
        if not statements:
            continue
        # Only the single average value is read. A WIDTH or CUTAREA table fails.
        value = re.fullmatch(r"\s*AVERAGE\s+([0-9.eE+-]+)\s*", statements[0])
        if len(statements) != 1 or not value:
            raise CheckError(f"{lef_path}: unread DCCURRENTDENSITY of {name}: {statements}")
        limits[name] = (layer_type.group(1), float(value.group(1)))
    if not limits:
        raise CheckError(f"{lef_path}: no DCCURRENTDENSITY entries")
    return limits


class BoxIndex:
    """Rectangles of one net by layer, bucketed on a square grid."""

    def __init__(self, bin_size):
        self.bin_size = bin_size
        self.bins = defaultdict(list)

    def add(self, layer, rect, item):
        xlo, ylo, xhi, yhi = rect
        for bx in range(xlo // self.bin_size, xhi // self.bin_size + 1):
            for by in range(ylo // self.bin_size, yhi // self.bin_size + 1):
                self.bins[layer, bx, by].append((rect, item))

    def at(self, layer, x, y):
        for rect, item in self.bins.get((layer, x // self.bin_size, y // self.bin_size), ()):
            if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]:
                yield rect, item

    def near(self, layer, x, y, radius):
        """Rectangles within radius of a point, nearest first, with their distance."""
        found = {}
        for bx in range((x - radius) // self.bin_size, (x + radius) // self.bin_size + 1):
            for by in range((y - radius) // self.bin_size, (y + radius) // self.bin_size + 1):
                for rect, item in self.bins.get((layer, bx, by), ()):
                    gap_x = max(rect[0] - x, 0, x - rect[2])
                    gap_y = max(rect[1] - y, 0, y - rect[3])
                    distance = (gap_x * gap_x + gap_y * gap_y) ** 0.5
                    if distance <= radius:
                        found[rect] = (distance, item)
        return sorted(((distance, rect, item) for rect, (distance, item) in found.items()), key=lambda entry: entry[0])


def box_rect(box, dx=0, dy=0):
    return (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy)


def load_net(net, cut_layers):
    """Wire shapes (special wires, via metal, block pins, cell pins) and vias of a net."""
    wires = BoxIndex(20000)
    vias = BoxIndex(20000)
    shapes = defaultdict(int)

    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                wires.add(box.getTechLayer().getName(), box_rect(box), "special wire")
                shapes["special wire"] += 1
                continue
            via = box.getTechVia() or box.getBlockVia()
            x, y = box.getViaXY()
            cuts, cut_sizes, cut_layer = 0, set(), None
            for part in via.getBoxes():
                layer = part.getTechLayer().getName()
                if layer in cut_layers:
                    cuts += 1
                    cut_layer = layer
                    cut_sizes.add((part.getDX(), part.getDY()))
                else:
                    wires.add(layer, box_rect(part, x, y), "via metal")
            if cuts == 0 or len(cut_sizes) != 1:
                raise CheckError(f"via {via.getName()} at ({x / 1000:.3f}, {y / 1000:.3f}): {cuts} cuts of sizes {cut_sizes}")
            pair = (via.getBottomLayer().getName(), via.getTopLayer().getName())
            vias.add(pair, box_rect(box), (cut_layer, cuts, cut_sizes.pop(), via.getName(), (x, y)))
            shapes["via"] += 1

    # The sign-off run turns the block pins into plain wires.
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() is not None:
                    wires.add(box.getTechLayer().getName(), box_rect(box), "block pin")
                    shapes["block pin"] += 1

    # Cell and macro pins merge with the grid in the IR network.
    for iterm in net.getITerms():
        if not iterm.getInst().isPlaced():
            continue
        for layer, rect in iterm.getGeometries():
            if layer is not None and layer.getRoutingLevel() != 0:
                wires.add(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), "cell pin")
                shapes["cell pin"] += 1
    return wires, vias, shapes


def wire_width(wires, layer, x0, y0, x1, y1):
    """Width across the segment of the widest shape holding both ends, else of the narrower of two touching shapes."""
    # Same rule as the IR network: the longer side of the segment is its direction.
    along_x = abs(x1 - x0) > abs(y1 - y0)

    def across(rect):
        return rect[3] - rect[1] if along_x else rect[2] - rect[0]

    best = None
    starts = list(wires.at(layer, x0, y0))
    for rect, kind in starts:
        if rect[0] <= x1 <= rect[2] and rect[1] <= y1 <= rect[3]:
            if best is None or across(rect) > best[0]:
                best = (across(rect), kind)
    if best:
        return best

    # A step between a pin and a rail. Both shapes carry the current, so the narrower one counts.
    for rect0, kind0 in starts:
        for rect1, kind1 in wires.at(layer, x1, y1):
            if rect0[0] <= rect1[2] and rect1[0] <= rect0[2] and rect0[1] <= rect1[3] and rect1[1] <= rect0[3]:
                width = min(across(rect0), across(rect1))
                if best is None or width > best[0]:
                    best = (width, f"{kind0} to {kind1}")
    return best


def via_at(vias, pair, points, radius):
    """The via of a layer pair under either node (the one with fewest cuts), else the nearest one."""
    found = None
    for x, y in points:
        for _, item in vias.at(pair, x, y):
            if found is None or item[1] < found[1]:
                found = item
    if found:
        return found, 0

    # The solver merges nodes closer than its node pitch, which can move both ends off the via.
    nearest = None
    for x, y in points:
        for distance, _, item in vias.near(pair, x, y, radius)[:1]:
            if nearest is None or distance < nearest[1]:
                nearest = (item, distance)
    return nearest


def check_net(path, wires, vias, limits, layer_order, cut_basis, via_radius):
    """Worst ratio by layer of one NET.current.csv, the unmatched rows and the vias found off their nodes."""
    header = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
    worst = {}
    rows = defaultdict(int)
    unmatched = defaultdict(list)
    offset = defaultdict(list)
    via_current = defaultdict(float)
    via_info = {}

    def judge(layer, ratio, current, where):
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, current, where)

    with open(path) as handle:
        first = handle.readline().strip()
        if first != header:
            raise CheckError(f"{path}: unread header {first!r}")
        for number, line in enumerate(handle, start=2):
            fields = line.strip().split(",")
            try:
                if len(fields) != 7:
                    raise ValueError
                layer0, layer1 = fields[0], fields[3]
                x0, y0 = round(float(fields[1]) * 1000), round(float(fields[2]) * 1000)
                x1, y1 = round(float(fields[4]) * 1000), round(float(fields[5]) * 1000)
                current = abs(float(fields[6])) * 1e3
                if current != current:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: unread row {line.strip()!r}")
            place = f"({fields[1]}, {fields[2]}) to ({fields[4]}, {fields[5]})"

            # Wire segment
            if layer0 == layer1:
                if limits.get(layer0, ("",))[0] != "ROUTING":
                    raise CheckError(f"{path}:{number}: no DC limit for wires on {layer0}")
                rows[layer0] += 1
                found = wire_width(wires, layer0, x0, y0, x1, y1)
                if found is None or found[0] <= 0:
                    unmatched[layer0].append(place)
                    continue
                width, kind = found
                ratio = current / (width / 1000) / limits[layer0][1]
                shape = "cell pin" if "cell pin" in kind else "grid"
                judge((layer0, shape), ratio, current, f"{width / 1000:g} um wide ({kind}) at {place}")
                continue

            # Via: the rows of one placed via are summed, because the solver can split its cuts
            pair = tuple(sorted((layer0, layer1), key=lambda name: layer_order.get(name, -1)))
            if layer_order.get(pair[1], -9) - layer_order.get(pair[0], -9) != 2:
                raise CheckError(f"{path}:{number}: {layer0} to {layer1} is not a via between adjacent layers")
            found = via_at(vias, pair, ((x0, y0), (x1, y1)), via_radius)
            if found is None:
                unmatched["-".join(pair)].append(place)
                continue
            item, distance = found
            cut_layer = item[0]
            if cut_layer not in limits:
                raise CheckError(f"{path}:{number}: no DC limit for {cut_layer}")
            rows[cut_layer] += 1
            if distance > 0:
                offset[cut_layer].append(distance / 1000)
            key = (pair, item[4])
            via_current[key] += current
            via_info[key] = item

    for key, current in via_current.items():
        cut_layer, cuts, (cut_x, cut_y), via_name, (x, y) = via_info[key]
        if cut_basis == "area":
            density = current / (cuts * cut_x * cut_y / 1e6)
        else:
            density = current / cuts
        judge((cut_layer, "grid"), density / limits[cut_layer][1], current,
              f"{cuts} cuts of {cut_x / 1000:g} x {cut_y / 1000:g} um ({via_name}) at ({x / 1000:.3f}, {y / 1000:.3f})")
    return worst, rows, unmatched, offset


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--db", required=True, help="routed database that the sign-off run read")
    parser.add_argument("--signoff", required=True, help="sign-off output folder with ir/NET.current.csv")
    parser.add_argument("--limit", type=float, default=1.0, help="largest allowed ratio to the LEF's limit")
    parser.add_argument("--via-radius", type=float, default=2.0,
                        help="largest distance in um from a via row's nodes to its via")
    parser.add_argument("--cut-basis", choices=("cut", "area"), default="cut",
                        help="cut-layer limit per cut (default) or per square micron of cut")
    args = parser.parse_args()
    started = time.monotonic()

    try:
        limits = read_limits(args.lef)
        folder = Path(args.signoff)
        files = sorted((folder / "ir").glob("*.current.csv"))
        if not files:
            raise CheckError(f"no ir/NET.current.csv in {folder}")
        if not Path(args.db).is_file():
            raise CheckError(f"no database {args.db}")

        db = odb.dbDatabase.create()
        odb.read_db(db, args.db)
        block = db.getChip().getBlock()
        tech = db.getTech()
        layer_order = {layer.getName(): index for index, layer in enumerate(tech.getLayers())}
        cut_layers = {layer.getName() for layer in tech.getLayers() if layer.getType() == "CUT"}
    except (OSError, CheckError) as error:
        print(f"FAIL: {error}")
        return 1

    passed = True
    worst_ratio = 0.0
    cut_unit = "mA/um2 of cut" if args.cut_basis == "area" else "mA/cut"
    for path in files:
        name = path.name[: -len(".current.csv")]
        try:
            net = block.findNet(name)
            if net is None or net.getSigType() not in ("POWER", "GROUND"):
                raise CheckError(f"{path}: no supply net {name} in {args.db}")
            wires, vias, shapes = load_net(net, cut_layers)
            worst, rows, unmatched, offset = check_net(path, wires, vias, limits, layer_order, args.cut_basis,
                                                       round(args.via_radius * 1000))
        except (OSError, CheckError) as error:
            print(f"FAIL: {error}")
            passed = False
            continue

        print(f"current density of {name} in {path}")
        print("  shapes: " + ", ".join(f"{count} {kind}" for kind, count in sorted(shapes.items())))
        for layer, shape in sorted(worst, key=lambda key: (layer_order[key[0]], key[1])):
            ratio, current, where = worst[layer, shape]
            count = rows[layer]
            layer_type, limit = limits[layer]
            unit = "mA/um" if layer_type == "ROUTING" else cut_unit
            verdict = "pass" if ratio <= args.limit else "FAIL"
            print(f"  {verdict}: {layer:<10} {shape:<8} {count:7d} rows, worst {ratio:.4f} of {limit:g} {unit},"
                  f" {current:.4g} mA through {where}")
            worst_ratio = max(worst_ratio, ratio)
            passed &= ratio <= args.limit
        for layer, distances in sorted(offset.items()):
            print(f"  note: {layer:<10} {len(distances):7d} rows matched to a via up to {max(distances):.3f} um off their nodes")
        for layer, places in sorted(unmatched.items()):
            print(f"  FAIL: {layer:<10} {len(places):7d} rows without a shape, first at {places[0]}")
            passed = False
        if not worst:
            print(f"  FAIL: no rows in {path}")
            passed = False

    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict}: {folder}: worst ratio {worst_ratio:.4f}, limit {args.limit:g},"
          f" cut layers per {args.cut_basis}, {time.monotonic() - started:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
