#!/usr/bin/env python3
"""Resolved hand-off constraints against the sourcing ones they were written from."""

import argparse
import collections
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TIMING = os.path.join(ROOT, "scripts", "check_handoff_sdc.tcl")
MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")

# Commands of SDC 2.1 that the hand-off may hold, and the object queries allowed inside brackets
SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_clock_sense", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_disable_timing", "set_case_analysis", "set_timing_derate",
    "set_driving_cell", "set_input_transition", "set_load", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_operating_conditions", "set_ideal_network", "set_sense",
}
QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
    "all_inputs", "all_outputs", "all_clocks", "all_registers",
}

CASE_FORM = "REVISION:LEVEL:RESULTS:SLICE_VIEWS:FUNC_SDC:SHIFT_SDC"
LOADED = "check_handoff_sdc: reading "
READ = "check_handoff_sdc: read "
REFERENCE = re.compile(r"-clock \[get_clocks \{([^{}]+)\}\].*?-reference_pin \[get_pins \{([^{}]+)\}\]")


class Case:
    """One routed level of one revision, with the sourcing constraints of each mode."""

    def __init__(self, text, sdc_dir):
        fields = text.split(":")
        if len(fields) != 6:
            sys.exit("check_handoff_sdc: a case is %s, not %s" % (CASE_FORM, text))
        self.revision, self.level, self.results, self.slice_views = fields[:4]
        self.sources = dict(zip(MODES, fields[4:]))
        self.folder = os.path.join(sdc_dir, self.revision, self.level)
        self.spef = os.path.join(self.folder, self.level + ".spef")
        self.resolved = {}

    def resolved_sdc(self, mode, corner):
        name = "%s.%s.%s.sdc" % (self.level, mode, corner)
        return self.resolved.get((mode, corner)) or os.path.join(self.folder, name)

    def label(self, mode, corner):
        return "%s %s %s %s" % (self.revision, self.level, mode, corner)


def lint(path):
    """Problems that keep a timer other than the flow's from reading the file as it stands."""
    problems = []
    with open(path) as handle:
        text = re.sub(r"\\\n", " ", handle.read())
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if "{*}" in line:
            problems.append("line %d: argument expansion {*}" % number)
        command = line.split()[0]
        if command not in SDC_COMMANDS:
            problems.append("line %d: %s is not an SDC command" % (number, command))
        depth = 0
        for at, char in enumerate(line):
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            elif depth == 0 and char == "$":
                problems.append("line %d: Tcl variable %s" % (number, line[at:].split()[0]))
            elif depth == 0 and char == ";":
                problems.append("line %d: a second command after ;" % number)
            elif depth == 0 and char == "[":
                query = line[at + 1:].split()[0].rstrip("]")
                if query not in QUERIES:
                    problems.append("line %d: [%s] is no object query" % (number, query))
    return problems


def references(path):
    """{clock: set of reference pins} of a constraint file."""
    found = collections.defaultdict(set)
    with open(path) as handle:
        for line in handle:
            for clock, pin in REFERENCE.findall(line):
                found[clock].add(pin)
    return found


def read_report(path):
    """Port names, the worst slack of each bus and side, and the worst path of each port endpoint."""
    ports, groups, paths = set(), {}, collections.Counter()
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port" and len(fields) == 2:
                ports.add(fields[1])
            elif fields[0] == "group" and len(fields) == 6:
                groups[(fields[1], fields[2], fields[3])] = (fields[4], fields[5])
            elif fields[0] == "path" and len(fields) == 6:
                paths[tuple(fields[1:4]) + (fields[5],)] += 1
            else:
                raise ValueError("%s: cannot read the line %r" % (path, line))
    if not groups:
        raise ValueError("%s: no port group" % path)
    return ports, groups, paths


def shown(value):
    return "none timed" if value is None else "%.4f ps" % value


def worst(groups, side):
    values = [float(ps) for (_, _, each), (ps, _) in groups.items() if each == side and ps != "none"]
    return min(values) if values else None


def brief(lines):
    """The first of some constraint lines, without its reference pin, and how many there are."""
    if not lines:
        return "none"
    first = re.sub(r" -reference_pin \[get_pins \{[^{}]*\}\]", "", lines[0])
    return "%d such as '%s'" % (len(lines), first[:110])


