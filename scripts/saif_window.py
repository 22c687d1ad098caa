#!/usr/bin/env python3
"""SAIF of a window of a run, from two SAIFs of the same run recorded from time 0,
one stopped at the window's start and one at its end.

Verilator's SAIF counts from time 0 whenever recording starts, and counts a
toggle for every bit that is 1 when it starts, so the window is taken as the
difference of the two files.
"""

import argparse
import re
import sys

NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")


def fail(message):
    print(f"saif_window: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("end")
    parser.add_argument("output")
    parser.add_argument("--start-ps", type=int, required=True)
    parser.add_argument("--end-ps", type=int, required=True)
    args = parser.parse_args()

    try:
        start_file = open(args.start)
        end_file = open(args.end)
    except OSError as error:
        fail(str(error))

    nets = 0
    toggles = 0
    duration = args.end_ps - args.start_ps
    if duration <= 0:
        fail(f"window from {args.start_ps} to {args.end_ps} ps")

    with start_file, end_file, open(args.output, "w") as output:
        for number, (start, end) in enumerate(zip(start_file, end_file), 1):
            start = start.rstrip("\n")
            end = end.rstrip("\n")
            start_net = NET.match(start)
            end_net = NET.match(end)
            if start_net and end_net:
                indent, name, _, high_start, count_start = start_net.groups()
                _, end_name, _, high_end, count_end = end_net.groups()
                if name != end_name:
                    fail(f"line {number}: {name} against {end_name}")
                high = int(high_end) - int(high_start)
                count = int(count_end) - int(count_start)
                if high < 0 or high > duration or count < 0:
                    fail(f"line {number}: {name} has T1 {high} and TC {count} in a window of {duration}")
                output.write(f"{indent}({name} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {count}))\n")
                nets += 1
                toggles += count
                continue
            if start_net or end_net:
                fail(f"line {number} differs: {start!r} against {end!r}")

            start_duration = DURATION.match(start)
            end_duration = DURATION.match(end)
            if start_duration and end_duration:
                if int(start_duration.group(1)) != args.start_ps or int(end_duration.group(1)) != args.end_ps:
                    fail(f"durations {start_duration.group(1)} and {end_duration.group(1)} ps, "
                         f"the bench gave {args.start_ps} and {args.end_ps} ps")
                output.write(f"(DURATION {duration})\n")
                continue
            if start != end:
                fail(f"line {number} differs: {start!r} against {end!r}")
            if not re.match(r"^\s*(\(SAIFILE|\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|TIMESCALE) .*\)|"
                            r"\(INSTANCE \S+|\(NET|\)|//.*)\s*$", start):
                fail(f"line {number} unparsed: {start!r}")
            output.write(start + "\n")

        if start_file.readline() or end_file.readline():
            fail("the two files differ in length")

    if nets == 0:
        fail("no nets")
    print(f"saif_window: {nets} nets, {toggles} toggles in {duration} ps")


if __name__ == "__main__":
    main()
