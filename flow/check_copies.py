#!/usr/bin/env python3
"""Check that every local_copy variable has its own flops in each instance of a netlist."""
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON netlist")
    parser.add_argument("--top", default="comb_top")
    parser.add_argument("--min-groups", type=int, default=1,
                        help="fewest variables with two or more instances expected")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        module = json.load(handle)["modules"][args.top]

    # Same variable in every instance, found by masking the generate indices
    groups = {}
    for name, net in module["netnames"].items():
        if "local_copy" not in net.get("attributes", {}):
            continue
        key = re.sub(r"\[\d+\]", "[*]", name)
        groups.setdefault(key, []).append((name, net["bits"]))

    shared = []
    checked = 0
    for key, members in sorted(groups.items()):
        if len(members) < 2:
            continue
        checked += 1
        owner = {}
        for name, bits in members:
            for bit in bits:
                # A constant bit has no flop to share
                if isinstance(bit, str):
                    continue
                if bit in owner:
                    shared.append(f"{name} shares bit {bit} with {owner[bit]}")
                else:
                    owner[bit] = name

    for line in shared:
        print(f"check_copies: {line}", file=sys.stderr)
    if checked < args.min_groups:
        print(f"check_copies: {checked} local_copy variables with several instances, "
              f"expected at least {args.min_groups}", file=sys.stderr)
        return 1
    if shared:
        return 1
    print(f"check_copies: {checked} variables, every instance with its own flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
