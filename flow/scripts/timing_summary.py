#!/usr/bin/env python3
# Timing and IR summary of the three revisions

import argparse
import json
import math
import os
import re
import sys
import tomllib

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
RAILS = ("VDD", "VSS")
CLOCKS = ("clk", "ring_clk")

# Port budget groups, matched in this order against the ports of the effective SDC
BUDGET_GROUPS = (
    ("Event inputs", "input", r"evt[01]_(valid|addr\[\d+\]|write)"),
    ("Event ready", "output", r"evt[01]_ready"),
    ("Flush outputs", "output", r"flush_(valid|page\[\d+\]|mask\[\d+\])"),
    ("Flush ready", "input", r"flush_ready"),
    ("Hint outputs", "output", r"hint_(valid|page\[\d+\])"),
    ("Hint ready", "input", r"hint_ready"),
    ("Ring inputs", "input", r"ring_in_.*"),
    ("Ring outputs", "output", r"ring_out_.*"),
    ("Scan enable", "input", r"scan_en"),
    ("Scan inputs", "input", r"scan_in\[\d+\]"),
    ("Scan outputs", "output", r"scan_out\[\d+\]"),
)

SLACK_TEXT = re.compile(
    r"^(?P<slack>-?[\d.]+(?:e-?\d+)?) ns \(at least [-\d.]+\), (?P<start>\S+) to (?P<end>\S+)"
    r"(?:; (?P<missed>\d+) of (?P<endpoints>\d+) endpoints miss, by [\d.]+ ns in all)?$")
IR_TEXT = re.compile(
    r"^(?P<pct>[\d.]+) % \(at most (?P<limit>[\d.]+)\), (?P<mv>[\d.]+) mV at (?P<where>\S+) "
    r"\((?P<x>-?[\d.]+), (?P<y>-?[\d.]+)\)$")
SKEW_TEXT = re.compile(r"^(?P<skew>[\d.]+(?:e-?\d+)?) ns \(at most (?P<limit>[\d.]+)\), ")
SLEW_TEXT = re.compile(r"^(?P<slew>[\d.]+) ps \(at most (?P<limit>[\d.]+)\), ")
FEED_NOTE = re.compile(r"\b(VDD|VSS) at the (\d+) points of power\.sources")
DELAY_LINE = re.compile(
    r"^set_(?P<direction>input|output)_delay (?P<value>[-\d.]+) (?P<options>.*)\[get_ports \{(?P<port>[^}]+)\}\]$")
CASE_LINE = re.compile(r"^set_case_analysis (?P<value>\S+) \[get_ports \{(?P<port>[^}]+)\}\]$")
MAX_DELAY_NOTE = re.compile(r"^timed by set_max_delay alone, with no port budget: (?P<ports>.+)$")


class ReportError(Exception):
    pass


def fail(message):
    print(f"timing summary: FAIL, {message}")
    sys.exit(1)


def need(mapping, key, where):
    if not isinstance(mapping, dict) or key not in mapping:
        raise ReportError(f"{where} has no '{key}'")
    return mapping[key]


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise ReportError(f"{where} is not a number ({value!r})")
    return float(value)


def match(pattern, text, where):
    found = pattern.match(text)
    if not found:
        raise ReportError(f"cannot parse {where}: {text!r}")
    return found


def ps(ns_value):
    return f"{ns_value * 1000:+.1f} ps".replace("+", "")


