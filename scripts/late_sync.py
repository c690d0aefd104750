#!/usr/bin/env python3
"""Top testbench runs with late-resolving synchronizers: the run plan and its summary."""

import argparse
import json
import re
import sys
from pathlib import Path

TOD_PERIOD_NS = 6.206
SEEDS = (1, 2, 3, 4)

REVISIONS = {
    "base": ("designs/katydid_pcu.json", "."),
    "final": ("designs/katydid_pcu_final.json", "build/final/src"),
    "final_m1": ("designs/katydid_pcu_final_m1.json", "build/final_m1/src"),
    "final_m2": ("designs/katydid_pcu_final_m2.json", "build/final_m2/src"),
    "base_m1": ("designs/katydid_pcu_base_m1.json", "build/base_m1/src"),
    "fast": ("designs/katydid_pcu_fast.json", "build/fast/src"),
    "final_lp": ("designs/katydid_pcu_final_lp.json", "build/final_lp/src"),
}
MENDED = ("base_m1", "final_m2", "fast", "final_lp")
FAULTY = ("base", "final", "final_m1")

# which synchronizers resolve late (+late_sync_only); ALL names every one
ALL = "all"
TRANSFER = "u_toggle_sync,u_valid_sync"
SELECTIONS = {
    "": "none",
    ALL: "all four",
    TRANSFER: "toggle, valid",
    "u_toggle_sync": "toggle",
    "u_valid_sync": "valid",
    "u_tod_reset_sync": "tod reset",
    "u_core_reset_sync": "core reset",
}

TOD_FAULT = re.compile(r"BENCH FAIL (stamp [0-9a-f]+ is not a count sampled in the last 12 ns|"
                       r"\d+ cases with the time-of-day fault in the survey)")
RESET_EDGE = re.compile(r"BENCH FAIL (missing beat for the change|unexpected beat)")
TOTAL = re.compile(r"late_sync: total (\d+) late of (\d+) changes")
INSTANCE = re.compile(r"late_sync: katydid_tb\.dut\.(\S+)\.u_late (\d+) late of (\d+) changes")
CASE = re.compile(r"CASE ((survey_)?core_release)_([\d.]+)_ns_after_tod_edge_([\d.]+)_ns_before_core_edge")
FAULT_CASE = re.compile(r"TOD FAULT (\S+): ")


def design_runs(revision):
    design = json.load(open(REVISIONS[revision][0]))
    return design["bench"]["plusargs"]


def period_args(revision):
    words = design_runs(revision)[0].split()
    return [word for word in words if word.startswith("+period_ns=")]


def run_of(revision, test):
    runs = [run for run in design_runs(revision) if run.split()[0] == f"+test={test}"]
    if len(runs) != 1:
        sys.exit(f"late_sync: no single {test} run in the {revision} design")
    return runs[0]


def row(revision, run, seed, selection, percent, expected, extra=""):
    return {"revision": revision, "run": run, "seed": seed, "selection": selection, "percent": percent,
            "expected": expected, "extra": extra}


def all_runs(revision):
    runs = design_runs(revision)
    if not any(run.split()[0] == "+test=reset_workaround" for run in runs):
        runs = runs + [" ".join(["+test=reset_workaround"] + period_args(revision))]
    return runs


