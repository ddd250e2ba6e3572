#!/usr/bin/env python3
# Netlist copy with one output flop never reset

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))

from netlist import Connectivity, Netlist, NetlistError, connection, liberty_pins, reconnect


def main():
    parser = argparse.ArgumentParser(description="leave the flop behind one output uninitialized in a netlist copy")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--output", required=True, help="output port, such as acq_ready")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        # Not strict, because a net with two drivers elsewhere is for the scan
        # test to report
        connectivity = Connectivity(netlist, liberty_pins(arguments.liberty), strict=False)
        driver, passed, inverted = connectivity.source(arguments.output)
        if driver is None or driver[0] in ("port", "constant") or driver[1] != "Q":
            raise NetlistError(f"{arguments.output} is driven by {connectivity.describe(driver)}, not a flop")
        flop = driver[0]
        pins = netlist.instances[flop]
        resets = [pin for pin in ("RESET_B", "SET_B") if pin in pins]
        if "D" not in pins or not resets:
            raise NetlistError(f"{flop} has no D pin or no reset")

        with open(arguments.netlist) as handle:
            text = handle.read()
        changes = {pin: "1'b1" for pin in resets}
        changes["D"] = connection(text, flop, "Q")
        text = reconnect(text, flop, changes)
    except (OSError, NetlistError) as error:
        print(f"break_output: {error}")
        return 1

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"break_output: {flop} behind {arguments.output} has {', '.join(resets)} tied off and D from its own Q")
    return 0


if __name__ == "__main__":
    sys.exit(main())
