#!/usr/bin/env python3
# ============================================================================
# clock_report_doc.py
# Clock report datasheet from the clock report log
# ============================================================================

# python3 scripts/clock_report_doc.py --run NAME --commit HASH LOG OUTPUT

import argparse
import os
import re
import sys
import textwrap

CORNERS = ("SS", "FF")
ALL_CORNERS = ("SS", "FF", "TT")
CLOCKS = ("clk", "hclk")
MACRO_PINS = 22

# Limits of the specification, as the report judges them
SKEW_LIMIT = 80
INSERTION_LIMIT = 350
LEAD_LIMIT = 20
SLEW_LIMIT = 60
HOLD_SHARE_LIMIT = 10
SLVT_SHARE_LIMIT = 32

# Figures that every report gives
REQUIRED_FIGURES = (
    ["macro_pins_ss", "macro_pins_ff", "hold_buffer_share", "hold_buffer_count", "slvt_share"]
    + [f"{clock}_{name}_{corner}" for clock in CLOCKS for name in ("skew", "insertion", "slew")
       for corner in ("ss", "ff")]
    + [f"{clock}_slew_tt" for clock in CLOCKS] + ["clk_macro_slew_tt"]
    + [f"clk_{name}_{corner}" for name in ("lead", "lag") for corner in ("ss", "ff")]
    + [f"{clock}_tree_cells" for clock in CLOCKS]
)

# ============================================================================
# Log lines
# ============================================================================

BANNER = re.compile(r"^(OpenROAD \S+|Features included .*|This program is licensed .*|"
                    r"Components of this program .*)$")
PREAMBLE = (
    "Latencies are counted from the clock port, include the delay of the port's driving cell",
    "in the constraints, and are the mean of the early and late arrival.",
)
DATABASE = re.compile(r"^Clock report of (\S+)$")
PARASITICS = re.compile(r"^Parasitics at (SS|FF|TT): (.+)$")
FIGURE = re.compile(r"^CLOCK (PASS|FAIL|INFO) (\w+) (\S+)(?: (ps|%|pins|cells|missing))?"
                    r"(?: (limit|expected) (\S+))?(?: \((.*)\))?$")
MESSAGE = re.compile(r"^(SS|FF|TT): (.+)$")
TOTALS = re.compile(r"^clock_report: (\d+) passed, (\d+) failed$")

NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"
VALUE = rf"(?:{NUMBER}|-)"

# Tables: title, second title line, header and row of each kind
TABLES = {
    "macro": (
        re.compile(r"^Macro clock pins at (SS|FF) \(ps\)\. Lead is the mean arrival at the "
                   r"launching flip-flops less the pin's\.$"),
        None,
        "pin arrival launch earliest mean latest lead capture earliest mean latest".split(),
        re.compile(rf"^(\S+/\w+)((?: +{VALUE}){{10}})$"),
    ),
    "macro_slew": (
        re.compile(r"^Macro clock pin slew at (TT) \(ps\)$"),
        None,
        "pin slew".split(),
        re.compile(rf"^(\S+/\w+) +({VALUE})$"),
    ),
    "level": (
        re.compile(r"^Clock tree of (\w+) at SS by level\. Level 1 is driven by the clock port, "
                   r"a load drives nothing,$"),
        "and a sink is counted at its depth, the number of cells above it.",
        "level buffers inverters gates loads sinks".split(),
        re.compile(r"^([0-9]+)((?: +[0-9]+){5})$"),
    ),
    "master": (
        re.compile(r"^Clock tree cells of (\w+) at SS by master \(area in um2\)$"),
        None,
        "master cells loads area".split(),
        re.compile(rf"^(\w+)((?: +[0-9]+){{2}} +{NUMBER})$"),
    ),
}


class Report:
    def __init__(self):
        self.database = None
        self.parasitics = {}
        self.tables = {kind: {} for kind in TABLES}
        self.figures = {}
        self.messages = []
        self.totals = None


