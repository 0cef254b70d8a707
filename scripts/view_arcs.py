# ============================================================================
# view_arcs.py   Largest arcs of the hand-off timing views, as a table
# ============================================================================
#
# Usage: python3 scripts/view_arcs.py HANDOFF_DIR
# Reads icov_SS.lib, icov_TT.lib and icov_FF.lib and their early views
# icov_*_min.lib (written by make handoff) and prints the reStructuredText
# table of section 7.2 of doc/integration.rst: for each group of ports the
# largest setup and hold arc, the largest clock-to-output of the late view
# and the smallest of the early one at the budgeted load plus the pin's own
# capacitance (the total net capacitance that indexes the view's tables,
# as OpenSTA looks it up), and the clock pins' tree paths. Values in ps.
# A view without a pin of a group, or a pin without its arc, stops it.

import bisect
import re
import sys

CORNERS = ("SS", "TT", "FF")

# (label, arc kind, port names, budgeted load in fF)
GROUPS = (
    ("Sample stream inputs", "input", r"s_axis_(tdata|tuser)\[\d+\]|s_axis_(tlast|tvalid)", None),
    ("``m_axis_tready``", "input", r"m_axis_tready", None),
    ("Register inputs", "input", r"reg_(req|write)|reg_(addr|wdata)\[\d+\]", None),
    ("``scan_in[0:14]``", "input", r"scan_in\[([0-9]|1[0-4])\]", None),
    ("``scan_in[15]``", "input", r"scan_in\[15\]", None),
    ("``rst_n``", "reset", r"rst_n", None),
    ("``reg_rst_n``", "reset", r"reg_rst_n", None),
    ("``s_axis_tready``", "output", r"s_axis_tready", 4.0),
    ("Covariance outputs", "output", r"m_axis_(tdata|tuser)\[\d+\]|m_axis_(tlast|tvalid)", 10.0),
    ("Register outputs", "output", r"reg_ack|reg_rdata\[\d+\]", 10.0),
    ("``scan_out[0:14]``", "output", r"scan_out\[([0-9]|1[0-4])\]", 10.0),
    ("``scan_out[15]``", "output", r"scan_out\[15\]", 10.0),
    ("``clk`` pin", "clock", r"clk", None),
    ("``reg_clk`` pin", "clock", r"reg_clk", None),
)


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", text)]


def group_body(text, start, what):
    """The text of a group from just after its opening brace to its balancing one."""
    depth, position = 1, start
    while depth:
        opening = text.find("{", position)
        closing = text.find("}", position)
        if closing < 0:
            sys.exit(f"view_arcs: unbalanced braces in {what}")
        if 0 <= opening < closing:
            depth, position = depth + 1, opening + 1
        else:
            depth, position = depth - 1, closing + 1
    return text[start:position - 1]


def parse(path):
    """{pin: {"capacitance": fF, "arcs": [(timing_type, {table: (index, values)})]}}"""
    text = open(path).read()
    pins = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        body = group_body(text, match.end(), f"pin {name} in {path}")
        capacitance = re.search(r"capacitance\s*:\s*([-\d.]+)", body)
        arcs = []
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            timing_body = group_body(body, timing.end(), f"an arc of {name} in {path}")
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing_body)
            if kind is None:
                sys.exit(f"view_arcs: an arc of {name} in {path} has no timing_type")
            tables = {}
            for table in re.finditer(r"(\w+)\(\w+\)\s*\{(.*?)\}", timing_body, re.S):
                index = re.search(r'index_1\("([^"]*)"\)', table.group(2))
                values = re.search(r'values\("([^)]*)"\)', table.group(2))
                if values is None:
                    sys.exit(f"view_arcs: table {table.group(1)} of {name} in {path} has no values")
                tables[table.group(1)] = (numbers(index.group(1)) if index else None, numbers(values.group(1)))
            arcs.append((kind.group(1), tables))
        pins[name] = {"capacitance": float(capacitance.group(1)) if capacitance else 0.0, "arcs": arcs}
    if not pins:
        sys.exit(f"view_arcs: no pins in {path}")
    return pins


