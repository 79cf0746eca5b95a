#!/usr/bin/env python3
# Stepping-B design description
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("out")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="constraints of the main mode")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Run the bench and judge the target at the new period
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == args.clock]
    if len(clocks) != 1:
        print(f"stepping_b_design: error: {args.design} has {len(clocks)} clocks on {args.clock}", file=sys.stderr)
        sys.exit(1)
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period

    # Name the stepping-B constraints
    design.setdefault("flow", {})["sdc"] = args.sdc

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"stepping_b_design: {args.out} runs {args.clock} at {args.period} ns")


if __name__ == "__main__":
    main()
