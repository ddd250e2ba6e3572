#!/usr/bin/env python3
# Netlist copy with one scan link broken

import argparse
import sys

from netlist import NetlistError, reconnect


def main():
    parser = argparse.ArgumentParser(description="break one link of a scan chain in a netlist copy")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain list written by chains.py --list")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--pin", required=True, help="SCD or SCE")
    parser.add_argument("--net", required=True, help="net or constant for the pin, such as 1'b0")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    members = []
    with open(arguments.chains) as handle:
        for line in handle:
            index, position, name = line.split(maxsplit=2)
            if int(index) == arguments.chain:
                members.append(name.strip())
    if not members:
        print(f"break_link: chain {arguments.chain} is not in {arguments.chains}")
        return 1
    flop = members[len(members) // 2]

    try:
        with open(arguments.netlist) as handle:
            text = handle.read()
        text = reconnect(text, flop, {arguments.pin: arguments.net})
    except (OSError, NetlistError) as error:
        print(f"break_link: {error}")
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"break_link: {arguments.pin} of {flop} (chain {arguments.chain}, flop {len(members) // 2} of {len(members)}) now on {arguments.net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
