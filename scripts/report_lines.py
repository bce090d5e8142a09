#!/usr/bin/env python3
"""Print a sign-off report.json as the command's check lines, for the run excerpts in runs/.

Sign-off runs side by side interleave their printed lines in one log, so the excerpts are
written from each run's own report instead: one line a check in the report's order, its notes
and failed items under it, then the verdict. A report without checks, or a check without a
status, is an error.
"""
import argparse
import json
import sys


def check_lines(name, check):
    status = check.get("status")
    if status is None:
        raise ValueError(f"check {name} has no status")
    items = check.get("items", [])
    notes = check.get("notes", [])
    if status == "n/a":
        reason = notes[0] if notes else "not applicable"
        lines = [f"N/A   {name:<12} {reason}"]
        notes = notes[1:]
    else:
        passed = sum(1 for item in items if item.get("status") == "pass")
        lines = [f"{status.upper():<5} {name:<12} {passed} of {len(items)} items passed, "
                 f"{round(check.get('seconds', 0))} s"]
    for item in items:
        if item.get("status") not in ("pass", "n/a"):
            lines.append(f"        {item.get('status')} {item.get('name')}: {item.get('text', '')}")
    lines.extend(f"        note: {note}" for note in notes)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="build/signoff/NAME/report.json")
    args = parser.parse_args()
    with open(args.report) as handle:
        report = json.load(handle)
    checks = report.get("checks")
    if not checks:
        raise ValueError(f"{args.report} has no checks")
    for name, check in checks.items():
        print("\n".join(check_lines(name, check)))
    passed = [name for name, check in checks.items() if check["status"] == "pass"]
    failed = [name for name, check in checks.items() if check["status"] == "fail"]
    not_applicable = [name for name, check in checks.items() if check["status"] == "n/a"]
    verdict = f"SIGNOFF {report.get('verdict', '?')} {report.get('name', '?')}: {len(passed)} passed"
    if failed:
        verdict += f"; failed: {', '.join(failed)}"
    if not_applicable:
        verdict += f"; not applicable: {', '.join(not_applicable)}"
    print(verdict)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"report lines: {error}", file=sys.stderr)
        sys.exit(1)