def lookup(index, values, load):
    """Linear interpolation in a one-dimensional table, extrapolated at its ends."""
    if index is None:
        return values[0]
    i = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1, y0, y1 = index[i - 1], index[i], values[i - 1], values[i]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def largest(pins, pattern, kind, load, path):
    names = [name for name in pins if re.fullmatch(pattern, name)]
    if not names:
        sys.exit(f"view_arcs: no pin matches {pattern} in {path}")
    found = {}
    for name in names:
        pin = pins[name]
        for arc, tables in pin["arcs"]:
            if kind in ("input", "reset") and arc in ("setup_rising", "hold_rising"):
                value = max(v for table in ("rise_constraint", "fall_constraint") if table in tables
                            for v in tables[table][1])
                key = arc.split("_")[0]
                found[key] = max(found.get(key, value), value)
            elif kind == "output" and arc == "rising_edge":
                total = load + pin["capacitance"]
                value = max(lookup(*tables[table], total) for table in ("cell_rise", "cell_fall") if table in tables)
                found["out"] = max(found.get("out", value), value)
            elif kind == "clock" and arc in ("min_clock_tree_path", "max_clock_tree_path"):
                values = [v for table in tables.values() for v in table[1]]
                if arc.startswith("min"):
                    found["min"] = min(found.get("min", min(values)), min(values))
                else:
                    found["max"] = max(found.get("max", max(values)), max(values))
    wanted = {"input": ("setup", "hold"), "reset": ("setup",), "output": ("out",), "clock": ("min", "max")}[kind]
    for key in wanted:
        if key not in found:
            sys.exit(f"view_arcs: no {key} arc on {pattern} in {path}")
    if kind == "input":
        return f"{found['setup']:.1f}, {found['hold']:.1f}"
    if kind == "reset":
        return f"{found['setup']:.1f}"
    if kind == "output":
        return f"{found['out']:.1f}"
    return f"{found['min']:.1f} to {found['max']:.1f}"


def earliest(pins, pattern, load, path):
    """The smallest clock-to-output of the group at its load, from an early view."""
    names = [name for name in pins if re.fullmatch(pattern, name)]
    if not names:
        sys.exit(f"view_arcs: no pin matches {pattern} in {path}")
    values = [lookup(*tables[table], load + pins[name]["capacitance"])
              for name in names for arc, tables in pins[name]["arcs"] if arc == "rising_edge"
              for table in ("cell_rise", "cell_fall") if table in tables]
    if not values:
        sys.exit(f"view_arcs: no clock-to-output on {pattern} in {path}")
    return f"{min(values):.1f}"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: view_arcs.py HANDOFF_DIR")
    views = {}
    early = {}
    for corner in CORNERS:
        path = f"{sys.argv[1]}/icov_{corner}.lib"
        views[corner] = (parse(path), path)
        path = f"{sys.argv[1]}/icov_{corner}_min.lib"
        early[corner] = (parse(path), path)
    arc_names = {"input": "setup, hold", "reset": "setup", "output": "clock to output", "clock": "clock tree path"}
    rows = []
    for label, kind, pattern, load in GROUPS:
        rows.append((label, arc_names[kind], *(largest(pins, pattern, kind, load, path)
                                               for pins, path in (views[c] for c in CORNERS))))
        if kind == "output":
            rows.append(("", "earliest", *(earliest(pins, pattern, load, path)
                                           for pins, path in (early[c] for c in CORNERS))))
    widths = [max(len(row[i]) for row in rows + [("Ports", "Arc", *CORNERS)]) for i in range(5)]
    rule = "   " + " ".join("=" * width for width in widths)
    print(".. table::")
    print()
    print(rule)
    print("   " + " ".join(text.ljust(width) for text, width in zip(("Ports", "Arc", *CORNERS), widths)).rstrip())
    print(rule)
    for row in rows:
        print("   " + " ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
