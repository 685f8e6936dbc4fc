#!/usr/bin/env python3
"""Tests of the floorplan check"""

import copy
import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
SETTINGS = os.path.join(ROOT, "flow", "wdec_lane.tcl")
LIMITS = os.path.join(ROOT, "signoff", "wdec_lane.limits.toml")


def lane_report():
    """A small lane floorplan that meets the lane's settings."""
    die = [0.0, 0.0, 129.6, 86.4]
    core = [2.16, 2.16, 127.44, 84.24]
    width, height = 16.72, 21.6

    def macro(name, x, y, orient, edge):
        return {"name": name, "master": "fakeram7_128x64", "orient": orient, "status": "FIRM",
                "box": [x, y, x + width, y + height], "pin_edge": edge, "cells_in_halo": 0}

    macros = [
        macro("u_raw0.u_macro", 2.16, 2.16, "MY", "east"),
        macro("u_exp0.u_macro", 2.16, 28.08, "MY", "east"),
        macro("u_raw1.u_macro", 110.72, 2.16, "R0", "west"),
        macro("u_exp1.u_macro", 110.72, 28.08, "R0", "west"),
        macro("u_tables.u_macro", 56.43, 62.64, "R0", "west"),
    ]
    pins = [{"name": "clk", "placed": True, "layer": "M5", "side": "bottom", "box": [64.788, 0.0, 64.812, 0.084]}]
    for bit in range(20):
        x = 30.0 + bit
        pins.append({"name": f"bc_data[{bit}]", "placed": True, "layer": "M5", "side": "bottom", "box": [x, 0.0, x + 0.024, 0.084]})
    chains = [{"index": index, "scan_out": f"scan_out[{index}]", "length": 1000, "clocks": ["clk"], "through_block": "",
               "first": f"first{index}", "last": f"last{index}", "fault": ""} for index in range(5)]
    return {"level": "wdec_lane", "stage": "6_place", "die": die, "core": core,
            "cell_area": 3800.0, "tap_area": 40.0, "cells": 26000,
            "rows": [[22.88, 2.16, 108.72, 2.43]], "macros": macros, "pins": pins,
            "supply_pin_layers": ["M6"], "supply_grid_layers": ["M1", "M2", "M5", "M6"],
            "signal_layers": "M2-M6", "clock_layers": "M4-M6", "scan_flops": 5000, "chains": chains}


def run(report, folder, name):
    path = os.path.join(folder, f"{name}.json")
    with open(path, "w") as file:
        json.dump(report, file)
    result = subprocess.run([sys.executable, CHECK, path, SETTINGS, LIMITS], capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    good = lane_report()
    faults = {}

    report = copy.deepcopy(good)
    report["cell_area"] = 6000.0
    faults["utilization above the target"] = report

    report = copy.deepcopy(good)
    report["macros"][0]["cells_in_halo"] = 3
    faults["cells in a halo"] = report

    report = copy.deepcopy(good)
    report["rows"].append([2.16, 24.0, 60.0, 24.27])
    faults["a row through a halo"] = report

    report = copy.deepcopy(good)
    report["macros"][1].update(orient="R0", pin_edge="west")
    faults["pins against the core edge"] = report

    report = copy.deepcopy(good)
    report["pins"][3].update(side="left")
    faults["a pin off the south edge"] = report

    report = copy.deepcopy(good)
    report["pins"][0]["box"] = [20.0, 0.0, 20.024, 0.084]
    faults["the clock pin off centre"] = report

    report = copy.deepcopy(good)
    report["pins"][2]["layer"] = "M7"
    faults["a pin above M6"] = report

    report = copy.deepcopy(good)
    report["chains"][2]["length"] = 2600
    faults["a chain over its length"] = report

    report = copy.deepcopy(good)
    report["chains"][4]["clocks"] = ["clk", "pclk"]
    faults["a chain over two clocks"] = report

    report = copy.deepcopy(good)
    report["chains"][1]["last"] = "u_sync.meta$_DFF_P_"
    faults["a chain ending on a synchronizer"] = report

    report = copy.deepcopy(good)
    del report["chains"][3]
    faults["a missing chain"] = report

    report = copy.deepcopy(good)
    report["supply_grid_layers"].append("M7")
    faults["a supply grid above M6"] = report

    report = copy.deepcopy(good)
    del report["macros"][0]["pin_edge"]
    faults["a report field missing"] = report

    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        code, output = run(good, folder, "good")
        print(f"{'pass' if code == 0 else 'FAIL'}  a lane that meets its settings passes")
        if code:
            print(output)
            failures += 1
        for index, (name, report) in enumerate(faults.items()):
            code, output = run(report, folder, f"fault{index}")
            print(f"{'pass' if code == 1 else 'FAIL'}  {name} fails the check")
            if code != 1:
                print(output)
                failures += 1
    if failures:
        sys.exit(f"test_check_floorplan: {failures} failures")
    print("test_check_floorplan: all passed")


if __name__ == "__main__":
    main()