class Report:
    def __init__(self, path, label):
        self.path = path
        self.label = label
        if not os.path.isfile(path):
            raise ReportError(f"{path} not found")
        try:
            with open(path) as handle:
                self.data = json.load(handle)
        except (OSError, json.JSONDecodeError) as error:
            raise ReportError(f"cannot read {path}: {error}")
        self.checks = need(self.data, "checks", path)
        self.figures = need(self.data, "figures", path)

    def check(self, name):
        return need(self.checks, name, f"{self.label} report checks")

    def item(self, check_name, item_name):
        check = self.check(check_name)
        for item in need(check, "items", f"check {check_name}"):
            if need(item, "name", f"an item of {check_name}") == item_name:
                return need(item, "status", f"{check_name}/{item_name}"), need(item, "text", f"{check_name}/{item_name}")
        raise ReportError(f"{self.label} report: check {check_name} has no item {item_name}")

    def figure(self, name):
        return number(need(self.figures, name, f"{self.label} report figures"), f"figure {name}")

    # Verdict, failed checks and checks that did not run
    def verdict(self):
        verdict = need(self.data, "verdict", self.path)
        if verdict not in ("PASS", "OPEN", "FAIL"):
            raise ReportError(f"{self.label} report: unknown verdict {verdict!r}")
        failed = [name for name, check in self.checks.items()
                  if need(check, "status", f"check {name}") in ("fail", "open")]
        not_run = need(self.data, "not_run", self.path)
        if not isinstance(not_run, list):
            raise ReportError(f"{self.label} report: not_run is not a list")
        return verdict, failed, [str(name) for name in not_run]

    # Worst setup and hold slack of every mode and corner
    def slack(self, kind, mode, corner):
        status, text = self.item("slack", f"{kind}/{mode}/{corner}")
        found = match(SLACK_TEXT, text, f"slack {kind}/{mode}/{corner}")
        value = self.figure(f"{kind}_slack_{mode}_{corner}_ns")
        # The item prints five significant digits, so a figure may differ by half a unit of
        # the fifth
        printed = float(found["slack"])
        unit = 10 ** (math.floor(math.log10(abs(printed))) - 4) if printed else 1e-9
        if abs(value - printed) > 0.5 * unit + 1e-12:
            raise ReportError(f"{self.label} report: figure {kind}_slack_{mode}_{corner}_ns ({value}) "
                              f"differs from its item ({found['slack']})")
        return status, value, found

    # Ports that the constraints time by a maximum delay alone, such as the resets
    def max_delay_ports(self):
        ports = []
        for note in need(self.check("constrained"), "notes", "check constrained"):
            found = MAX_DELAY_NOTE.match(note)
            if found:
                ports += [port.strip() for port in found["ports"].split(",")]
        return ports

    # Port budgets as the sign-off run applied them, taken from its effective SDC
    def budgets(self, mode, corner):
        sdc = os.path.join(os.path.dirname(self.path), "timing", mode, corner, "effective.sdc")
        if not os.path.isfile(sdc):
            raise ReportError(f"{sdc} not found")
        delays = {}
        held = {}
        with open(sdc) as handle:
            for line in handle:
                line = line.strip()
                found = DELAY_LINE.match(line)
                if found and "-min" not in found["options"].split():
                    delays[(found["direction"], found["port"])] = float(found["value"])
                found = CASE_LINE.match(line)
                if found:
                    held[found["port"]] = found["value"]
        if not delays:
            raise ReportError(f"{sdc} sets no port delay")
        excluded = self.max_delay_ports()
        values = {}
        for (direction, port), value in delays.items():
            if port in excluded:
                continue
            for label, group_direction, pattern in BUDGET_GROUPS:
                if direction == group_direction and re.fullmatch(pattern, port):
                    values.setdefault(label, {}).setdefault(value, []).append(port)
                    break
            else:
                raise ReportError(f"{sdc}: {direction} {port} matches no port group")
        budgets = {}
        for label, direction, pattern in BUDGET_GROUPS:
            held_values = {value for port, value in held.items() if re.fullmatch(pattern, port)}
            if label not in values and not held_values:
                raise ReportError(f"{sdc} sets no {direction} delay on the {label.lower()}")
            budgets[label] = (values.get(label, {}), held_values)
        return budgets

    # Static IR drop of each rail, and the feed points the run used
    def ir(self, rail):
        status, text = self.item("ir", f"drop/{rail}")
        return status, match(IR_TEXT, text, f"ir drop/{rail}")

    def feed_points(self):
        counts = {}
        for note in need(self.check("ir"), "notes", "check ir"):
            for rail, count in FEED_NOTE.findall(note):
                counts[rail] = int(count)
        for rail in RAILS:
            if rail not in counts:
                raise ReportError(f"{self.label} report: the ir notes give no feed points for {rail}")
        return counts

    # Mean clock arrival, port register skew and clock slew
    def clocks(self):
        if "clocks" not in self.checks:
            return None
        figures = need(self.check("clocks"), "figures", "check clocks")
        rows = {}
        for clock in CLOCKS:
            for corner in CORNERS:
                name = f"clock_arrival_{clock}_func_{corner}_ns"
                arrival = number(need(need(figures, name, "clocks figures"), "value", name), name)
                status, text = self.item("clocks", f"port_skew/func/{corner}/{clock}")
                found = match(SKEW_TEXT, text, f"clocks port_skew/func/{corner}/{clock}")
                rows[(clock, corner)] = (arrival, float(found["skew"]), float(found["limit"]), status)
        status, text = self.item("clocks", "slew/func/TT")
        slew = match(SLEW_TEXT, text, "clocks slew/func/TT")
        skew_figure = need(figures, "clock_skew_ns", "clocks figures")
        skew = number(need(skew_figure, "value", "clock_skew_ns"), "clock_skew_ns")
        return rows, (float(slew["slew"]), float(slew["limit"]), status), skew


