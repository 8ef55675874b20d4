#!/usr/bin/env python3
"""Write the design file of one clock grade.

The clock periods come from the grade table in the functional constraints,
so that the constraints, the flow and the testbench take one value. Every
bench run gets the grade's clock through +period_ns.
"""
import argparse
import json
import re
import sys


def grade_periods(sdc_path):
    text = open(sdc_path).read()
    match = re.search(r"^set clock_periods \{([^}]*)\}", text, re.MULTILINE)
    if not match:
        sys.exit(f"grade_design: no 'set clock_periods {{...}}' line in {sdc_path}")
    fields = match.group(1).split()
    if len(fields) % 2:
        sys.exit(f"grade_design: the grade table in {sdc_path} is not a list of pairs")
    return {fields[i]: float(fields[i + 1]) for i in range(0, len(fields), 2)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    periods = grade_periods(args.sdc)
    if args.grade not in periods:
        sys.exit(f"grade_design: grade {args.grade} is not in {args.sdc} ({', '.join(periods)})")
    core = periods[args.grade]
    design = json.load(open(args.design))

    # clocks
    # ctl_clk is clk divided by two
    clock_periods = {"clk": core, "ctl_clk": 2 * core}
    seen = set()
    for clock in design["clocks"]:
        port = clock["port"]
        if port not in clock_periods:
            sys.exit(f"grade_design: clock {port} has no period in the grade")
        clock["period_ns"] = round(clock_periods[port], 4)
        clock["target_ns"] = round(clock_periods[port], 4)
        seen.add(port)
    if seen != set(clock_periods):
        sys.exit(f"grade_design: {args.design} lacks the clocks {sorted(set(clock_periods) - seen)}")

    # bench runs
    runs = design["bench"]["plusargs"]
    for index, run in enumerate(runs):
        if "+period_ns=" in run:
            sys.exit(f"grade_design: bench run '{run}' already sets its period")
        runs[index] = f"{run} +period_ns={core}"

    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"grade_design: {args.grade} with clk at {core} ns, ctl_clk at {2 * core} ns, "
          f"{len(runs)} bench runs, written to {args.out}")


if __name__ == "__main__":
    main()
