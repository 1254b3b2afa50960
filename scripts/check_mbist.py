#!/usr/bin/env python3
"""Memory test length against the 2,000-clock limit, from the bench's figure."""
import json
import sys

LIMIT = 2000


def main():
    if len(sys.argv) != 2:
        print("usage: check_mbist.py REPORT_JSON")
        return 2
    try:
        with open(sys.argv[1]) as report:
            figures = json.load(report)["figures"]
        clocks = float(figures["bench_max_mbist_clocks"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"check_mbist: cannot read the bench's mbist_clocks figure from {sys.argv[1]}: {error}")
        return 2
    verdict = "pass" if clocks <= LIMIT else "FAIL"
    print(f"{verdict}  MBIST takes {clocks:.0f} clocks, limit {LIMIT}")
    return 0 if clocks <= LIMIT else 1


if __name__ == "__main__":
    sys.exit(main())
