#!/usr/bin/env python3
# The clock periods and the SRAM derate that a release's sign-off limits give
# checks/constraints_guard.tcl compares them with the constraints that an own
# timing check has read, so that the figures come from the limits file alone.
# Prints one line a figure, in the limits' own units:
#   clock NAME PERIOD_NS   each [[timing.clock]] entry of the functional mode
#                          that names one clock (the first entry of a name binds)
#   sram_derate_pct N      [limits] typical_view_derate_percent
# Exit 2, with a FAIL line, when the file cannot be read or gives neither.
import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("limits", help="the release's sign-off limits file, such as signoff/recon_wide.limits.toml")
    parser.add_argument("--mode", default="func", help="the mode that the own checks time")
    arguments = parser.parse_args()
    try:
        with open(arguments.limits, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL cannot run: limits {arguments.limits}: {error}")
        return 2

    # Clocks: a wildcard entry ("*") binds no named clock of the checks, and
    # an entry of other modes (shift) is not what the checks time
    periods = {}
    for entry in limits.get("timing", {}).get("clock", []):
        name = entry.get("name", "")
        if any(char in name for char in "*?[") or "period_ns" not in entry:
            continue
        if arguments.mode not in entry.get("modes", [arguments.mode]):
            continue
        periods.setdefault(name, float(entry["period_ns"]))
    derate = limits.get("limits", {}).get("typical_view_derate_percent")
    if not periods:
        print(f"FAIL cannot run: limits {arguments.limits} give no clock period of mode {arguments.mode}")
        return 2
    if derate is None:
        print(f"FAIL cannot run: limits {arguments.limits} give no typical_view_derate_percent")
        return 2
    for name, period in periods.items():
        print(f"clock {name} {period:g}")
    print(f"sram_derate_pct {float(derate):g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