def parse(path):
    """Read the log, with one error for each line that does not parse."""
    report = Report()
    errors = []

    # State of the table being read: its kind and key, the second title line
    # still expected, and its rows once the header has been seen
    kind = key = title_end = rows = None

    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()

    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        text = line.rstrip()

        if kind is not None:
            title_pattern, _, header, row_pattern = TABLES[kind]
            if title_end is not None:
                if text != title_end:
                    errors.append(f"{where}: expected '{title_end}', found '{text}'")
                    kind = None
                title_end = None
                continue
            if rows is None:
                if text.split() != header:
                    errors.append(f"{where}: expected the header '{' '.join(header)}', found '{text}'")
                    kind = None
                else:
                    rows = report.tables[kind][key] = []
                continue
            if text == "":
                kind = rows = None
                continue
            match = row_pattern.match(text)
            if not match:
                errors.append(f"{where}: cannot parse this row of the {kind} table of {key}: '{text}'")
                continue
            rows.append([match.group(1)] + match.group(2).split())
            continue

        if text == "" or BANNER.match(text) or text in PREAMBLE:
            continue

        match = DATABASE.match(text)
        if match:
            report.database = match.group(1)
            continue

        match = PARASITICS.match(text)
        if match:
            report.parasitics[match.group(1)] = match.group(2)
            continue

        for table_kind, (title_pattern, second_line, _, _) in TABLES.items():
            match = title_pattern.match(text)
            if match:
                kind, key, title_end, rows = table_kind, match.group(1), second_line, None
                if key in report.tables[kind]:
                    errors.append(f"{where}: the {kind} table of {key} is given twice")
                break
        if match:
            continue

        match = FIGURE.match(text)
        if match:
            verdict, name, value, unit, _, limit, reason = match.groups()
            if name in report.figures:
                errors.append(f"{where}: figure {name} is given twice")
            report.figures[name] = {"verdict": verdict, "value": value, "unit": unit or "",
                                    "limit": limit, "reason": reason or ""}
            continue

        match = MESSAGE.match(text)
        if match:
            report.messages.append((match.group(1), match.group(2)))
            continue

        match = TOTALS.match(text)
        if match:
            report.totals = (int(match.group(1)), int(match.group(2)))
            continue

        errors.append(f"{where}: cannot parse '{text}'")

    if kind is not None and rows is None:
        errors.append(f"{path}: the log ends inside the title of the {kind} table of {key}")
    return report, errors


# ============================================================================
# Completeness
# ============================================================================

HOLD_AREAS = re.compile(rf"^({NUMBER}) of ({NUMBER}) um2$")
TREE_TOTALS = re.compile(rf"^({NUMBER}) um2, ([0-9]+) loads, sinks down to depth ([0-9]+)$")


def missing_sections(report):
    """One fault for each section or figure that the log lacks."""
    faults = []
    if report.database is None:
        faults.append("no 'Clock report of' line naming the database")
    for corner in ALL_CORNERS:
        if corner not in report.parasitics:
            faults.append(f"no parasitics line at {corner}")
    slews = report.tables["macro_slew"].get("TT")
    if not slews:
        faults.append("no macro clock pin slew table at TT")
    elif len(slews) != MACRO_PINS:
        faults.append(f"the macro clock pin slew table at TT has {len(slews)} pins, expected {MACRO_PINS}")
    for corner in CORNERS:
        rows = report.tables["macro"].get(corner)
        if not rows:
            faults.append(f"no macro clock pin table at {corner}")
        elif len(rows) != MACRO_PINS:
            faults.append(f"the macro clock pin table at {corner} has {len(rows)} pins, expected {MACRO_PINS}")
    for clock in CLOCKS:
        if not report.tables["level"].get(clock):
            faults.append(f"no clock tree level table of {clock}")
        if not report.tables["master"].get(clock):
            faults.append(f"no clock tree cell table of {clock}")
    for name in REQUIRED_FIGURES:
        if name not in report.figures:
            faults.append(f"no CLOCK line for {name}")
    if report.totals is None:
        faults.append("no 'clock_report:' summary line")
    else:
        passed = sum(1 for figure in report.figures.values() if figure["verdict"] == "PASS")
        failed = sum(1 for figure in report.figures.values() if figure["verdict"] == "FAIL")
        if (passed, failed) != report.totals:
            faults.append(f"the summary line counts {report.totals[0]} passed and {report.totals[1]} failed, "
                          f"but the log holds {passed} PASS and {failed} FAIL lines")
    hold = report.figures.get("hold_buffer_share")
    if hold and hold["value"] != "none" and not HOLD_AREAS.match(hold["reason"]):
        faults.append(f"hold_buffer_share gives no hold and cell area: '{hold['reason']}'")
    for clock in CLOCKS:
        tree = report.figures.get(f"{clock}_tree_cells")
        masters = report.tables["master"].get(clock)
        if not tree or not masters:
            continue
        if not TREE_TOTALS.match(tree["reason"]):
            faults.append(f"{clock}_tree_cells gives no area, loads and depth: '{tree['reason']}'")
        elif str(sum(int(row[1]) for row in masters)) != tree["value"]:
            faults.append(f"the cell table of {clock} adds up to {sum(int(row[1]) for row in masters)} cells, "
                          f"but {clock}_tree_cells gives {tree['value']}")
    return faults


