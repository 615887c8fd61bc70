#!/usr/bin/env python3
"""Design description of a speed grade, written from the released grade's"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="the released grade's design description")
    parser.add_argument("--suffix", required=True, help="the grade's suffix, such as _1g6")
    parser.add_argument("--period-ns", type=float, required=True, help="the grade's core clock period")
    parser.add_argument("--check", help="compare with this file instead of printing")
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)
    top = design["top"]

    # Set the core clock
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit(f"{args.design}: expected one clock on port clk, found {len(clocks)}")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns

    # Point the flow at the grade's constraints
    released = f"constraints/{top}_"
    for index, sdc in enumerate(design["flow"]["sdc"]):
        if not sdc.startswith(released):
            sys.exit(f"{args.design}: flow constraints {sdc} are not the level's own")
        design["flow"]["sdc"][index] = sdc.replace(released, f"constraints/{top}{args.suffix}_", 1)

    text = json.dumps(design, indent=2) + "\n"
    if not args.check:
        sys.stdout.write(text)
        return
    with open(args.check) as file:
        if file.read() != text:
            sys.exit(f"{args.check} differs from {args.design} at period {args.period_ns} ns: "
                     "make grade-designs and commit it")
    print(f"{args.check}: matches {args.design}")


if __name__ == "__main__":
    main()