def port_group(port):
    for label, direction, pattern in BUDGET_GROUPS:
        if re.fullmatch(pattern, port):
            return label
    return None


# Whether the paths of one port group met their budgets in one mode. Output ports are their own
# endpoints, so the output items cover them. Input paths are timed together with the register
# paths, so a miss named on another path hides their state.
def paths_met(report, label, direction, mode):
    kinds = ("output_setup", "output_hold") if direction == "output" else ("setup", "hold")
    missed = []
    hidden = []
    for kind in kinds:
        for corner in CORNERS:
            status, text = report.item("slack", f"{kind}/{mode}/{corner}")
            found = match(SLACK_TEXT, text, f"slack {kind}/{mode}/{corner}")
            if status == "pass":
                continue
            if status != "fail":
                raise ReportError(f"{report.label} report: slack {kind}/{mode}/{corner} is {status!r}")
            port = found["end"] if direction == "output" else found["start"]
            check = kind.replace("output_", "")
            if port_group(port) == label:
                missed.append(f"{check} at {corner}, {ps(float(found['slack']))}")
            elif direction == "output" and found["missed"] == "1":
                continue
            else:
                hidden.append(f"{check} at {corner}")
    if missed:
        return "Missed (" + ", ".join(missed) + ")"
    if hidden:
        return "Not shown, another path misses " + " and ".join(hidden)
    return "Met"


def budget_text(values):
    if not values:
        return "no delay set"
    parts = []
    for value, ports in sorted(values.items()):
        budget = f"{value * 1000:,.0f} ps"
        parts.append(budget if len(values) == 1 else f"{budget} on {len(ports)}")
    return ", ".join(parts)


def feed_points_assumed(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} not found")
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise ReportError(f"cannot read {path}: {error}")
    sources = need(need(data, "power", path), "sources", f"{path} [power]")
    counts = {}
    for rail in RAILS:
        points = need(sources, rail, f"{path} power.sources")
        if not isinstance(points, list) or not points:
            raise ReportError(f"{path} lists no feed point for {rail}")
        counts[rail] = len(points)
    return counts


def table(widths, header, rows):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(w) for w in widths), ""]
    for row in [header] + rows:
        if len(row) != len(widths):
            raise ReportError(f"table row {row} has {len(row)} cells, not {len(widths)}")
        for index, cell in enumerate(row):
            if cell is None or str(cell).strip() == "":
                raise ReportError(f"an empty cell in the row {row}")
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    lines.append("")
    return lines


def slack_cell(status, value, found):
    text = ps(value)
    if status == "fail":
        missed = found["missed"]
        return f"{text}, {missed} endpoint{'s' if missed != '1' else ''} miss" if missed else f"{text}, missed"
    return text


