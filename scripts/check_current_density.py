#!/usr/bin/env python3
"""Supply-grid current density against the technology LEF's DC limits."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


def read_limits(lef_path):
    """Layer name -> (type, DC limit in mA per um of width or per cut)."""
    text = Path(lef_path).read_text()
    text = re.sub(r"#[^\n]*", "", text)

    # The kit states no CURRENT unit, and LEF's default is the milliampere.
    units = re.search(r"\bUNITS\b(.*?)\bEND\s+UNITS\b", text, re.S)
    if units and re.search(r"\bCURRENT\b", units.group(1)):
        current = re.search(r"\bCURRENT\s+MILLIAMPS\s+(\S+)\s*;", units.group(1))
        if not current:
            raise CheckError(f"{lef_path}: unread CURRENT unit")

    limits = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        layer_type = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not layer_type or layer_type.group(1) not in ("ROUTING", "CUT"):
            continue
        statements = re.findall(r"\bDCCURRENTDENSITY\b([^;]*);", body)
        if not statements:
            continue
        # Only the single average value is read; a WIDTH or CUTAREA table
        # would need its own reading.
        value = re.fullmatch(r"\s*AVERAGE\s+([0-9.eE+-]+)\s*", statements[0])
        if len(statements) != 1 or not value:
            raise CheckError(f"{lef_path}: unread DCCURRENTDENSITY of {name}: {statements}")
        limits[name] = (layer_type.group(1), float(value.group(1)))
    if not limits:
        raise CheckError(f"{lef_path}: no DCCURRENTDENSITY entries")
    return limits


# Column names as the header may give them, in lower case
LAYER_COLUMNS = ("layer",)
CURRENT_COLUMNS = {"current_a": 1e3, "current": 1e3, "i_a": 1e3, "amps": 1e3, "current_ma": 1.0, "i_ma": 1.0}
WIDTH_COLUMNS = ("width_um", "width", "w_um")
CUT_COLUMNS = ("cuts", "cut_count", "cut", "vias")
KIND_COLUMNS = ("kind", "type", "shape")
PIN_COLUMNS = ("pin", "instance", "inst", "iterm")
PLACE_COLUMNS = ("x_um", "y_um", "x", "y", "x0", "y0", "x0_um", "y0_um")


def find_column(header, names):
    for name in names:
        if name in header:
            return header[name]
    return None


def check_file(path, limits):
    """Worst ratio per layer of one NET.current.csv: layer -> (ratio, count, where)."""
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if len(rows) < 2:
        raise CheckError(f"{path}: no rows")
    header = {name.strip().lower(): index for index, name in enumerate(rows[0])}
    layer_column = find_column(header, LAYER_COLUMNS)
    current_column = None
    for name, scale in CURRENT_COLUMNS.items():
        if name in header:
            current_column, to_milliamps = header[name], scale
            break
    width_column = find_column(header, WIDTH_COLUMNS)
    cut_column = find_column(header, CUT_COLUMNS)
    kind_column = find_column(header, KIND_COLUMNS)
    pin_column = find_column(header, PIN_COLUMNS)
    place_columns = [header[name] for name in PLACE_COLUMNS if name in header][:2]
    if layer_column is None or current_column is None or (width_column is None and cut_column is None):
        raise CheckError(f"{path}: unread header {rows[0]}")

    worst = {}
    for number, row in enumerate(rows[1:], start=2):
        if not any(cell.strip() for cell in row):
            continue
        kind = row[kind_column].strip().lower() if kind_column is not None else ""
        # Pins are where the cells draw their current, not grid shapes.
        if "pin" in kind or (pin_column is not None and row[pin_column].strip()):
            continue
        layer = row[layer_column].strip()
        if layer not in limits:
            raise CheckError(f"{path}:{number}: layer {layer!r} has no DC limit in the LEF")
        layer_type, limit = limits[layer]
        try:
            current = abs(float(row[current_column])) * to_milliamps
            if layer_type == "ROUTING":
                if width_column is None:
                    raise ValueError("no width column")
                size = float(row[width_column])
            else:
                if cut_column is None:
                    raise ValueError("no cut column")
                size = float(row[cut_column])
        except (ValueError, IndexError) as error:
            raise CheckError(f"{path}:{number}: unread row {row} ({error})")
        if not math.isfinite(current) or size <= 0:
            raise CheckError(f"{path}:{number}: unread row {row}")
        ratio = current / size / limit
        where = " ".join(row[index] for index in place_columns)
        best, count, place = worst.get(layer, (-1.0, 0, ""))
        worst[layer] = (ratio, count + 1, where) if ratio > best else (best, count + 1, place)
    if not worst:
        raise CheckError(f"{path}: no grid shapes")
    return worst


def check_folder(folder, limits, allowed):
    files = sorted((folder / "ir").glob("*.current.csv"))
    if not files:
        raise CheckError(f"no ir/NET.current.csv in {folder}")
    worst_ratio = 0.0
    for path in files:
        net = path.name[: -len(".current.csv")]
        print(f"current density of {net} in {path}")
        worst = check_file(path, limits)
        for layer in sorted(worst, key=list(limits).index):
            ratio, count, where = worst[layer]
            layer_type, limit = limits[layer]
            unit = "mA/um" if layer_type == "ROUTING" else "mA/cut"
            worst_ratio = max(worst_ratio, ratio)
            verdict = "pass" if ratio <= allowed else "FAIL"
            print(f"{verdict}: {layer:<10} {count:8d} shapes, worst {ratio:7.3f} of {limit:g} {unit} {where}")
    passed = worst_ratio <= allowed
    print(f"{'PASS' if passed else 'FAIL'}: {folder}: worst ratio {worst_ratio:.3f}, limit {allowed:g}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--limit", type=float, default=1.0, help="largest allowed ratio to the LEF's limit")
    parser.add_argument("folders", nargs="+", help="sign-off output folders, each with ir/NET.current.csv")
    args = parser.parse_args()

    try:
        limits = read_limits(args.lef)
    except (OSError, CheckError) as error:
        print(f"FAIL: {error}")
        return 1

    failed = False
    for folder in args.folders:
        try:
            failed |= not check_folder(Path(folder), limits, args.limit)
        except (OSError, CheckError) as error:
            print(f"FAIL: {folder}: {error}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
