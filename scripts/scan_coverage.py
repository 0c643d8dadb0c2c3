#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_coverage.py
# Stuck-at coverage of a scan test against its target
# ----------------------------------------------------------------------

import argparse
import json
import sys

CLASSES = ["DT", "DI", "UU", "TI", "BL", "RE", "AU", "ND"]
LEFT_OUT = ["UU", "TI", "BL", "RE"]


def coverage(classes, total):
    detected = classes["DT"] + classes["DI"]
    testable = total - sum(classes[name] for name in LEFT_OUT)
    return 100.0 * detected / testable, 100.0 * detected / total


def main():
    parser = argparse.ArgumentParser(description="Coverage of the pattern generator's summary")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--classes", help="class table by unit, printed with the verdict")
    parser.add_argument("--target", type=float, required=True, help="test coverage in percent, collapsed")
    args = parser.parse_args()

    try:
        with open(args.summary) as handle:
            summary = json.load(handle)
        rows = {}
        for count in ("collapsed", "uncollapsed"):
            classes = summary[f"classes_{count}"]
            total = summary[f"faults_{count}"]
            missing = [name for name in CLASSES if name not in classes]
            if missing or sum(classes.values()) != total:
                raise ValueError(f"{count} classes {sorted(classes)} do not add up to {total} faults")
            rows[count] = (classes, total, *coverage(classes, total))
            stated = summary[f"test_coverage_{count}"]
            if abs(stated - round(rows[count][2], 3)) > 0.0015:
                raise ValueError(f"{count} test coverage stated {stated}, worked out {rows[count][2]:.3f}")
        patterns = int(summary["patterns"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"SCAN COVERAGE FAIL: {args.summary}: {error}")
        return 1

    print(f"{'faults':<12}" + "".join(f"{name:>9}" for name in CLASSES) + f"{'all':>9}{'test':>9}{'fault':>9}")
    for count, (classes, total, test, fault) in rows.items():
        print(f"{count:<12}" + "".join(f"{classes[name]:>9}" for name in CLASSES)
              + f"{total:>9}{test:>8.2f}%{fault:>8.2f}%")
    if args.classes:
        with open(args.classes) as handle:
            print(handle.read().rstrip())
    test = rows["collapsed"][2]
    verdict = "PASS" if test >= args.target else "FAIL"
    print(f"SCAN COVERAGE {verdict}: test coverage {test:.2f}% of collapsed faults against {args.target:.1f}%, "
          f"{patterns} patterns")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
