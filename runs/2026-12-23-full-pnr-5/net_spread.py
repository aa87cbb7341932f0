#!/usr/bin/env python3
"""Driver site and sink spread of one net in a placed nextpnr netlist (--write output)."""

import argparse
import collections
import json
import re


def site(cell):
    found = re.match(r"X(\d+)/Y(\d+)", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
    return (int(found.group(1)), int(found.group(2))) if found else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("net")
    parser.add_argument("--edge", type=int, default=120, help="first column counted as the right-hand edge")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        module = json.load(handle)["modules"]["top"]
    if args.net not in module["netnames"]:
        raise SystemExit(f"net {args.net} is not in {args.netlist}")
    bit = module["netnames"][args.net]["bits"][0]

    drivers, sinks = [], []
    for name, cell in module["cells"].items():
        for port, connection in cell["connections"].items():
            if bit not in connection:
                continue
            entry = (name, port, cell["type"], site(cell))
            (drivers if cell["port_directions"][port] == "output" else sinks).append(entry)
    if not sinks or any(entry[3] is None for entry in drivers + sinks):
        raise SystemExit("net has no sinks or a cell without a placed site")

    columns = [entry[3][0] for entry in sinks]
    rows = [entry[3][1] for entry in sinks]
    print(f"net {args.net}")
    for name, port, _, location in drivers:
        print(f"driver {name}.{port} at X{location[0]}/Y{location[1]}")
    print(f"sinks {len(sinks)}, X{min(columns)} to X{max(columns)}, Y{min(rows)} to Y{max(rows)}, "
          f"{sum(column >= args.edge for column in columns)} at X{args.edge} or beyond")
    pins = collections.Counter(f"{kind}.{port}" for _, port, kind, _ in sinks)
    print("sink pins " + ", ".join(f"{pin} {count}" for pin, count in pins.most_common()))


if __name__ == "__main__":
    main()
