#!/usr/bin/env python3
# Writes a short excerpt of a sign-off report: one line a check, its failing items and notes, the
# figures and the verdict, under a first line that names the run.
import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()
    report = json.load(open(args.report))
    lines = [args.title]
    for name, check in report["checks"].items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item["status"] == "pass")
        status = check["status"].upper()
        if status == "NA" or not items:
            text = check.get("reason") or (check["notes"][0] if check.get("notes") else "")
            lines.append(f"{'N/A' if status in ('NA', 'N/A') else status:<5} {name:<12} {text}")
            continue
        lines.append(f"{status:<5} {name:<12} {passed} of {len(items)} items passed, {check['seconds']:.0f} s")
        for item in items:
            if item["status"] != "pass":
                lines.append(f"        {item['status']} {item['name']}: {item.get('text', '')}")
        for note in check.get("notes", []):
            lines.append(f"        note: {note}")
    figures = report.get("figures", {})
    keys = ["setup_slack_ns", "hold_slack_ns", "clock_latency_ns", "port_skew_ns", "ir_drop_pct", "power_mw",
            "lines_percent", "branches_percent", "mutants_percent", "control_mutants_percent", "die_area_um2",
            "placed_cells", "utilisation_pct"]
    lines.append("figures: " + " ".join(f"{key}={figures[key]:.6g}" for key in keys if key in figures))
    lines.append(f"verdict: {report['verdict']}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