def plan_rows():
    rows = []

    # Every run of every revision, with all four synchronizers late on half of their changes. The
    # core reset pin is then taken one edge late at random, so the bench leaves the reset cycles
    # open that section Resets of the interface leaves open (+reset_pins_async).
    for revision in REVISIONS:
        for run in all_runs(revision):
            expected = "pass"
            if revision in FAULTY and run.split()[0] == "+test=reset_phase":
                expected = "tod fault"
            rows.append(row(revision, run, "-", "", 0, expected))
            for seed in SEEDS:
                late_expected = expected
                # The faulty revisions' errata fault with rst_core_n alone: with the toggle late its
                # window is 1.491 ns, and one release of this seed lands in it.
                if revision in FAULTY and run.split()[0] == "+test=reset_core" and seed == 1:
                    late_expected = "tod fault, the errata's fault with rst_core_n alone"
                rows.append(row(revision, run, seed, ALL, 50, late_expected, "+reset_pins_async"))

    # Time-of-day reset synchronizer late on every change: the specification's minimum of five
    # clk_tod periods and the errata's sequence pass; one period shorter is a margin check that
    # fails, listed
    for revision in REVISIONS:
        for test in ("reset_tod", "reset_both", "reset_phase", "reset_workaround"):
            run = " ".join([f"+test={test}"] + period_args(revision))
            if test != "reset_workaround":
                run = run_of(revision, test)
            expected = "tod fault" if (revision in FAULTY and test == "reset_phase") else "pass"
            rows.append(row(revision, run, "-", "u_tod_reset_sync", 100, expected))
    for revision in MENDED:
        for test in ("reset_tod", "reset_both", "reset_phase"):
            expected = "tod fault, margin check one clk_tod period short"
            # At 833 ps the rounds of reset_both miss the fault.
            if (revision, test) == ("fast", "reset_both"):
                expected = "pass"
            rows.append(row(revision, run_of(revision, test), "-", "u_tod_reset_sync", 100, expected,
                            "+shorter_tod_periods=1"))
    for revision in FAULTY:
        rows.append(row(revision, run_of(revision, "reset_both"), "-", "u_tod_reset_sync", 100,
                        "tod fault, margin check one clk_tod period short", "+shorter_tod_periods=1"))
        rows.append(row(revision, "+test=reset_workaround", "-", "u_tod_reset_sync", 100,
                        "tod fault, margin check one clk_tod period short", "+shorter_tod_periods=1"))

    # Core reset synchronizer late on every change: e1 and r1 are each taken one edge late
    for revision in REVISIONS:
        rows.append(row(revision, run_of(revision, "reset_core"), "-", "u_core_reset_sync", 100, "pass",
                        "+reset_pins_async"))

    # survey of the errata window on final_m1's RTL at both core periods
    for period in ("", "+period_ns=0.833"):
        survey = " ".join(["+test=reset_phase +tod_fault_survey", period]).strip()
        rows.append(row("final_m1", survey, "-", "", 0, "tod fault"))
        for selection in ("u_toggle_sync", "u_valid_sync", "u_tod_reset_sync"):
            rows.append(row("final_m1", survey, "-", selection, 100, "tod fault"))
        # A late core reset synchronizer takes r1 one edge after the pin, and the window holds against
        # that edge: counted from the pin it is one core period shorter, empty at 943 ps.
        rows.append(row("final_m1", survey, "-", "u_core_reset_sync", 100, "tod fault" if period else "pass",
                        "+reset_pins_async"))
        for seed in SEEDS:
            rows.append(row("final_m1", survey, seed, TRANSFER, 50, "tod fault"))
        for seed in SEEDS:
            rows.append(row("final_m1", survey, seed, ALL, 50, "tod fault", "+reset_pins_async"))
    return rows


# The checks of the check: with the model on and its chance at 0 no synchronizer resolves late, and
# the run must be refused; with the core reset synchronizer late on every change and the bench told
# that the pins are timed, the bench must fail on the reset edge.
def negative_rows():
    return [row("final_m2", run_of("final_m2", "reset_core"), "-", "", 0, "no late event", "+late_sync=0"),
            row("final_m2", run_of("final_m2", "reset_core"), "-", "u_core_reset_sync", 100, "reset edge")]


def plusargs(entry):
    words = entry["run"].split()
    if entry["percent"]:
        words.append(f"+late_sync={entry['percent']}")
        if entry["seed"] != "-":
            words.append(f"+late_seed={entry['seed']}")
        if entry["selection"] and entry["selection"] != ALL:
            words.append(f"+late_sync_only={entry['selection']}")
    return words + entry["extra"].split()


def write_plan(out, rows):
    out.mkdir(parents=True, exist_ok=True)
    for revision, (description, source) in REVISIONS.items():
        design = json.load(open(description))
        prefix = "" if source == "." else source + "/"
        files = design["files"] + [macro["model"] for macro in design["macros"] if "model" in macro]
        files += [f"{prefix}tb/cells/ICGx1_ASAP7_75t_L.sv"] + design["bench"]["files"]
        files += [f"{prefix}tb/pcu_sync_late.sv"]
        for name in files:
            if not Path(name).is_file():
                sys.exit(f"late_sync: {name} of the {revision} file list is missing")
        (out / f"{revision}.f").write_text("\n".join(files) + "\n")

    logs = []
    rules = []
    for number, entry in enumerate(rows):
        entry["log"] = f"{out}/runs/{number:03d}_{entry['revision']}.log"
        entry["plusargs"] = " ".join(plusargs(entry))
        logs.append(entry["log"])
        # A comma would split the argument of the make call.
        arguments = entry["plusargs"].replace(",", "$(comma)")
        rules.append(f"{entry['log']}:\n"
                     f"\t@mkdir -p {out}/runs\n"
                     f"\t@status=0; $(call simulate,$@,{out}/{entry['revision']}.f,katydid_tb,,,,"
                     f"{arguments}) || status=$$?; echo \"exit $$status\" >> $@\n")
    (out / "runs.json").write_text(json.dumps(rows, indent=1) + "\n")
    (out / "runs.mk").write_text(".PHONY: late-sync-runs\nlate-sync-runs: " + " ".join(logs) + "\n\n"
                                 + "\n".join(rules))
    print(f"late_sync: {len(rows)} runs planned in {out}")