# ============================================================================
# reStructuredText
# ============================================================================

def table(header, rows, align=None):
    """A simple table, with the first column left and the others right aligned
    unless align gives l or r for each column."""
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        parts = []
        for column, (value, width) in enumerate(zip(row, widths)):
            left = column == 0 or (align is not None and align[column] == "l")
            parts.append(value.ljust(width) if left else value.rjust(width))
        return "  ".join(parts).rstrip()

    return [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule, ""]


def literal(name):
    return f"``{name}``"


def figure_value(report, name):
    """The figure's value as a float, or None where the report gives none."""
    value = report.figures[name]["value"]
    return None if value == "none" else float(value)


def shown(value, unit="ps"):
    if value is None:
        return "none"
    text = f"{value:.1f}"
    return f"{text} {unit}" if unit != "%" else f"{text}%"


def verdict_of(*verdicts):
    if "FAIL" in verdicts:
        return "fail"
    if "PASS" in verdicts:
        return "pass"
    return "reported"


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(*sentences):
    """Sentences filled to 80 columns, followed by a blank line."""
    return textwrap.wrap(" ".join(sentences), width=80, break_long_words=False,
                         break_on_hyphens=False) + [""]


def render(report, run, commit, log_name):
    figures = report.figures
    database = os.path.basename(report.database)
    spefs = sorted({re.sub(r"^extracted \((.*)\)$", r"\1", text) for text in report.parasitics.values()})
    extracted = all(text.startswith("extracted") for text in report.parasitics.values())
    passed, failed = report.totals
    out = []

    out += [f".. Generated by scripts/clock_report_doc.py from the clock report of {run}.",
            "   Do not edit by hand, run make clock-report-doc instead.", ""]
    title = "Amasya-CDEF clock report"
    out += ["=" * len(title), title, "=" * len(title), ""]

    # Opening
    if extracted:
        parasitics = f"with extracted parasitics ({', '.join(literal(name) for name in spefs)}) at SS, FF and TT"
    else:
        parasitics = ("with parasitics taken as " +
                      " and ".join(f"{text} at {corner}" for corner, text in sorted(report.parasitics.items())))
    out += paragraph(
        f"This datasheet gives the clock trees of {literal('amasya_cdef')} as the clock report",
        f"measured them on the database of {run} ({literal(database)}, commit {commit}),",
        f"{parasitics}. It is generated by {literal('scripts/clock_report_doc.py')} from the",
        f"report's log ({literal(log_name)}) with {literal('make clock-report-doc')} and must",
        "not be edited by hand.")
    out += paragraph(
        "Latencies are counted from the clock port. They include the delay of the port's",
        "driving cell in the constraints and are the mean of the early and late arrival.",
        "Limits are judged at SS, except clock slew, which is judged at TT, and the FF",
        "figures are given for hold. The macro clock pins load the tree through the",
        "typical-only macro views, so the figures at those pins are estimates.")

    # ------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------

    out += heading("1 Summary", "=")
    out += paragraph(
        "The figures are compared below with the limits of the Amasya-CDEF block",
        f"specification, section 9. The report judged {passed + failed} figures, of which",
        f"{passed} passed and {failed} failed.")
    rows = []
    pins = [figures[f"macro_pins_{corner.lower()}"] for corner in CORNERS]
    rows.append(["macro clock pins reached", f"all {MACRO_PINS}"] + [pin["value"] for pin in pins] + [""] +
                [verdict_of(*(pin["verdict"] for pin in pins))])
    for clock in CLOCKS:
        for name, label, limit in (("skew", "skew, macro pins included" if clock == "clk" else "skew", SKEW_LIMIT),
                                   ("insertion", "insertion delay", INSERTION_LIMIT)):
            keys = [f"{clock}_{name}_{corner.lower()}" for corner in CORNERS]
            rows.append([f"{literal(clock)} {label}", f"{limit} ps"] +
                        [shown(figure_value(report, key)) for key in keys] + [""] +
                        [verdict_of(figures[keys[0]]["verdict"])])
    leads = []
    for corner in CORNERS:
        lead = figure_value(report, f"clk_lead_{corner.lower()}")
        lag = figure_value(report, f"clk_lag_{corner.lower()}")
        leads.append("none" if lead is None or lag is None else f"{-lag:.1f} to {lead:.1f} ps")
    rows.append(["lead of a macro clock pin", f"0 to {LEAD_LIMIT} ps"] + leads + [""] +
                [verdict_of(figures["clk_lead_ss"]["verdict"], figures["clk_lag_ss"]["verdict"])])
    for clock in CLOCKS:
        keys = [f"{clock}_slew_{corner.lower()}" for corner in ALL_CORNERS]
        rows.append([f"{literal(clock)} slew at the sinks", f"{SLEW_LIMIT} ps at TT"] +
                    [shown(figure_value(report, key)) for key in keys] +
                    [verdict_of(figures[keys[-1]]["verdict"])])
    macro_slew = figures["clk_macro_slew_tt"]
    rows.append(["``clk`` slew at a macro clock pin", f"{SLEW_LIMIT} ps at TT", "", "",
                 shown(figure_value(report, "clk_macro_slew_tt")), verdict_of(macro_slew["verdict"])])
    hold = figures["hold_buffer_share"]
    rows.append(["hold buffers, share of cell area", f"under {HOLD_SHARE_LIMIT}%",
                 shown(figure_value(report, "hold_buffer_share"), "%"), "", "", verdict_of(hold["verdict"])])
    slvt = figures["slvt_share"]
    rows.append(["SLVT cells, share of cells", f"at most {SLVT_SHARE_LIMIT}%",
                 shown(figure_value(report, "slvt_share"), "%"), "", "", verdict_of(slvt["verdict"])])
    out += table(["figure", "limit", "SS", "FF", "TT", "verdict"], rows, "llrrrl")
    out += paragraph(f"The lead is given as its range over the {MACRO_PINS} macro clock pins, and a",
                     "negative lead is a lag of the pin behind its launching flip-flops. The slew at",
                     "the sinks covers the flip-flop and macro clock pins, and the macro clock pins",
                     "are also judged by themselves, since the sign-off timer counts only flip-flop",
                     "clock pins.")
    match = re.match(r"^(\d+) of (\d+) pins over, largest at (\S+)$", macro_slew["reason"])
    if match:
        out += paragraph(f"At TT, {match.group(1)} of the {match.group(2)} macro clock pins are over the",
                         f"limit, and the largest slew is at {literal(match.group(3))}.")

    # Where the figures are set
    out += ["The sinks and pins that set each figure are listed below.", ""]
    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            reason = figures[f"{clock}_skew_{corner.lower()}"]["reason"]
            match = re.match(r"^(\d+) sinks, earliest (\S+), latest (\S+)$", reason)
            if match:
                rows.append([f"{literal(clock)} skew at {corner}", f"{int(match.group(1)):,} sinks",
                             f"earliest {literal(match.group(2))}, latest {literal(match.group(3))}"])
        for corner in ALL_CORNERS:
            reason = figures[f"{clock}_slew_{corner.lower()}"]["reason"]
            match = re.match(rf"^(\d+) sinks, mean ({NUMBER}), at (\S+)$", reason)
            if match:
                rows.append([f"{literal(clock)} slew at {corner}", f"{int(match.group(1)):,} sinks",
                             f"mean {float(match.group(2)):.1f} ps, largest at {literal(match.group(3))}"])
    for name, label in (("lead", "largest lead"), ("lag", "largest lag")):
        for corner in CORNERS:
            reason = figures[f"clk_{name}_{corner.lower()}"]["reason"]
            match = re.match(r"^at (\S+)$", reason)
            if match:
                rows.append([f"{label} at {corner}", "", literal(match.group(1))])
    out += table(["figure", "sinks", "set by"], rows, "lrl")

    # ------------------------------------------------------------------------
    # Macro clock pins
    # ------------------------------------------------------------------------

    out += heading("2 Macro clock pins", "=")
    out += paragraph(
        "Every macro clock pin is listed with its arrival, the number of flip-flops that",
        "launch into the macro with their earliest, mean and latest arrival, and the same",
        "for the flip-flops that capture from it, all in ps. The lead is the mean arrival",
        "at the launching flip-flops less the pin's arrival, and it must lie between 0 and",
        f"{LEAD_LIMIT} ps. A capture count of 0 marks a write clock, which clocks no macro",
        "output.")
    header = ["pin", "arrival", "launch", "earliest", "mean", "latest", "lead",
              "capture", "earliest", "mean", "latest"]
    for index, corner in enumerate(CORNERS, 1):
        out += heading(f"2.{index} {'Slow' if corner == 'SS' else 'Fast'} corner", "-")
        out += [f"The arrivals at {corner} are listed below.", ""]
        rows = [[literal(row[0])] + row[1:] for row in report.tables["macro"][corner]]
        out += table(header, rows)
    out += heading(f"2.{len(CORNERS) + 1} Clock slew at TT", "-")
    out += [f"The clock slew at each macro clock pin at TT is listed below in ps, against {SLEW_LIMIT} ps.", ""]
    rows = [[literal(row[0]), row[1]] for row in report.tables["macro_slew"]["TT"]]
    out += table(["pin", "slew"], rows)

    # ------------------------------------------------------------------------
    # Clock tree
    # ------------------------------------------------------------------------

    out += heading("3 Clock trees", "=")
    out += paragraph(
        "The trees are walked from the clock port through buffers, inverters and clock",
        "gates. Level 1 is driven by the port. A load is a cell that the tree builder",
        "added for balance and whose output drives nothing, and a sink is counted at its",
        "depth, the number of cells between it and the port.")
    section = 0
    for clock in CLOCKS:
        section += 1
        levels = report.tables["level"][clock]
        masters = report.tables["master"][clock]
        tree = figures[f"{clock}_tree_cells"]
        out += heading(f"3.{section} {literal(clock)}", "-")
        area, loads, depth = TREE_TOTALS.match(tree["reason"]).groups()
        out += paragraph(
            f"The tree of {literal(clock)} holds {int(tree['value']):,} cells of {float(area):,.1f} um2,",
            f"of which {int(loads):,} are loads, and its deepest sinks have {depth} cells above",
            "them. Its levels are listed below.")
        out += table(["level", "buffers", "inverters", "gates", "loads", "sinks"], levels)
        out += paragraph(f"The cells of the tree of {literal(clock)} are listed below by master,",
                         "with their area in um2.")
        rows = [[literal(row[0]), row[1], row[2], f"{float(row[3]):.3f}"] for row in masters]
        rows.append(["all", tree["value"], loads, f"{float(area):.3f}"])
        out += table(["master", "cells", "loads", "area"], rows)

    # ------------------------------------------------------------------------
    # Hold buffers
    # ------------------------------------------------------------------------

    out += heading("4 Hold buffers", "=")
    out += paragraph("The hold buffers are the cells that timing repair inserted for hold. Their",
                     "share is taken of the standard-cell area, without fill, tap and decap cells,",
                     "as listed below.")
    if hold["value"] == "none":
        rows = [["share of standard-cell area", "none", f"under {HOLD_SHARE_LIMIT}%"]]
    else:
        hold_area, cell_area = HOLD_AREAS.match(hold["reason"]).groups()
        rows = [
            ["hold buffers", f"{int(figures['hold_buffer_count']['value']):,}", ""],
            ["hold buffer area", f"{float(hold_area):,.1f} um2", ""],
            ["standard-cell area", f"{float(cell_area):,.1f} um2", ""],
            ["share of standard-cell area", shown(figure_value(report, "hold_buffer_share"), "%"),
             f"under {HOLD_SHARE_LIMIT}%"],
        ]
    out += table(["item", "value", "limit"], rows, "lrl")
    slvt_match = re.match(r"^(\d+) of (\d+) cells$", slvt["reason"])
    if slvt_match:
        out += paragraph(f"{int(slvt_match.group(1)):,} of the {int(slvt_match.group(2)):,} standard cells",
                         "are SLVT.")

    # ------------------------------------------------------------------------
    # Session messages
    # ------------------------------------------------------------------------

    if report.messages:
        out += heading("5 Session messages", "=")
        out += ["The timing sessions printed the messages below.", ""]
        out += [f"* {corner}: {literal(text)}" for corner, text in report.messages] + [""]

    return "\n".join(out).rstrip() + "\n"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Clock report datasheet from the clock report log")
    parser.add_argument("--run", required=True, help="the run that made the log, for example 'run 07'")
    parser.add_argument("--commit", required=True, help="the commit of that run")
    parser.add_argument("log")
    parser.add_argument("output")
    arguments = parser.parse_args()

    if not arguments.run.strip() or not re.fullmatch(r"[0-9a-f]{7,40}", arguments.commit):
        print(f"clock_report_doc: a run name and a commit hash are needed, got '{arguments.run}' "
              f"and '{arguments.commit}'", file=sys.stderr)
        return 1
    try:
        report, errors = parse(arguments.log)
    except OSError as error:
        print(f"clock_report_doc: cannot read the log: {error}", file=sys.stderr)
        return 1
    errors += [f"{arguments.log}: {fault}" for fault in missing_sections(report)]
    if errors:
        for error in errors:
            print(f"clock_report_doc: {error}", file=sys.stderr)
        print(f"clock_report_doc: {len(errors)} errors, {arguments.output} not written", file=sys.stderr)
        return 1

    text = render(report, arguments.run, arguments.commit, os.path.basename(arguments.log))
    with open(arguments.output, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"clock_report_doc: wrote {arguments.output} from {arguments.log}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
