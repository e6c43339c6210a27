#!/usr/bin/env python3
# Hold margin of a sign-off run

import argparse
import json
import sys
from pathlib import Path


def say(text):
    print(f"hold_margin: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Hold the sign-off run's worst hold slack to the specification's margin.")
    parser.add_argument("report", type=Path, help="the sign-off run's report.json")
    parser.add_argument("--limit", type=float, default=0.05, help="least hold slack in ns, every mode and corner")
    arguments = parser.parse_args()
    if not arguments.report.is_file():
        say(f"FAIL: no sign-off report {arguments.report}")
        return 1
    try:
        report = json.loads(arguments.report.read_text())
        slack = float(report["figures"]["hold_slack_ns"])
    except (ValueError, KeyError, TypeError) as error:
        say(f"FAIL: {arguments.report} gives no hold slack ({error})")
        return 1
    verdict = "pass" if slack >= arguments.limit else "FAIL"
    say(f"{verdict}: worst hold slack {slack:+.3f} ns over every mode and corner of {report.get('name', '?')}, "
        f"at least {arguments.limit:+.3f} ns")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
