"""H-tree report of voltri_lag from the facts that make htree-report gathers."""

import argparse
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CORNERS = ["slow", "fast"]
GENERATOR = ("Written by make htree-report: scripts/htree_report.py from the facts of "
             "scripts/htree_arrivals.tcl and scripts/htree_layout.tcl. Do not edit.")


def read_facts(path):
    try:
        with open(path) as source:
            facts = [line.rstrip("\n").split("\t") for line in source if line.strip()]
    except OSError as error:
        sys.exit(f"htree_report: FAIL, no facts in {path} ({error.strerror})")
    if not facts or facts[-1] != ["end"]:
        sys.exit(f"htree_report: FAIL, {path} is incomplete")
    return facts


def of_kind(facts, kind):
    return [fact[1:] for fact in facts if fact[0] == kind]


def mid(early, late):
    return (float(early) + float(late)) / 2


class Corner:
    def __init__(self, facts, corner):
        session = of_kind(facts, "session")
        if session != [["func", corner]]:
            sys.exit(f"htree_report: FAIL, the {corner} facts come from session {session}")
        self.inputs = dict(of_kind(facts, "input"))
        self.taps = {fact[0]: fact[1:] for fact in of_kind(facts, "tap")}
        self.tap_spread = float(of_kind(facts, "tap_spread")[0][0])
        self.flops = {fact[0]: fact[1:] for fact in of_kind(facts, "flops")}
        self.srams = of_kind(facts, "sram")
        self.roots = of_kind(facts, "root")
        self.buffers = {fact[0]: fact[1:] for fact in of_kind(facts, "buffer")}
        self.holds = of_kind(facts, "hold")
        self.insertion = of_kind(facts, "insertion")[0]
        self.spread = of_kind(facts, "spread")[0]
        self.path_skew = of_kind(facts, "path_skew")[0]
        self.offset = of_kind(facts, "offset")[0]

    def tap(self, group):
        return float(self.taps[group][0])


def groups_of(corners):
    return sorted(corners["slow"].taps)


def header(corners, layout):
    slow = corners["slow"].inputs
    lines = ["H-tree of voltri_lag", GENERATOR, "", "Inputs",
             f"  top netlist: {slow['top netlist']}",
             f"  partition netlist: {slow['partition netlist']}"]
    for corner in CORNERS:
        for level in ("top", "partition"):
            lines.append(f"  {level} parasitics, {corner}: {corners[corner].inputs[level + ' parasitics']}")
    lines.append(f"  top database: {dict(of_kind(layout, 'input'))['top database']}")
    lines += ["",
              "Times are in ns from the clk port at its rising edge, in mode func. An arrival",
              "is the midpoint of the early and the late arrival, so that the 5% derates",
              "cancel. Insertion of a partition counts from its tap."]
    return lines


def tap_table(corners, layout):
    orient = {fact[0]: fact[1] for fact in of_kind(layout, "partition")}
    lines = ["", "Taps", "  partition  orient   slow: arrival  early   late   fast: arrival  early   late   driver"]
    for group in groups_of(corners):
        cells = [corners[corner].taps[group] for corner in CORNERS]
        lines.append(f"  {group:<10} {orient.get(group, '?'):<8} {cells[0][0]:>14} {cells[0][1]:>6} {cells[0][2]:>6}"
                     f" {cells[1][0]:>14} {cells[1][1]:>6} {cells[1][2]:>6}   {cells[0][3]}")
    lines.append(f"  spread of the four  {corners['slow'].tap_spread:>12.3f} {corners['fast'].tap_spread:>29.3f}")
    return lines


