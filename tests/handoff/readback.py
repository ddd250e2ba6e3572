#!/usr/bin/env python3
# Read-back of the hand-off views

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SETUP = "flow/lock_manager/setup.tcl"
KINDS = ("lef", "liberty", "netlist", "reference", "gds")

# Warnings and errors that fail a view
COMPLAINT = re.compile(r"^\s*(warning|error)\b|\[(warning|error)\b", re.IGNORECASE)


def setup_values():
    with open(SETUP) as handle:
        text = handle.read()
    design = re.search(r"^set design (\S+)", text, re.MULTILINE).group(1)
    corners = re.search(r"^set corners \{([^}]*)\}", text, re.MULTILINE).group(1).split()
    return design, dict(zip(corners[0::2], corners[1::2]))


def version(command):
    try:
        result = subprocess.run([command, "-version"], capture_output=True, text=True, timeout=60)
    except OSError:
        return "(not found)"
    return (result.stdout.strip().splitlines() or ["?"])[-1]


class Check:
    def __init__(self, name, view, tool, command, environment=None, pins=None):
        self.name = name
        self.view = view
        self.tool = tool
        self.command = command
        self.environment = environment or {}
        self.pins = pins
        self.passed = False
        self.detail = ""

    def run(self, log_dir):
        log = os.path.join(log_dir, f"{self.name}.log")
        environment = dict(os.environ, **self.environment)
        try:
            result = subprocess.run(self.command, env=environment, capture_output=True, text=True)
            output = result.stdout + result.stderr
            status = result.returncode
        except OSError as error:
            output, status = str(error), 1
        with open(log, "w") as handle:
            handle.write(output)

        lines = output.splitlines()
        verdicts = [line for line in lines if line.startswith("readback: ")]
        complaints = [line.strip() for line in lines if COMPLAINT.search(line) and not line.startswith("readback: ")]
        verdict = verdicts[-1][len("readback: "):] if verdicts else ""
        if status == 0 and verdict.startswith("pass ") and not complaints:
            self.passed = True
            self.detail = verdict.removeprefix("pass ")
            return True
        if status != 0 or not verdict.startswith("pass "):
            self.detail = verdict.removeprefix("fail ") or f"ended with status {status} and no verdict"
        else:
            self.detail = complaints[0]
        if complaints:
            self.detail += f" ({len(complaints)} warnings or errors, see {log})"
        return False


def read_pins(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def main():
    parser = argparse.ArgumentParser(description="read the hand-off views back")
    parser.add_argument("handoff", help="folder of the views; readback.txt is written there")
    parser.add_argument("--reference", required=True, help="folder of the port slacks written at hand-off")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--only", default=",".join(KINDS), help="comma-separated from " + ", ".join(KINDS))
    parser.add_argument("--corners", help="comma-separated roles, default every corner")
    parser.add_argument("--modes", default="func,shift")
    arguments = parser.parse_args()

    design, corners = setup_values()
    roles = arguments.corners.split(",") if arguments.corners else ["slow", "typical", "fast"]
    kinds = arguments.only.split(",")
    handoff = arguments.handoff
    os.makedirs(arguments.logs, exist_ok=True)
    common = {"HANDOFF_DIR": handoff, "HANDOFF_REFERENCE": arguments.reference}
    threads = ["-threads", arguments.threads]

    checks = []
    if "lef" in kinds:
        checks.append(Check(
            "lef", f"{design}.lef with sky130_fd_sc_hd.tlef", f"OpenROAD {version('openroad')}",
            ["openroad", "-no_init", "-no_splash", *threads, "-exit", os.path.join(HERE, "lef.tcl")],
            common, os.path.join(arguments.logs, "lef.pins")))
    if "liberty" in kinds:
        for role in roles:
            checks.append(Check(
                f"liberty_{role}", f"{design}_{corners[role]}.lib", f"OpenSTA {version('sta')}",
                ["sta", "-no_init", "-no_splash", *threads, "-exit", os.path.join(HERE, "liberty.tcl")],
                dict(common, HANDOFF_CORNER=role), os.path.join(arguments.logs, f"liberty_{role}.pins")))
    if "netlist" in kinds:
        for role in roles:
            for mode in arguments.modes.split(","):
                corner = corners[role]
                checks.append(Check(
                    f"netlist_{mode}_{role}", f"{design}.v, {design}_{mode}_{corner}.sdc, {design}_{corner}.spef",
                    f"OpenSTA {version('sta')}",
                    ["sta", "-no_init", "-no_splash", *threads, "-exit", os.path.join(HERE, "netlist.tcl")],
                    dict(common, HANDOFF_CORNER=role, HANDOFF_MODE=mode),
                    os.path.join(arguments.logs, f"netlist_{mode}_{role}.pins")))
    if "reference" in kinds:
        for role in roles:
            for mode in arguments.modes.split(","):
                checks.append(Check(
                    f"reference_{mode}_{role}", f"{design}_{mode}_{corners[role]}.sdc reference registers",
                    f"OpenROAD {version('openroad')}",
                    ["openroad", "-no_init", "-no_splash", *threads, "-exit", os.path.join(HERE, "reference.tcl")],
                    dict(common, HANDOFF_CORNER=role, HANDOFF_MODE=mode)))
    if "gds" in kinds:
        checks.append(Check(
            "gds", f"{design}.gds", "KLayout",
            [sys.executable, os.path.join(HERE, "gds.py"), os.path.join(handoff, f"{design}.gds"), design]))

    for check in checks:
        if check.pins:
            check.environment["READBACK_PINS"] = check.pins
            if os.path.exists(check.pins):
                os.remove(check.pins)
        check.run(arguments.logs)
        print(f"{check.view}: {'pass' if check.passed else 'FAIL'} {check.detail}", flush=True)

    # Same pins and outline in all views
    rows = [(check.view, check.tool, "pass" if check.passed else "FAIL", check.detail) for check in checks]
    named = {check.view: read_pins(check.pins) for check in checks if check.pins and check.passed}
    if len(named) > 1:
        first, pins = next(iter(named.items()))
        differing = [view for view, other in named.items() if other != pins]
        if differing:
            rows.append(("pin names", "", "FAIL", f"{differing[0]} differs from {first}"))
        else:
            rows.append(("pin names", "", "pass", f"{len(named)} views name the same {len(pins)} signal pins"))
    sizes = {}
    for check in checks:
        found = re.search(r"(\d+\.\d+) x (\d+\.\d+) um", check.detail)
        if check.passed and found and check.name in ("lef", "gds"):
            sizes[check.name] = found.groups()
    if len(sizes) == 2:
        if sizes["lef"] == sizes["gds"]:
            rows.append(("outline", "", "pass", f"layout and abstract both {' x '.join(sizes['lef'])} um"))
        else:
            rows.append(("outline", "", "FAIL", f"layout {' x '.join(sizes['gds'])} um, abstract {' x '.join(sizes['lef'])} um"))

    widths = [max(len(row[column]) for row in rows) for column in range(3)]
    with open(os.path.join(handoff, "readback.txt"), "w") as handle:
        for row in rows:
            handle.write("  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[3] + "\n")
    failed = [row[0] for row in rows if row[2] != "pass"]
    if failed:
        print(f"readback: {len(failed)} of {len(rows)} failed: {', '.join(failed)}")
        return 1
    print(f"readback: all {len(rows)} passed, summary in {os.path.join(handoff, 'readback.txt')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
