"""Judge and summarize an eqcheck run from its exit status and report.json."""

import argparse
import json
import sys
from pathlib import Path

VERDICT_OF_EXIT = {0: "EQUIVALENT", 1: "NOT-EQUIVALENT"}
SKIP_KINDS = ("unconnected", "no_driver", "multi_driver", "combinational_loop", "opaque_internal")


class ReportError(Exception):
    pass


def load(folder):
    folder = Path(folder)
    try:
        status = int((folder / "exit_status").read_text().strip())
    except (OSError, ValueError) as error:
        raise ReportError(f"{folder}: no readable exit status ({error})")
    try:
        report = json.loads((folder / "report.json").read_text())
    except (OSError, ValueError) as error:
        raise ReportError(f"{folder}: no readable report.json ({error}), checker exit {status}")
    for key in ("verdict", "exit_code", "designs", "comparison", "resources"):
        if key not in report:
            raise ReportError(f"{folder}/report.json has no '{key}'")
    if report["exit_code"] != status:
        raise ReportError(f"{folder}: the report says exit {report['exit_code']}, the checker returned {status}")
    return status, report


def points(report, role):
    for design in report["designs"]:
        if design.get("role") == role:
            return design["compare_points"]
    raise ReportError(f"the report has no {role} design")


def summary(report):
    golden = points(report, "golden")
    comparison = report["comparison"]
    dropped = report.get("counted", {}).get("instances_dropped", [0, 0])
    return {
        "verdict": report["verdict"],
        "compared": comparison["compare_points_compared"],
        "comparable": comparison["compare_points_comparable"],
        "outputs": golden["top_outputs"],
        "registers": golden["sequential_inputs"],
        "box_pins": golden["other"],
        "open": golden["open"] + points(report, "candidate")["open"],
        "wall_s": report["resources"]["wall_s"],
        "dropped": dropped[1] if len(dropped) > 1 else 0,
    }


def complaints(report):
    """What keeps a run from being a full proof, besides its verdict."""
    found = []
    comparison = report["comparison"]
    if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
        found.append(f"{comparison['compare_points_compared']} of {comparison['compare_points_comparable']} "
                     "points compared")
    for role in ("golden", "candidate"):
        design = points(report, role)
        for key in ("open", "broken", "one_sided", "cell_mismatch"):
            if design.get(key):
                found.append(f"{role}: {design[key]} points {key.replace('_', ' ')}")
        for kind in SKIP_KINDS:
            if design["skipped"].get(kind):
                found.append(f"{role}: {design['skipped'][kind]} points skipped as {kind.replace('_', ' ')}")
    counted = report.get("counted", {})
    if report.get("sink_only_pins_ignored") or counted.get("sinks_let_off"):
        found.append("pins that only sink were let off")
    if any(counted.get("no_source_let_off", [])):
        found.append("points without a source were let off")
    return found


def line(name, report):
    figures = summary(report)
    return (f"{name}: {figures['verdict']}, {figures['compared']} of {figures['comparable']} points "
            f"({figures['outputs']} outputs, {figures['registers']} register inputs, {figures['box_pins']} box "
            f"pins), {figures['open']} open, {figures['wall_s']:.1f} s, {figures['dropped']} pinless cells dropped")


def judge_pass(folder):
    status, report = load(folder)
    print(line(folder, report))
    if status != 0 or report["verdict"] != "EQUIVALENT":
        why = report.get("why") or ", ".join(report.get("reasons", []))
        print(f"equivalence: exit {status}, {report['verdict']}, not proved{': ' + why if why else ''}")
        return 1
    found = complaints(report)
    for complaint in found:
        print(f"equivalence: {complaint}")
    if found:
        print("equivalence: not a full proof")
        return 1
    print(f"assumes: {'; '.join(report.get('assumes', []))}")
    return 0


def judge_difference(folder):
    status, report = load(folder)
    differences = report["comparison"].get("differences", [])
    if status != 1 or report["verdict"] != "NOT-EQUIVALENT" or not differences:
        print(f"equivalence: expected a difference (exit 1, NOT-EQUIVALENT), got exit {status}, {report['verdict']} "
              f"with {len(differences)} differences")
        return 1
    first = differences[0]
    print(f"{folder}: NOT-EQUIVALENT as expected, first difference at {first.get('golden')} "
          f"in frame {first.get('frames')}")
    return 0


def table(folders):
    print(f"{'run':<32} {'verdict':<20} {'points':>7} {'outputs':>8} {'registers':>10} {'box pins':>9} "
          f"{'open':>5} {'wall s':>7}")
    failed = 0
    for folder in folders:
        name = "/".join(Path(folder).parts[-2:])
        try:
            status, report = load(folder)
            figures = summary(report)
            verdict = figures["verdict"] if status == 0 and not complaints(report) else f"{figures['verdict']} ({status})"
            failed += verdict != "EQUIVALENT"
            print(f"{name:<32} {verdict:<20} {figures['compared']:>7} {figures['outputs']:>8} "
                  f"{figures['registers']:>10} {figures['box_pins']:>9} {figures['open']:>5} {figures['wall_s']:>7.1f}")
        except ReportError as error:
            failed += 1
            print(f"{name:<32} no result ({error})")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="working folders of the checker")
    parser.add_argument("--expect-difference", action="store_true", help="pass only on a proved difference")
    parser.add_argument("--table", action="store_true", help="one row for each folder")
    arguments = parser.parse_args()
    try:
        if arguments.table:
            return table(arguments.folders)
        judge = judge_difference if arguments.expect_difference else judge_pass
        return max(judge(folder) for folder in arguments.folders)
    except (ReportError, KeyError, TypeError) as error:
        print(f"equivalence: unreadable result: {error!r}")
        return 1


sys.exit(main())