def insertion_table(corners, full):
    lines = ["", "Partition insertion from the tap",
             "  partition  corner  flip-flops   first    mean    last  last late   SRAM clock pins"]
    for group in groups_of(corners):
        for corner in CORNERS:
            data = corners[corner]
            tap = data.tap(group)
            count, mean, first, first_time, last, last_time, last_late = data.flops[group]
            srams = [float(fact[2]) - tap for fact in data.srams if fact[0] == group]
            sram_text = f"{min(srams):.3f} to {max(srams):.3f} ({len(srams)} pins)" if srams else "none"
            lines.append(f"  {group:<10} {corner:<6} {int(count):>11} {float(first_time) - tap:>7.3f}"
                         f" {float(mean) - tap:>7.3f} {float(last_time) - tap:>7.3f} {float(last_late) - tap:>10.3f}"
                         f"   {sram_text}")
    if full:
        lines += ["", "  First and last flip-flop of each partition, slow"]
        for group in groups_of(corners):
            flops = corners["slow"].flops[group]
            lines.append(f"  {group}: first {flops[2]}, last {flops[4]}")
        lines += ["", "SRAM clock pins", "  slow: arrival  insertion   fast: arrival  insertion   pin"]
        fast = {fact[1]: fact for fact in corners["fast"].srams}
        for unit, name, arrival, _ in corners["slow"].srams:
            reference = {corner: corners[corner].tap(unit) if unit in corners[corner].taps else 0.0
                         for corner in CORNERS}
            fast_arrival = float(fast[name][2])
            lines.append(f"  {float(arrival):>13.3f} {float(arrival) - reference['slow']:>10.3f}"
                         f" {fast_arrival:>15.3f} {fast_arrival - reference['fast']:>10.3f}   {name}")
        lines.append("  The table SRAM's insertion is its arrival, since it hangs on the top's tree.")
    return lines


def top_table(corners):
    lines = ["", "Top registers by the root of their tree",
             "  root        registers   slow: first   mean   last   fast: first   mean   last"]
    fast = {fact[0]: fact for fact in corners["fast"].roots}
    for root, count, mean, first, last in sorted(corners["slow"].roots):
        other = fast[root]
        lines.append(f"  {root:<11} {int(count):>9} {float(first):>13.3f} {float(mean):>6.3f} {float(last):>6.3f}"
                     f" {float(other[3]):>13.3f} {float(other[2]):>6.3f} {float(other[4]):>6.3f}")
    for corner in CORNERS:
        count, mean = corners[corner].flops["top"][:2]
        lines.append(f"  all, {corner}: {int(count)} registers, mean {float(mean):.3f}")
    return lines


def skew_lines(corners):
    lines = ["", "Flat skew and insertion (the limits are judged at slow by make flat-timing)"]
    for corner in CORNERS:
        data = corners[corner]
        spread, count, spread_all = data.spread
        skew, paths, path = data.path_skew
        top_mean, group_mean, offset = data.offset
        lines += [f"  {corner}: arrival spread {spread} over {count} flip-flops ({spread_all} with the SRAM clock pins)",
                  f"  {corner}: skew on timed paths {skew} over {paths} paths ({path})",
                  f"  {corner}: top registers {top_mean} against the partitions' {group_mean} ({float(offset):+.3f})",
                  f"  {corner}: insertion {data.insertion[0]} (late) at {data.insertion[1]}"]
    return lines


def hold_table(corners, full):
    lines = ["", "Hold between the spine and the partitions' port registers",
             "  The uncommon part of the tree runs from the last pin that launch and capture",
             "  share to each clock pin. Its OCV is what the derates take from the slack there:",
             "  half the late-early difference at each clock pin, less that at the common pin.",
             "  corner  partition  direction  slack  uncommon launch  capture    OCV   common pin"]
    detail = []
    for corner in CORNERS:
        seen = set()
        for fact in corners[corner].holds:
            group, direction, slack, start, end, launch, capture, common = fact[:8]
            launch_early, launch_late, capture_early, capture_late, common_early, common_late = map(float, fact[8:14])
            common_mid = mid(common_early, common_late)
            ocv = ((launch_late - launch_early) + (capture_late - capture_early)) / 2 - (common_late - common_early)
            row = (f"  {corner:<7} {group:<10} {direction:<9} {float(slack):>6.3f}"
                   f" {mid(launch_early, launch_late) - common_mid:>16.3f}"
                   f" {mid(capture_early, capture_late) - common_mid:>8.3f} {ocv:>6.3f}   {common}")
            if (group, direction) not in seen:
                seen.add((group, direction))
                lines.append(row)
            if full:
                detail += [row, f"      {start} -> {end}"]
    if full:
        lines += ["", "  The five worst paths of each partition and direction"] + detail
    return lines