def effective(path):
    """The constraints as the timer holds them, one command a line, in a fixed order."""
    with open(path) as handle:
        text = re.sub(r"\\\n\s*", " ", handle.read())
    return sorted(line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#"))


def signoff_runs(case, signoff_dir):
    """Sign-off runs whose layout was read from this case's DEF."""
    found = []
    definition = os.path.realpath(os.path.join(ROOT, case.results, "6_final.def"))
    if not os.path.isdir(signoff_dir):
        return found
    for name in sorted(os.listdir(signoff_dir)):
        export = os.path.join(signoff_dir, name, "layout", "export.tcl")
        if not os.path.isfile(export):
            continue
        with open(export) as handle:
            match = re.search(r'set ::so::def "([^"]*)"', handle.read())
        if match and os.path.realpath(match.group(1)) == definition:
            found.append(os.path.join(signoff_dir, name))
    return found


def signoff_timing(run, mode, corner):
    """Libraries, parasitics, netlist and figures of a finished sign-off timing session, or None."""
    folder = os.path.join(run, "timing", mode, corner.upper())
    facts = os.path.join(folder, "sta.tsv")
    script = os.path.join(folder, "sta.tcl")
    spef = os.path.join(run, "parasitics", corner.upper() + ".spef")
    netlist = os.path.join(run, "layout", "final.v")
    if not all(os.path.isfile(path) for path in (facts, script, spef, netlist)):
        return None
    with open(facts) as handle:
        lines = [line.rstrip("\n").split("\t") for line in handle]
    if not lines or lines[-1] != ["end"]:
        return None
    with open(script) as handle:
        match = re.search(r"^set ::so::libs \[list (.*)\]$", handle.read(), re.M)
    if not match:
        raise ValueError("%s: no library list" % script)
    rows = collections.Counter()
    nearest = collections.defaultdict(set)
    for fields in lines:
        if fields[0] == "slack":
            rows[(fields[1], fields[5], fields[6], fields[4])] += 1
        elif fields[0] == "nearest":
            clock, pin = fields[1].split(",", 1)
            nearest[clock].add(pin)
    return {"libraries": shlex.split(match.group(1)), "spef": spef, "netlist": netlist, "rows": rows,
            "nearest": nearest, "folder": folder}


class Checker:
    def __init__(self, args):
        self.args = args
        self.pool = concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs)

    def session(self, tool, environment, log):
        command = ["taskset", "-c", self.args.cpus, tool, "-no_splash", "-threads", "1", "-exit", TIMING]
        with open(log, "w") as handle:
            return subprocess.run(command, cwd=ROOT, env=dict(os.environ, **environment), stdout=handle,
                                  stderr=subprocess.STDOUT).returncode

    def check(self, case, mode, corner):
        """PASS or FAIL lines and the figures of one level, mode and corner. A check that cannot run fails."""
        try:
            return self.compare(case, mode, corner)
        except Exception as error:
            label = case.label(mode, corner)
            return ["FAIL %s: the check could not run, %s: %s" % (label, type(error).__name__, error)], {"case": label}

    def compare(self, case, mode, corner):
        label = case.label(mode, corner)
        work = os.path.join(self.args.work, case.revision, case.level)
        os.makedirs(work, exist_ok=True)
        stem = os.path.join(work, "%s.%s" % (mode, corner))
        resolved = case.resolved_sdc(mode, corner)
        figures = {"case": label}
        for path in (resolved, case.spef, case.sources[mode], os.path.join(case.results, "6_final.def"),
                     os.path.join(case.results, "6_final.v")):
            if not os.path.isfile(os.path.join(ROOT, path)):
                return ["FAIL %s: %s is missing" % (label, path)], figures
        problems = lint(os.path.join(ROOT, resolved))
        if problems:
            return ["FAIL %s: %s is no plain SDC, %s" % (label, resolved, "; ".join(problems[:3]))], figures

        common = {"CHECK_LEVEL": case.level, "CHECK_CORNER": corner.upper(), "CHECK_SLICE_VIEWS": case.slice_views,
                  "FLOW_HOME": self.args.flow_home}
        original = dict(common, CHECK_SIDE="original", CHECK_SDC=case.sources[mode], CHECK_SPEF=case.spef,
                        CHECK_DEF=os.path.join(case.results, "6_final.def"), CHECK_REPORT=stem + ".original.tsv")
        plain = dict(common, CHECK_SIDE="resolved", CHECK_SDC=resolved, CHECK_SPEF=case.spef,
                     CHECK_NETLIST=os.path.join(case.results, "6_final.v"), CHECK_REPORT=stem + ".resolved.tsv")
        runs = {"original": self.pool.submit(self.session, self.args.layout_tool, original, stem + ".original.log"),
                "resolved": self.pool.submit(self.session, self.args.timer, plain, stem + ".resolved.log")}
        compared = []
        for run in signoff_runs(case, self.args.signoff_dir):
            timing = signoff_timing(run, mode, corner)
            name = os.path.basename(run)
            if timing is None:
                figures.setdefault("unfinished", []).append(name)
                continue
            report = "%s.signoff_%s.tsv" % (stem, name)
            environment = dict(common, CHECK_SIDE="resolved", CHECK_SDC=resolved, CHECK_SPEF=timing["spef"],
                               CHECK_NETLIST=timing["netlist"], CHECK_LIBERTY=" ".join(timing["libraries"]),
                               CHECK_REPORT=report)
            compared.append((name, timing, report, self.pool.submit(self.session, self.args.timer, environment,
                                                                     report[:-4] + ".log")))

        lines = []
        for side, future in runs.items():
            status = future.result()
            if status != 0:
                return ["FAIL %s: the %s session ended with %d, see %s.%s.log"
                        % (label, side, status, stem, side)], figures
        with open(stem + ".resolved.log") as handle:
            log = handle.read()
        if LOADED not in log or READ not in log:
            return ["FAIL %s: the timer did not get through %s" % (label, resolved)], figures
        during = log.split(LOADED, 1)[1].split(READ, 1)[0].splitlines()[1:]
        if during:
            return ["FAIL %s: the timer said %d things while reading %s: %s"
                    % (label, len(during), resolved, during[0].strip())], figures
        try:
            _, before_groups, before_paths = read_report(stem + ".original.tsv")
            ports, after_groups, after_paths = read_report(stem + ".resolved.tsv")
        except (OSError, ValueError) as error:
            return ["FAIL %s: %s" % (label, error)], figures

        figures.update(setup_original=worst(before_groups, "max"), setup_resolved=worst(after_groups, "max"),
                       hold_original=worst(before_groups, "min"), hold_resolved=worst(after_groups, "min"))
        chosen = references(os.path.join(ROOT, resolved))
        figures["references"] = {clock: sorted(pins) for clock, pins in chosen.items()}
        held = effective(stem + ".original.tsv.sdc")
        read = effective(stem + ".resolved.tsv.sdc")
        differences = []
        if held != read:
            lost = sorted(set(held) - set(read))
            gained = sorted(set(read) - set(held))
            differences.append("the constraints read back differ, %s gone and %s new"
                               % (brief(lost), brief(gained)))
        for key in sorted(set(before_groups) | set(after_groups)):
            if before_groups.get(key) != after_groups.get(key):
                differences.append("%s %s %s slack %s ps, resolved %s ps" % (key + (
                    before_groups.get(key, ("none",))[0], after_groups.get(key, ("none",))[0])))
        if before_paths != after_paths:
            differences.append("%d port paths differ" % len(set(before_paths) ^ set(after_paths)))
        if any(len(pins) != 1 for pins in chosen.values()) or not chosen:
            differences.append("reference registers %s" % figures["references"])
        if differences:
            lines.append("FAIL %s: %s" % (label, "; ".join(differences[:3])))
        else:
            named = ", ".join("%s %s" % (clock, pins[0]) for clock, pins in sorted(figures["references"].items()))
            lines.append("PASS %s: setup %s, hold %s as the sourcing constraints, reference %s"
                         % (label, shown(figures["setup_resolved"]), shown(figures["hold_resolved"]), named))

        for name, timing, report, future in compared:
            lines.append(self.against_signoff(label, name, timing, report, future.result(), chosen, figures))
        for name in figures.get("unfinished", []):
            lines.append("NOTE %s: sign-off run %s has no finished timing here, not compared" % (label, name))
        return lines, figures

    def against_signoff(self, label, name, timing, report, status, chosen, figures):
        if status != 0:
            return "FAIL %s: the session on sign-off run %s's inputs ended with %d" % (label, name, status)
        try:
            ports, groups, paths = read_report(report)
        except (OSError, ValueError) as error:
            return "FAIL %s: %s" % (label, error)
        theirs = collections.Counter({key: count for key, count in timing["rows"].items()
                                      if key[1] in ports or key[2] in ports})
        setup = [float(key[3]) for key in theirs if key[0] == "max"]
        hold = [float(key[3]) for key in theirs if key[0] == "min"]
        worst_ps = tuple(min(values) * 1e3 if values else None for values in (setup, hold))
        figures.setdefault("signoff", {})[name] = worst_ps
        problems = []
        if not theirs:
            problems.append("the run lists no port path")
        if {clock: pins for clock, pins in chosen.items()} != dict(timing["nearest"]):
            problems.append("reference %s, sign-off's %s" % (
                {clock: sorted(pins) for clock, pins in chosen.items()},
                {clock: sorted(pins) for clock, pins in timing["nearest"].items()}))
        if paths != theirs:
            apart = sorted(set(paths) ^ set(theirs))
            problems.append("%d of %d port paths differ, first %s" % (len(apart), len(theirs), "/".join(apart[0])))
        if problems:
            return "FAIL %s: against sign-off run %s, %s" % (label, name, "; ".join(problems))
        return "PASS %s: %d port paths as in sign-off run %s (%s), worst setup %s, hold %s" % (
            label, len(theirs), name, os.path.relpath(timing["folder"], ROOT), shown(worst_ps[0]), shown(worst_ps[1]))