def selection_fault(entry, text):
    """Late events must come from the selected synchronizers alone, at the chance asked for."""
    if not entry["percent"]:
        return None
    instances = INSTANCE.findall(text)
    if len(instances) != 4:
        return f"error: {len(instances)} synchronizers reported"
    names = entry["selection"].split(",") if entry["selection"] not in ("", ALL) else []
    for path, late, changes in instances:
        late, changes = int(late), int(changes)
        chosen = not names or any(name in path for name in names)
        if not chosen and late:
            return f"error: {path} late outside the selection"
        if chosen and entry["percent"] == 100 and late != changes:
            return f"error: {path} late on {late} of {changes} changes"
        if chosen and changes >= 20 and not late:
            return f"error: {path} never late in {changes} changes"
    return None


def outcome(entry):
    log = entry["log"]
    if not Path(log).is_file():
        return "error: no log", None, []
    text = Path(log).read_text(errors="replace")
    exits = re.findall(r"^exit (\d+)$", text, re.M)
    total = TOTAL.search(text)
    late = int(total.group(1)) if total else None
    lines = text.splitlines()
    bench = [line for line in lines if line.startswith("BENCH ")]
    if not exits:
        return "error: no exit status", late, lines
    if "LATE SYNC FAIL no synchronizer resolved late" in text:
        return "no late event", late, lines
    if not bench:
        return f"error: exit {exits[-1]} without a BENCH line", late, lines
    fault = selection_fault(entry, text)
    if fault:
        return fault, late, lines
    if bench[0] == "BENCH PASS":
        return ("pass" if exits[-1] == "0" else f"error: exit {exits[-1]} after BENCH PASS"), late, lines
    if TOD_FAULT.match(bench[0]):
        return "tod fault", late, lines
    if RESET_EDGE.match(bench[0]):
        return "reset edge", late, lines
    return "fail: " + bench[0][len("BENCH FAIL "):][:60], late, lines


def window(lines, period):
    """Largest time from the toggle's rising clk_tod edge to r1 that showed the fault, and the smallest
    larger time that did not, over survey cases whose pin moved after that edge."""
    cases = {}
    faults = set()
    for line in lines:
        match = CASE.match(line)
        if match and match.group(2):
            cases[match.group(0)[5:]] = (float(match.group(3)), float(match.group(4)))
        match = FAULT_CASE.match(line)
        if match:
            faults.add(match.group(1))
    seen = [name for name in cases if name in faults]
    if not cases:
        return None
    if not seen:
        return {"cases": len(cases), "faults": 0}
    # The toggle rises on the aimed edge or one clk_tod period after it, and again two periods later.
    first = min(cases[name][0] % (2 * TOD_PERIOD_NS) for name in seen)
    rise = 0.0 if first < TOD_PERIOD_NS else TOD_PERIOD_NS
    points = []
    for name, (offset, gap) in cases.items():
        after_pin = (offset - rise) % (2 * TOD_PERIOD_NS)
        if 0.0 < after_pin < TOD_PERIOD_NS:
            points.append((after_pin + gap, name in faults))
    faulted = [x for x, fault in points if fault]
    if not faulted:
        return {"cases": len(cases), "faults": 0}
    largest = max(faulted)
    clear = [x for x, fault in points if not fault and x > largest]
    holes = [x for x, fault in points if not fault and x < largest and x > min(faulted)]
    return {"cases": len(cases), "faults": len(faulted), "largest": largest,
            "clear": min(clear) if clear else None, "holes": len(holes),
            "six": TOD_PERIOD_NS - 6 * period, "five": TOD_PERIOD_NS - 5 * period}