def listed(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def write_page(reports, sources_path, run, commit):
    lines = ["Deneb-DLT timing and IR summary", "===============================", ""]
    lines += [
        "This page is generated by flow/scripts/timing_summary.py from the sign-off reports of the base,",
        f"the I/O ECO revision and the metal revision of ``dlt``, run {run} at commit {commit}. Run",
        "``make docs RUN=name COMMIT=hash BLOCK=name`` to write it again after a sign-off run.",
        "",
        "The metal revision (``dlt_metal``) is a functional change wired from spare cells on the metal",
        "layers alone. It keeps the constraints of the base.",
        "",
        "All three revisions are timed in the ``func`` and ``shift`` modes at the SS, TT and FF corners.",
        "Slack is given in ps, and a negative figure is a miss.",
        "",
    ]

    # Verdict
    lines += ["Verdict", "-------", ""]
    rows = []
    for report in reports:
        verdict, failed, not_run = report.verdict()
        print(f"timing summary: {report.label} verdict {verdict}")
        rows.append([report.label, verdict, ", ".join(failed) if failed else "none",
                     ", ".join(not_run) if not_run else "none"])
    lines += table([14, 12, 44, 30], ["Revision", "Verdict", "Failed or open checks", "Checks not run"], rows)

    # Slack
    lines += ["Worst slack", "-----------", ""]
    lines += ["Each figure is the worst path of the mode at that corner, over registers and ports alike.", ""]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            row = [f"``{mode}``", corner]
            for report in reports:
                for kind in ("setup", "hold"):
                    row.append(slack_cell(*report.slack(kind, mode, corner)))
            rows.append(row)
    header = ["Mode", "Corner"] + [f"{report.label} {kind}" for report in reports for kind in ("setup", "hold")]
    lines += table([10, 8] + [14, 13] * len(reports), header, rows)

    # Port budgets
    lines += ["Port budgets", "------------", ""]
    lines += [
        "A budget is the maximum delay outside the block that the constraints of the sign-off run set on",
        "the group. Output ports are endpoints of their own, so their state is exact. Input paths are",
        "timed together with the register paths, and when another path misses at a corner, the report",
        "does not show whether the input paths met. In that case, read them in the run's setup and hold",
        "path reports.",
        "",
    ]
    excluded = [report.max_delay_ports() for report in reports]
    if all(ports == excluded[0] for ports in excluded) and excluded[0]:
        ports = " and ".join(f"``{port}``" for port in excluded[0])
        lines += [f"In all three revisions {ports} have no port budget and are timed by a maximum delay alone.", ""]
    else:
        for report, ports in zip(reports, excluded):
            if ports:
                names = " and ".join(f"``{port}``" for port in ports)
                lines += [f"In the {report.label} revision {names} have no port budget and are timed by a maximum "
                          "delay alone.", ""]
    rows = []
    metal_differs = []
    for mode in MODES:
        budgets = [report.budgets(mode, corner) for report in reports for corner in CORNERS]
        for report_index in range(len(reports)):
            first = budgets[report_index * 3]
            for other in budgets[report_index * 3 + 1:report_index * 3 + 3]:
                if other != first:
                    raise ReportError(f"{reports[report_index].label} report: the {mode} port budgets differ "
                                      "between corners")
        for label, direction, pattern in BUDGET_GROUPS:
            row = [label, f"``{mode}``"]
            for report_index, report in enumerate(reports):
                values, held = budgets[report_index * 3][label]
                row.append(budget_text(values))
                if held:
                    row.append("Held at " + " and ".join(sorted(held)) + " by case analysis")
                else:
                    row.append(paths_met(report, label, direction, mode))
            rows.append(row)

            # Compare the metal budgets with the base
            base_values, base_held = budgets[0][label]
            metal_values, metal_held = budgets[6][label]
            if budget_text(base_values) != budget_text(metal_values) or base_held != metal_held:
                metal_differs.append(f"{label.lower()} in ``{mode}``")
    header = ["Group", "Mode"] + [f"{report.label} {column}" for report in reports for column in ("budget", "paths")]
    lines += table([14, 8] + [10, 16] * len(reports), header, rows)
    if metal_differs:
        print(f"timing summary: warning, the metal budgets differ from the base on the {listed(metal_differs)}")
        lines += ["Note that the metal revision must keep the budgets of the base, but its run applied other "
                  f"budgets on the {listed(metal_differs)}.", ""]
    else:
        lines += ["The metal run applied the budgets of the base on every group.", ""]

    # IR drop
    assumed = feed_points_assumed(sources_path)
    lines += ["Static IR drop", "--------------", ""]
    lines += [
        f"The sign-off configuration assumes {assumed['VDD']} feed points on ``VDD`` and {assumed['VSS']} on "
        "``VSS``. The drop is given",
        "with the feed points that each run used and the place of the worst point, in um from the",
        "south-west corner of the die.",
        "",
    ]
    rows = []
    for report in reports:
        for rail in RAILS:
            status, found = report.ir(rail)
            feeds = report.feed_points()[rail]
            rows.append([report.label, f"``{rail}``",
                         f"{float(found['pct']):.2f}% ({float(found['mv']):.1f} mV), "
                         f"{'within' if status == 'pass' else 'over'} {float(found['limit']):g}%",
                         f"({float(found['x']):.1f}, {float(found['y']):.1f}) at ``{found['where']}``", str(feeds)])
    lines += table([10, 8, 24, 48, 10], ["Revision", "Rail", "Drop", "Worst point", "Feeds"], rows)
    stale = []
    for report in reports:
        used = report.feed_points()
        if used != assumed:
            print(f"timing summary: warning, the {report.label} run used {used['VDD']} and {used['VSS']} "
                  f"feed points, the configuration now has {assumed['VDD']} and {assumed['VSS']}")
            stale.append(report.label)
    if stale:
        lines += [f"Note that the {listed(stale)} run{'s' if len(stale) > 1 else ''} used other feed points "
                  "than the configuration holds now, so the drop must be measured again with them.", ""]

    # Clock tree
    clocks = [report.clocks() for report in reports]
    lines += ["Clock tree", "----------", ""]
    if any(entry is None for entry in clocks):
        missing = [report.label for report, entry in zip(reports, clocks) if entry is None]
        print(f"timing summary: no clock figures in the {listed(missing)} report")
        lines += [f"The {listed(missing)} report{'s have' if len(missing) > 1 else ' has'} no clock figures.", ""]
    else:
        lines += [
            "Insertion is the mean arrival of the clock at its registers in the ``func`` mode. Port skew is",
            "the largest distance of a port register from that mean, against its limit.",
            "",
        ]
        rows = []
        for clock in CLOCKS:
            for corner in CORNERS:
                row = [f"``{clock}``", corner]
                for entry in clocks:
                    arrival, skew, limit, status = entry[0][(clock, corner)]
                    row.append(f"{arrival * 1000:.1f} ps")
                    row.append(f"{skew * 1000:.1f} ps of {limit * 1000:g}{', over' if status == 'fail' else ''}")
                rows.append(row)
        header = ["Clock", "Corner"] + [f"{report.label} {column}" for report in reports
                                        for column in ("insertion", "port skew")]
        lines += table([11, 8] + [11, 16] * len(reports), header, rows)
        rows = []
        for report, entry in zip(reports, clocks):
            slew, limit, status = entry[1]
            rows.append([report.label, f"{slew:.1f} ps of {limit:g}{', over' if status == 'fail' else ''}",
                         f"{entry[2] * 1000:.1f} ps"])
        lines += table([20, 40, 40], ["Revision", "Clock slew at TT", "Largest register skew"], rows)

    return lines


def main():
    parser = argparse.ArgumentParser(description="Timing and IR summary of the base, the I/O ECO and the metal revision")
    parser.add_argument("base_report", nargs="?", default="build/signoff/dlt/report.json")
    parser.add_argument("eco_report", nargs="?", default="build/signoff/dlt_eco/report.json")
    parser.add_argument("metal_report", nargs="?", default="build/signoff/dlt_metal/report.json")
    parser.add_argument("--run", required=True, help="name of the sign-off run")
    parser.add_argument("--commit", required=True, help="commit that the run built")
    parser.add_argument("--sources", default="signoff/power_sources.toml")
    parser.add_argument("--out", default="doc/timing_ir.rst")
    args = parser.parse_args()

    if not re.fullmatch(r"[\w.+-]+", args.run):
        fail(f"run name {args.run!r} is empty or not a plain name")
    if not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
        fail(f"commit {args.commit!r} is not a hash")

    try:
        reports = []
        for path, label in ((args.base_report, "Base"), (args.eco_report, "ECO"), (args.metal_report, "Metal")):
            print(f"timing summary: reading {label.lower()} report {path}")
            reports.append(Report(path, label))
        lines = write_page(reports, args.sources, args.run, args.commit)
    except ReportError as error:
        fail(str(error))

    # Write through a temporary file, so a failure leaves no partial page
    temporary = args.out + ".tmp"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines))
    os.replace(temporary, args.out)
    print(f"timing summary: wrote {args.out}")


if __name__ == "__main__":
    main()
