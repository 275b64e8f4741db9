#!/usr/bin/env python3
# ===========================================================================
# bank_duty.py  Bank enable duty and bank power of the slice
# ===========================================================================
"""Enable duty of the slice's banks over a traced window, and the bank power
for the drop analysis, held against the sign-off configuration."""

import argparse
import re
import sys
import tomllib

from activity_map import Window, bank_duty, read_netlist, read_rtl_saif


def liberty_mw(path, clock_ghz):
    """A bank's own Liberty power with its clock running every cycle: the
    clock pin's rise and fall energy (pJ) at the clock rate, and leakage."""
    with open(path) as handle:
        text = handle.read()
    leakage = re.search(r"(?<!default_)cell_leakage_power\s*:\s*([0-9.eE+-]+)", text)
    clock = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}", text, re.S)
    if not leakage or not clock:
        raise SystemExit(f"Error: {path} gives no leakage or no clk pin")
    energy = 0.0
    for kind in ("rise_power", "fall_power"):
        found = re.search(kind + r"\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", clock.group(1))
        if not found:
            raise SystemExit(f"Error: {path} gives no {kind} on its clk pin")
        energy += max(float(value) for value in found.group(1).split(","))
    return energy * clock_ghz + float(leakage.group(1)) / 1000.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-saif", required=True)
    parser.add_argument("--from-ns", type=float, required=True, help="start of the traced window")
    parser.add_argument("--scope", default="smp_slice_tb.dut", help="slice under test in the RTL trace")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice", default="smp_slice")
    parser.add_argument("--macro-mw", action="append", default=[],
                        help="MACRO=MW, a bank's power when enabled every cycle")
    parser.add_argument("--liberty", action="append", default=[],
                        help="MACRO=FILE, the kit Liberty whose own power the sign-off check counts")
    parser.add_argument("--clock-ghz", type=float, default=1.0)
    parser.add_argument("--bank-duty", required=True, help="write each bank's enable duty here")
    parser.add_argument("--config", help="sign-off configuration whose [power] macro_mw is checked")
    parser.add_argument("--tolerance-mw", type=float, default=0.01)
    arguments = parser.parse_args()

    duration, rtl = read_rtl_saif(arguments.rtl_saif, arguments.scope.split("."))
    window = Window(duration, arguments.from_ns * 1000.0)
    instances, _ = read_netlist(arguments.slice_netlist, arguments.slice)
    full_duty_mw = {}
    for item in arguments.macro_mw:
        master, _, value = item.partition("=")
        full_duty_mw[master] = float(value)
    rows = bank_duty(arguments.bank_duty, instances, [""], rtl, window, full_duty_mw)

    # One figure for every bank of a kind: the busiest bank's, so that no
    # bank is counted below its own duty. Sign-off counts the Liberty's own
    # power too, so macro_mw is the shortfall of that below the figure.
    own_mw = {}
    for item in arguments.liberty:
        master, _, path = item.partition("=")
        own_mw[master] = liberty_mw(path, arguments.clock_ghz)
    wanted = {}
    print("bank power, busiest bank of each kind (mW):")
    print(f"  {'macro':<18} {'figure x duty':>14} {'Liberty':>9} {'macro_mw':>9}")
    for master in sorted(full_duty_mw):
        duties = [row[3] for row in rows if row[2] == master]
        if not duties:
            continue
        if master not in own_mw:
            print(f"Error: no Liberty given for {master}")
            return 1
        figure = max(duties) * full_duty_mw[master]
        wanted[master] = round(max(0.0, figure - own_mw[master]), 3)
        print(f"  {master:<18} {figure:>14.3f} {own_mw[master]:>9.3f} {wanted[master]:>9.3f}")

    if not arguments.config:
        return 0
    with open(arguments.config, "rb") as handle:
        given = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    status = 0
    for master, value in sorted(wanted.items()):
        if master not in given and value <= arguments.tolerance_mw:
            print(f"  {arguments.config}: no macro_mw.{master}, as the Liberty's power is the larger")
        elif master not in given:
            print(f"Error: {arguments.config} gives no [power] macro_mw.{master} (measured {value:.3f} mW)")
            status = 1
        elif abs(given[master] - value) > arguments.tolerance_mw:
            print(f"Error: {arguments.config} gives macro_mw.{master} = {given[master]} mW, "
                  f"measured {value:.3f} mW")
            status = 1
        else:
            print(f"  {arguments.config}: macro_mw.{master} = {given[master]} mW, within "
                  f"{arguments.tolerance_mw} mW of the measurement")
    return status


if __name__ == "__main__":
    sys.exit(main())