def sweep_faults(lines):
    counts = {}
    for line in lines:
        match = FAULT_CASE.match(line)
        if match:
            kind = re.sub(r"_[\d.]+_ns_after_tod_edge_[\d.]+_ns_before_core_edge$", "", match.group(1))
            counts[kind] = counts.get(kind, 0) + 1
    return ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items()))


def summary(out):
    rows = json.loads((out / "runs.json").read_text())
    table = []
    windows = []
    misses = []
    differ = 0
    for entry in rows:
        result, late, lines = outcome(entry)
        figures = None
        if "tod_fault_survey" in entry["run"]:
            period = 0.833 if "+period_ns=0.833" in entry["run"] else 0.943
            figures = window(lines, period)
            windows.append((period, entry, figures, sweep_faults(lines)))
            if figures is None and not result.startswith("error"):
                result = "error: no survey cases"
        expected = entry["expected"].split(",")[0]
        same = result == expected
        differ += not same
        run = entry["run"].replace("+test=", "")
        extra = " ".join(word for word in entry["extra"].split() if word not in ("+late_sync=0", "+reset_pins_async"))
        if "+reset_pins_async" in entry["extra"].split():
            extra = (extra + " async pins").strip()
        if extra:
            run += " " + extra
        if entry["extra"] == "+late_sync=0":
            late_on = "all, chance 0"
        else:
            late_on = SELECTIONS[entry["selection"]] if entry["percent"] else "none"
            if entry["percent"] and entry["percent"] != 50:
                late_on += f" {entry['percent']}%"
        entry["late_on"] = late_on
        late_events = "-" if late is None else str(late)
        table.append((entry["revision"], run, str(entry["seed"]), late_on, late_events, result,
                      entry["expected"], "" if same else "DIFFERS"))
        if "," in entry["expected"]:
            note = entry["expected"].split(",", 1)[1].strip()
            seed = "" if entry["seed"] == "-" else f" seed {entry['seed']}"
            misses.append(f"{entry['revision']} {run}{seed}, {late_on}: {result} ({note})")

    heads = ("revision", "run", "seed", "late", "late events", "outcome", "expected", "")
    widths = [max(len(str(line[i])) for line in table + [heads]) for i in range(len(heads))]
    text = [f"Top testbench runs with late-resolving synchronizers ({out})", ""]
    text.append("  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip())
    text.append("  ".join("-" * width for width in widths[:-1]))
    for line in table:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())

    if windows:
        text += ["", "Errata window: time from the clk_tod edge on which the toggle rises to r1, "
                 "survey sweep (20 ps steps), final_m1 RTL", ""]
        text.append(f"{'clk_core':9}{'late':22}{'seed':6}{'cases':7}{'faults':8}{'last fault':12}"
                    f"{'first clear':13}{'holes':7}{'P-6T':8}{'P-5T':8}faults by sweep")
        for period, entry, figures, by_sweep in windows:
            late_on = entry["late_on"]
            seed = str(entry["seed"])
            if figures is None:
                text.append(f"{period * 1000:.0f} ps   {late_on:22}{seed:6}no survey cases")
                continue
            if figures["faults"] == 0:
                text.append(f"{period * 1000:.0f} ps   {late_on:22}{seed:6}{figures['cases']:<7}0       "
                            f"{'-':12}{'-':13}{'-':7}{'':16}{by_sweep}")
                continue
            clear = "-" if figures["clear"] is None else f"{figures['clear']:.3f} ns"
            text.append(f"{period * 1000:.0f} ps   {late_on:22}{seed:6}{figures['cases']:<7}"
                        f"{figures['faults']:<8}{figures['largest']:.3f} ns{'':3}{clear:13}"
                        f"{figures['holes']:<7}"
                        f"{figures['six']:.3f}   {figures['five']:.3f}   {by_sweep}")

    text += ["", "Expected failures, with their reason:"] + [f"  {miss}" for miss in misses] if misses else []
    text.append("")
    if differ:
        text.append(f"late-sync: FAIL, {differ} of {len(rows)} runs differ from their expectation")
    else:
        text.append(f"late-sync: PASS, all {len(rows)} runs as expected")
    (out / "summary.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if differ else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("plan", "summary"))
    parser.add_argument("out", type=Path)
    parser.add_argument("--negative", action="store_true", help="one run with the model on and chance 0")
    args = parser.parse_args()
    if args.step == "plan":
        write_plan(args.out, negative_rows() if args.negative else plan_rows())
        return 0
    return summary(args.out)


if __name__ == "__main__":
    sys.exit(main())
