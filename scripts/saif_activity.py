#!/usr/bin/env python3
"""Toggle rate and time high of every bit below one scope of a SAIF file"""

import argparse
import re
import sys

TOKEN = re.compile(r'\(|\)|[^\s()]+')
ARRAY_BIT = re.compile(r'(.*)\[(\d+)\]\[(\d+)\]')


def read_saif(path):
    """Duration, time unit in seconds and {path: (T0, T1, TC)} of every net bit"""
    with open(path) as file:
        text = file.read()
    tokens = TOKEN.findall(text)
    nets = {}
    scope = []
    duration = None
    unit = None
    stack = []
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "(":
            head = tokens[index + 1]
            if head == "INSTANCE":
                scope.append(tokens[index + 2].replace("\\", ""))
                stack.append("INSTANCE")
                index += 3
                continue
            if head == "DURATION":
                duration = float(tokens[index + 2])
            elif head == "TIMESCALE":
                match = re.fullmatch(r"(\d+)(s|ms|us|ns|ps|fs)", "".join(tokens[index + 2:index + 4])
                                     if not re.search(r"[a-z]", tokens[index + 2]) else tokens[index + 2])
                if match:
                    unit = int(match.group(1)) * {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9,
                                                  "ps": 1e-12, "fs": 1e-15}[match.group(2)]
            elif stack and stack[-1] == "NET" and head not in ("NET", "PORT"):
                # One bit: (name (T0 a) (T1 b) ... (TC c))
                name = head.replace("\\", "")
                values = {}
                position = index + 2
                while tokens[position] == "(":
                    values[tokens[position + 1]] = float(tokens[position + 2])
                    position += 4
                nets["/".join(scope + [name])] = (values.get("T0", 0.0), values.get("T1", 0.0),
                                                  values.get("TC", 0.0))
                index = position + 1
                continue
            stack.append(head)
            index += 2
            continue
        if token == ")":
            if stack:
                if stack.pop() == "INSTANCE":
                    scope.pop()
        index += 1
    if duration is None or unit is None:
        sys.exit(f"{path}: no DURATION or TIMESCALE")
    return duration, unit, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif")
    parser.add_argument("--from-ns", type=float, default=0.0, help="time the dump started")
    parser.add_argument("--period-ns", type=float, required=True, help="clock period the rates count in")
    parser.add_argument("--table", action="append", required=True, metavar="SCOPE=FILE",
                        help="instance path with / between levels, and its table")
    parser.add_argument("--busy", action="append", default=[], metavar="NET",
                        help="a net that must be high in at least the busy share of the window")
    parser.add_argument("--busy-share", type=float, default=0.98,
                        help="share of the window that each busy net must be high in")
    args = parser.parse_args()

    # The dump counts T0 from time zero, so the window is taken from the
    # duration less the start, and the time high from T1 alone.
    duration, unit, nets = read_saif(args.saif)
    window_s = duration * unit - args.from_ns * 1e-9
    if window_s <= 0:
        sys.exit(f"{args.saif}: the dump ends before {args.from_ns} ns")
    periods = window_s / (args.period_ns * 1e-9)
    print(f"Activity: {args.saif}, {window_s * 1e9:.1f} ns from {args.from_ns} ns, "
          f"{periods:.0f} periods of {args.period_ns} ns")

    # Check that the window is the busy part of the run
    failed = False
    for name in args.busy:
        if name not in nets:
            print(f"FAIL {name}: not in the dump")
            failed = True
            continue
        high = nets[name][1] * unit / window_s
        status = "ok" if high >= args.busy_share else "FAIL"
        print(f"{status} {name}: high in {100 * high:.1f}% of the window")
        failed |= status == "FAIL"

    for pair in args.table:
        scope, _, path = pair.partition("=")
        prefix = scope.rstrip("/") + "/"
        rows = 0
        toggles = 0.0
        bits = {}
        for name, (_, t1, tc) in nets.items():
            if name.startswith(prefix):
                bits[name[len(prefix):]] = (tc / periods, min(1.0, t1 * unit / window_s))
                toggles += tc / periods

        # Name each bit of an array of words also by its place in the joined word
        # Synthesis joins the last array index with the bit index, as in
        # landing[t][k] for landing[t][d][b]. Only the bit within the word is
        # certain, since the order of the entries depends on synthesis. The
        # entries of one array take the same stream, so their rates agree.
        widths = {}
        for name in bits:
            match = ARRAY_BIT.fullmatch(name)
            if match:
                stem = match.group(1)
                widths[stem] = max(widths.get(stem, 0), int(match.group(3)) + 1)
        joined = {}
        for name, value in bits.items():
            match = ARRAY_BIT.fullmatch(name)
            if match:
                stem = match.group(1)
                alias = f"{stem}[{int(match.group(2)) * widths[stem] + int(match.group(3))}]"
                if alias not in bits:
                    joined[alias] = value

        with open(path, "w") as out:
            out.write(f"# Activity below {scope}, from {args.saif} by scripts/saif_activity.py\n")
            out.write(f"# period_ns {args.period_ns} periods {periods:.1f}\n")
            for name, (rate, high) in list(bits.items()) + list(joined.items()):
                out.write(f"{name} {rate:.6f} {high:.6f}\n")
                rows += 1
        if not rows:
            print(f"FAIL {scope}: nothing below it in the dump")
            failed = True
        else:
            print(f"Activity: {len(bits)} bits below {scope}, {toggles:.0f} toggles a period, "
                  f"{len(joined)} also by joined index, in {path}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
