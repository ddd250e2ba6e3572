#!/usr/bin/env python3
# Scan chains of a netlist, traced back from each output

import argparse
import sys

from netlist import Connectivity, Netlist, NetlistError, liberty_pins


def trace(connectivity, index):
    """Flops of one chain in shift order, and whether the chain inverts"""
    instances = connectivity.netlist.instances
    in_port = f"scan_in[{index}]"
    net = f"scan_out[{index}]"
    target = net
    flops = []
    inverted = False
    while True:
        driver, passed, flipped = connectivity.source(net)
        inverted ^= flipped
        if driver == ("port", in_port):
            break
        if driver is None or driver[0] in ("port", "constant") or not connectivity.is_scan_flop(driver[0]):
            raise NetlistError(f"chain {index} cannot be traced: {target} comes from {connectivity.describe(driver)}")
        name, pin = driver
        if name in flops:
            raise NetlistError(f"chain {index} cannot be traced: it loops through {name}")
        flops.append(name)
        cell = connectivity.netlist.cells[name]
        inverted ^= connectivity.pin(cell, pin).get("function") == "IQ_N"
        net = instances[name].get("SCD")
        target = f"SCD of {name}"
        if net is None:
            raise NetlistError(f"chain {index} cannot be traced: SCD of {name} is unconnected")
    if not flops:
        raise NetlistError(f"chain {index} has no flops between {in_port} and scan_out[{index}]")
    flops.reverse()
    return flops, inverted


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file of the cells, repeatable")
    parser.add_argument("--plusargs", help="chain lengths and inversions for the shift testbench")
    parser.add_argument("--list", help="flops of every chain in shift order")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        connectivity = Connectivity(netlist, liberty_pins(arguments.liberty))
    except (OSError, NetlistError) as error:
        for line in str(error).splitlines():
            print(f"chains: {line}")
        return 1

    inputs = sorted(int(port[8:-1]) for port in netlist.ports if port.startswith("scan_in["))
    outputs = sorted(int(port[9:-1]) for port in netlist.ports if port.startswith("scan_out["))
    if not inputs or inputs != outputs or inputs != list(range(len(inputs))):
        print(f"chains: scan ports do not pair up (scan_in bits {inputs}, scan_out bits {outputs})")
        return 1

    errors = []
    chains = []
    for index in inputs:
        try:
            flops, inverted = trace(connectivity, index)
        except NetlistError as error:
            errors.append(str(error))
            continue
        chains.append((index, flops, inverted))
        polarity = ", inverting" if inverted else ""
        print(f"chain {index}: {len(flops)} flops from scan_in[{index}] to scan_out[{index}]{polarity}")

    # One chain per scan flop
    owner = {}
    for index, flops, inverted in chains:
        for name in flops:
            if name in owner:
                errors.append(f"{name} is on chains {owner[name]} and {index}")
            owner[name] = index
    scan_flops = [name for name in netlist.instances if connectivity.is_scan_flop(name)]
    missing = [name for name in scan_flops if name not in owner]
    print(f"scan flops: {len(scan_flops)}, on chains: {len(owner)}")
    if missing and not errors:
        errors.append(f"{len(missing)} scan flops are on no chain, such as {', '.join(missing[:5])}")

    if errors:
        for error in errors:
            print(f"chains: {error}")
        return 1

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            words = [f"+chains={len(chains)}"]
            for index, flops, inverted in chains:
                words.append(f"+length{index}={len(flops)}")
                words.append(f"+invert{index}={int(inverted)}")
            handle.write(" ".join(words) + "\n")
    if arguments.list:
        with open(arguments.list, "w") as handle:
            for index, flops, inverted in chains:
                for position, name in enumerate(flops):
                    handle.write(f"{index} {position} {name}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
