#!/usr/bin/env python3
"""Bank budget and latency tables of doc/integration.rst, between its `.. generated: NAME` comments.

usage: integration_tables.py LOG SHEET RUN SHEET_RUN [DOC]
e.g.   make signoff-scripts 2>&1 | tee build/signoff/scripts.log
       python3 release/1.3/scripts/integration_tables.py build/signoff/scripts.log build/prach_bank/latency_sheet.csv o3 s8
"""

import csv
import re
import sys

COPIES = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]
MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
GROUPS = [
    ("bc_ input", "``bc_`` in"),
    ("cfg_ input", "``cfg_`` in"),
    ("res_ output", "``res_`` out"),
    ("rst_n input", "``rst_n`` in"),
    ("scan_ input", "``scan_in`` in"),
    ("scan_ output", "``scan_out`` out"),
]

BUDGET = re.compile(
    r"^(ok|MISS)\s+bank_budgets (\w+)/(\w+): (u_bank\d) (\S+ (?:input|output)): top share (-?[\d.]+) ns "
    r"at (\S+), budget ([\d.]+) ns, over (\d+) of (\d+) pins$")
REFERENCE = re.compile(r"^info bank_budgets (\w+)/(\w+): (u_bank\d) mean clk arrival ([\d.]+) ns over (\d+) registers$")
LATENCY = re.compile(
    r"^(ok|MISS)\s+clock_metrics (\w+)/(\w+): latency (u_bank\d): mean ([\d.]+) ns over (\d+) sinks from its clock pin, "
    r"sheet L_B ([\d.]+) ns, off by ([+-][\d.]+) ns, limit ([\d.]+) ns$")


def fail(text):
    print(f"integration_tables: {text}", file=sys.stderr)
    sys.exit(1)


def read_log(path):
    budgets, references, latencies = {}, {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        line = line.rstrip()
        ours = (r"^(ok|MISS)\s+bank_budgets "
                r"|^info bank_budgets .* mean clk arrival "
                r"|^(ok|MISS)\s+clock_metrics \S+ latency ")
        if not re.match(ours, line):
            continue
        match = BUDGET.match(line)
        if match:
            status, mode, corner, copy, group, share, pin, budget = match.groups()[:8]
            budgets[mode, corner, copy, group] = (float(share), pin, float(budget), status == "MISS")
            continue
        match = REFERENCE.match(line)
        if match:
            mode, corner, copy, mean = match.groups()[:4]
            references[mode, corner, copy] = float(mean)
            continue
        match = LATENCY.match(line)
        if match:
            status, mode, corner, copy, mean, sinks, sheet, offset, limit = match.groups()
            latencies[mode, corner, copy] = (float(mean), float(sheet), offset, float(limit), status == "MISS")
            continue
        fail(f"unparsed line: {line}")

    for mode in MODES:
        for corner in CORNERS:
            for copy in COPIES:
                if (mode, corner, copy) not in references:
                    fail(f"no mean clk arrival for {copy} in {mode}/{corner}")
                if (mode, corner, copy) not in latencies:
                    fail(f"no latency line for {copy} in {mode}/{corner}")
                for group, _ in GROUPS:
                    if (mode, corner, copy, group) not in budgets:
                        fail(f"no {group} budget line for {copy} in {mode}/{corner}")
    return budgets, references, latencies


def read_sheet(path):
    try:
        with open(path) as handle:
            rows = [row for row in csv.reader(line for line in handle if not line.startswith("#"))]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or rows[0] != ["corner", "sinks", "count", "mean_ns", "min_ns", "max_ns", "spread_ns"]:
        fail(f"{path} does not have the latency sheet's header")
    sheet = {(row[0], row[1]): row[2:] for row in rows[1:]}
    for corner in CORNERS:
        for sinks in ("all", "flops", "rams"):
            if (corner, sinks) not in sheet:
                fail(f"{path} has no {corner} row for {sinks}")
    return sheet


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines


def budget_table(mode, budgets, references):
    header = ["Group", "Corner", "Budget (ns)"] + [f"``{copy}``" for copy in COPIES]
    rows = []
    for corner in CORNERS:
        rows.append(["mean register arrival", corner, ""] +
                    [f"{references[mode, corner, copy]:.3f}" for copy in COPIES])
    for group, label in GROUPS:
        for corner in CORNERS:
            budget = {budgets[mode, corner, copy, group][2] for copy in COPIES}
            if len(budget) != 1:
                fail(f"the copies differ in the {group} budget in {mode}/{corner}")
            cells = []
            for copy in COPIES:
                share, _, _, miss = budgets[mode, corner, copy, group]
                cells.append(f"**{share:.3f}** (over)" if miss else f"{share:.3f}")
            rows.append([label, corner, f"{budget.pop():.1f}"] + cells)
    return list_table(header, rows, [16, 8, 10, 11, 11, 11, 11])


def latency_tables(sheet, latencies):
    rows = [[corner, sinks] + values for (corner, sinks), values in sheet.items()]
    first = list_table(["Corner", "Sinks", "Count", "Mean (ns)", "Min (ns)", "Max (ns)", "Spread (ns)"], rows)
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            sheet_value = {latencies[mode, corner, copy][1] for copy in COPIES}
            if len(sheet_value) != 1:
                fail(f"the copies were compared with different L_B in {mode}/{corner}")
            cells = []
            for copy in COPIES:
                mean, _, offset, _, miss = latencies[mode, corner, copy]
                cells.append(f"{mean:.3f} ({offset}){' **over**' if miss else ''}")
            rows.append([mode, corner, f"{sheet_value.pop():.3f}"] + cells)
    second = list_table(["Mode", "Corner", "L_B (ns)"] + [f"``{copy}`` (ns)" for copy in COPIES], rows,
                        [8, 8, 10, 15, 15, 15, 15])
    return first, second


def replace(text, name, lines, source):
    begin = f".. generated: {name}"
    end = f".. end of generated: {name}"
    pattern = re.compile(re.escape(begin) + r".*?" + re.escape(end), re.S)
    if not pattern.search(text):
        fail(f"the document has no {begin} ... {end} block")
    note = [begin, "   Written by release/1.3/scripts/integration_tables.py", f"   from {source}. Do not edit by hand.", ""]
    return pattern.sub(lambda _: "\n".join(note + lines + ["", end]), text)


def main():
    if len(sys.argv) not in (5, 6):
        fail("usage: integration_tables.py LOG SHEET RUN SHEET_RUN [DOC]")
    log, sheet_path, run, sheet_run = sys.argv[1:5]
    doc = sys.argv[5] if len(sys.argv) == 6 else "doc/integration.rst"

    budgets, references, latencies = read_log(log)
    sheet = read_sheet(sheet_path)
    try:
        text = open(doc).read()
    except OSError as error:
        fail(f"cannot read {doc}: {error}")

    source = f"the bank budgets script of run {run}"
    text = replace(text, "budgets func", budget_table("func", budgets, references), source)
    text = replace(text, "budgets shift", budget_table("shift", budgets, references), source)
    sheet_table, copy_table = latency_tables(sheet, latencies)
    text = replace(text, "latency sheet", sheet_table, f"the latency sheet of run {sheet_run}")
    text = replace(text, "latency copies", copy_table, f"the clock metrics script of run {run}")
    with open(doc, "w") as handle:
        handle.write(text)
    print(f"integration_tables: {doc} updated from {log} and {sheet_path}")


if __name__ == "__main__":
    main()