def write_figures(path, results):
    columns = ("setup_original", "setup_resolved", "hold_original", "hold_resolved")
    with open(path, "w") as handle:
        header = ("case",) + tuple(column + "_ps" for column in columns) + ("references", "signoff")
        handle.write("\t".join(header) + "\n")
        for _, figures in results:
            values = ["-" if figures.get(column) is None else "%.4f" % figures[column] for column in columns]
            references = ";".join("%s=%s" % (clock, ",".join(pins))
                                  for clock, pins in sorted(figures.get("references", {}).items()))
            signoff = ";".join("%s=%s/%s" % (name, "-" if setup is None else "%.4f" % setup,
                                            "-" if hold is None else "%.4f" % hold)
                               for name, (setup, hold) in sorted(figures.get("signoff", {}).items()))
            handle.write("\t".join([figures["case"]] + values + [references or "-", signoff or "-"]) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", action="append", required=True, help=CASE_FORM)
    parser.add_argument("--sdc-dir", default="build/handoff_sdc")
    parser.add_argument("--signoff-dir", default="build/signoff")
    parser.add_argument("--work", required=True)
    parser.add_argument("--only", help="MODE, or MODE:CORNER")
    parser.add_argument("--resolved", help="this file in place of the resolved constraints, with --only and one case")
    parser.add_argument("--layout-tool", default="openroad")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--cpus", default="0-14")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    cases = [Case(text, args.sdc_dir) for text in args.case]
    sets = [(mode, corner) for mode in MODES for corner in CORNERS]
    if args.only:
        sets = [(mode, corner) for mode, corner in sets if args.only in (mode, "%s:%s" % (mode, corner))]
    if args.resolved:
        if len(cases) != 1 or len(sets) != 1:
            sys.exit("check_handoff_sdc: --resolved takes one case and --only MODE:CORNER")
        cases[0].resolved[sets[0]] = args.resolved
    os.makedirs(args.work, exist_ok=True)

    checker = Checker(args)
    outer = concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs // 2 + 1))
    jobs = [outer.submit(checker.check, case, mode, corner) for case in cases for mode, corner in sets]
    results = []
    for job in jobs:
        lines, figures = job.result()
        results.append((lines, figures))
        for line in lines:
            print("handoff-sdc-check: " + line, flush=True)

    write_figures(os.path.join(args.work, "figures.tsv"), results)
    lines = [line for each, _ in results for line in each]
    failed = sum(line.startswith("FAIL") for line in lines)
    passed = sum(line.startswith("PASS") for line in lines)
    summary = "handoff-sdc-check: %s, %d passed, %d failed" % ("FAIL" if failed else "PASS", passed, failed)
    with open(os.path.join(args.work, "summary.txt"), "w") as handle:
        handle.write("\n".join("handoff-sdc-check: " + line for line in lines) + "\n" + summary + "\n")
    print(summary)
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
