#!/usr/bin/env python3
"""Shard latency from the unit testbench."""

# The latency run prints FIGURE shard_latency (the longest pin-to-pin
# latency of a lookup without a retry) and FIGURE shard_latency_retry (the
# longest with one). Both must stay within the receive buffer's bound.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="output of the testbench run +test=latency")
    parser.add_argument("--bound", type=int, default=9, help="most cycles from input pin to output pin")
    arguments = parser.parse_args()

    try:
        text = open(arguments.log).read()
    except OSError as error:
        sys.exit(f"latency: FAIL cannot read {arguments.log}: {error.strerror}")

    failures = 0
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    passed = "BENCH PASS" in lines and "BENCH FAIL" not in text and not re.search(r"^ERROR", text, re.M)
    print(f"latency: {'ok  ' if passed else 'FAIL'} the latency run {'passed' if passed else 'did not pass'}")
    failures += not passed

    # judge each figure
    for figure, what in (("shard_latency", "without a retry"), ("shard_latency_retry", "with a retry")):
        found = re.findall(rf"^FIGURE {figure} (\d+)$", text, re.M)
        if not found:
            print(f"latency: FAIL no {figure} figure in {arguments.log}")
            failures += 1
            continue
        cycles = int(found[-1])
        good = cycles <= arguments.bound
        failures += not good
        print(f"latency: {'ok  ' if good else 'FAIL'} {cycles} cycles {what}, at most {arguments.bound}")

    if failures:
        print(f"latency: {failures} failures")
        sys.exit(1)
    print("latency: the shard meets its latency bound")


if __name__ == "__main__":
    main()