def wire_table(corners, layout, full):
    lengths = {}
    nets = {}
    for net, pins, layer, length in of_kind(layout, "wire"):
        lengths[layer] = lengths.get(layer, 0.0) + float(length)
        nets.setdefault(net, {})[layer] = float(length)
    unknown = sorted(set(lengths) - set(LAYERS))
    if unknown:
        sys.exit(f"htree_report: FAIL, wire on unknown layers {unknown}")
    lines = ["", f"Wire of the H-tree by layer (um), {len(nets)} nets"]
    for layer in LAYERS:
        if layer in lengths:
            lines.append(f"  {layer:<10} {lengths[layer]:>9.1f}")
    high = sum(lengths.get(layer, 0.0) for layer in ("Metal5", "TopMetal1"))
    low = sum(lengths.values()) - high
    below = sorted((sum(length for layer, length in layers.items() if layer not in ("Metal5", "TopMetal1")), net)
                   for net, layers in nets.items())
    lines.append(f"  on Metal5 and TopMetal1 {high:.1f}, below {low:.1f} on "
                 f"{sum(1 for length, _ in below if length > 0)} nets, the most on {below[-1][1]} ({below[-1][0]:.1f})")
    if full:
        width = max(len(net) for net in nets)
        lines += ["", f"  {'net':<{width}}" + "".join(f"{layer:>10}" for layer in LAYERS)]
        for net in sorted(nets):
            lines.append(f"  {net:<{width}}" + "".join(f"{nets[net].get(layer, 0.0):>10.1f}" for layer in LAYERS))
    return lines


def buffer_table(corners, layout, full):
    placed = {fact[0]: fact[1:] for fact in of_kind(layout, "buffer")}
    timed = corners["slow"].buffers
    missing = sorted(set(placed) ^ set(timed))
    if missing:
        sys.exit(f"htree_report: FAIL, buffers not found in both the database and the netlist: {missing[:5]}")
    masters = {}
    for name, (master, _, _) in placed.items():
        kind = "H-tree" if name.startswith("htree_") else "root" if name.startswith("clock_root_") else "root delay"
        masters[(kind, master)] = masters.get((kind, master), 0) + 1
    lines = ["", "Buffers"]
    for (kind, master), count in sorted(masters.items()):
        lines.append(f"  {kind:<11} {master:<22} {count:>3}")
    if full:
        lines += ["", "  buffer               master                    x (um)     y (um)   slow: output   fast: output"]
        for name in sorted(placed):
            master, x, y = placed[name]
            lines.append(f"  {name:<20} {master:<22} {float(x):>9.2f} {float(y):>10.2f}"
                         f" {float(timed[name][3]):>14.3f} {float(corners['fast'].buffers[name][3]):>14.3f}")
    return lines


def report(corners, layout, full):
    lines = header(corners, layout)
    lines += tap_table(corners, layout)
    lines += insertion_table(corners, full)
    lines += top_table(corners)
    lines += skew_lines(corners)
    lines += hold_table(corners, full)
    lines += wire_table(corners, layout, full)
    lines += buffer_table(corners, layout, full)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--full", required=True)
    parser.add_argument("--short", required=True)
    arguments = parser.parse_args()
    corners = {corner: Corner(read_facts(getattr(arguments, corner)), corner) for corner in CORNERS}
    layout = read_facts(arguments.layout)
    for path, full in ((arguments.full, True), (arguments.short, False)):
        with open(path, "w") as output:
            output.write(report(corners, layout, full))


if __name__ == "__main__":
    main()
