"""Prints a short summary of a sign-off run from its report.json: the verdict, then each check's status,
items passed, finishing time and notes, in the order of the report. Used for the excerpts under runs/."""
import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: report_summary.py OUT/report.json")
    try:
        report = json.load(open(sys.argv[1]))
        checks = report["checks"]
        print(f"summary of {sys.argv[1]} (signoff {report['version']}, {report['name']}, "
              f"release bars {'on' if report['release'] else 'off'}), by runs/report_summary.py")
        for name, check in checks.items():
            items = check["items"]
            passed = sum(1 for item in items if item.get("status") == "pass")
            print(f"{check['status'].upper():<5} {name:<12} {passed} of {len(items)} items passed, "
                  f"{check['seconds']:.0f} s")
            for note in check["notes"]:
                print(f"        note: {note}")
        print(f"verdict: {report['verdict']}")
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"report_summary: cannot read {sys.argv[1]}: {error!r}")


if __name__ == "__main__":
    main()
