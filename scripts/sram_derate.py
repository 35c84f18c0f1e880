"""Corner derates of the survivor SRAM, taken from the kit's own cells."""

import argparse
import bisect
import math
import os
import re
import sys
from pathlib import Path

TYPICAL = "tt_025C_1v80"
SLOW = "ss_100C_1v60"
FAST = "ff_n40C_1v95"

# Arcs whose slow-down sets the derates: cell, pin, related pin, timing type
# (None for a delay arc) and tables
ARCS = [
    ("dfxtp_1", "Q", "CLK", None, ["cell_rise", "cell_fall", "rise_transition", "fall_transition"]),
    ("dfxtp_1", "D", "CLK", "setup_rising", ["rise_constraint", "fall_constraint"]),
    ("dfxtp_1", "D", "CLK", "hold_rising", ["rise_constraint", "fall_constraint"]),
    ("buf_4", "X", "A", None, ["cell_rise", "cell_fall", "rise_transition", "fall_transition"]),
]

DELAY_TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition"}
CONSTRAINT_TABLES = {"rise_constraint", "fall_constraint"}
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")
CHECK_TYPES = re.compile(r"(setup|hold|recovery|removal)_(rising|falling)|min_pulse_width|minimum_period")


class Broken(Exception):
    pass


# Liberty reading
# A group keeps its attributes and children, and a table attribute the span
# of its text, so that a view can be rewritten in place.
class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.complex = {}
        self.children = []

    def find(self, kind, name=None):
        return [child for child in self.children if child.kind == kind and (name is None or child.name == name)]


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text, start, end):
    position = start
    while position < end:
        match = TOKEN.match(text, position)
        if match is None:
            raise Broken(f"unreadable Liberty text at offset {position}")
        value = match.group(0)
        if not (value.isspace() or value.startswith("/*") or value == "\\\n"):
            yield value, match.start(), match.end()
        position = match.end()


def unquote(value):
    return value[1:-1] if value.startswith('"') else value


def parse(text, start=0, end=None):
    stream = list(tokens(text, start, len(text) if end is None else end))
    root = Group("root", "")
    stack = [root]
    index = 0
    while index < len(stream):
        word, first, _ = stream[index]
        if word == "}":
            stack.pop()
            if not stack:
                raise Broken(f"unbalanced brace at offset {first}")
            index += 1
            continue
        if index + 1 >= len(stream):
            raise Broken(f"Liberty text ends after {word!r}")
        mark = stream[index + 1][0]
        if mark == ":":
            values = []
            index += 2
            while index < len(stream) and stream[index][0] != ";" and stream[index][0] != "}":
                values.append(stream[index][0])
                index += 1
            stack[-1].attributes[word] = unquote(" ".join(values))
            if index < len(stream) and stream[index][0] == ";":
                index += 1
        elif mark == "(":
            arguments = []
            index += 2
            while stream[index][0] != ")":
                if stream[index][0] != ",":
                    arguments.append(unquote(stream[index][0]))
                index += 1
            close = stream[index][2]
            index += 1
            if index < len(stream) and stream[index][0] == "{":
                group = Group(word, ",".join(arguments))
                stack[-1].children.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].complex.setdefault(word, []).append((arguments, first, close))
                if index < len(stream) and stream[index][0] == ";":
                    index += 1
        else:
            raise Broken(f"unexpected {mark!r} after {word!r} at offset {first}")
    if len(stack) != 1:
        raise Broken("unbalanced braces at the end of the Liberty text")
    return root


def numbers(entries):
    try:
        return [[float(item) for item in entry.split(",")] for entry in entries]
    except ValueError as error:
        raise Broken(f"unreadable table entry: {error}") from None


# Kit tables
def kit_cell(text, cell, path):
    head = re.search(r'cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
    if head is None:
        raise Broken(f"{path.name} has no cell {cell}")
    depth = 0
    for position in range(head.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return parse(text, head.start(), position + 1).children[0]
    raise Broken(f"{path.name}: cell {cell} is not closed")


def template_variables(text, name, path):
    match = re.search(r'lu_table_template\s*\(\s*"?%s"?\s*\)\s*\{([^}]*)\}' % re.escape(name), text)
    if match is None:
        raise Broken(f"{path.name} has no table template {name}")
    return re.findall(r"variable_\d\s*:\s*\"?(\w+)", match.group(1))


def kit_table(cells, corner, cell, pin, related, timing_type, table):
    where = f"{corner} {cell} {related}->{pin}{' ' + timing_type if timing_type else ''}"
    pins = cells[corner].find("pin", pin)
    if not pins:
        raise Broken(f"{where}: no pin {pin}")
    arcs = [timing for timing in pins[0].find("timing")
            if timing.attributes.get("related_pin") == related
            and (timing.attributes.get("timing_type") == timing_type
                 or timing_type is None and timing.attributes.get("timing_type") in (None, "combinational",
                                                                                       "rising_edge", "falling_edge"))]
    if len(arcs) != 1:
        raise Broken(f"{where}: {len(arcs)} timing arcs found, one expected")
    groups = arcs[0].find(table)
    if len(groups) != 1 or "values" not in groups[0].complex:
        raise Broken(f"{where}: no {table} table")
    group = groups[0]
    path, text = cells["texts"][corner]
    variables = template_variables(text, group.name, path)
    if len(variables) != 2:
        raise Broken(f"{where}: {table} template {group.name} has {len(variables)} variables, two expected")
    axes = []
    for key in ("index_1", "index_2"):
        if key not in group.complex:
            raise Broken(f"{where}: {table} has no {key}")
        axes.append(numbers(group.complex[key][0][0])[0])
    values = numbers(group.complex["values"][0][0])
    if len(values) != len(axes[0]) or any(len(row) != len(axes[1]) for row in values):
        raise Broken(f"{where}: {table} does not match its indices")
    return variables, axes, values


def interpolate(axes, values, x, y):
    def span(axis, point):
        upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
        return upper - 1, upper, (point - axis[upper - 1]) / (axis[upper] - axis[upper - 1])
    i0, i1, fx = span(axes[0], x)
    j0, j1, fy = span(axes[1], y)
    low = values[i0][j0] + (values[i0][j1] - values[i0][j0]) * fy
    high = values[i1][j0] + (values[i1][j1] - values[i1][j0]) * fy
    return low + (high - low) * fx


def report(kit):
    texts = {}
    for corner in (TYPICAL, SLOW, FAST):
        path = kit / f"sky130_fd_sc_hd__{corner}.lib"
        if not path.is_file():
            raise Broken(f"missing kit Liberty {path}")
        texts[corner] = (path, path.read_text())

    lines = [
        "# Survivor SRAM derates from the kit's sky130_fd_sc_hd cells",
        "# Generated by `python3 scripts/sram_derate.py report > scripts/sram_derate.txt`; do not edit.",
        "# The kit's corners index their tables differently, so the ss and ff tables",
        "# are read at the indices of the middle entry of the tt table.",
        "#",
        f"# {'cell':9} {'arc':8} {'check':13} {'table':16} {'index_1':>7} {'index_2':>7} "
        f"{'tt ns':>8} {'ss ns':>8} {'ff ns':>8} {'ss/tt':>6} {'ff/tt':>6}",
    ]
    slow_ratios = []
    fast_ratios = []
    parsed = {}
    for cell, pin, related, timing_type, tables in ARCS:
        if cell not in parsed:
            parsed[cell] = {corner: kit_cell(text, f"sky130_fd_sc_hd__{cell}", path)
                            for corner, (path, text) in texts.items()}
            parsed[cell]["texts"] = texts
        cells = parsed[cell]
        for table in tables:
            variables, axes, values = kit_table(cells, TYPICAL, cell, pin, related, timing_type, table)
            row, column = len(axes[0]) // 2, len(axes[1]) // 2
            x, y = axes[0][row], axes[1][column]
            typical = values[row][column]
            corner_values = []
            for corner in (SLOW, FAST):
                corner_variables, corner_axes, corner_table = kit_table(cells, corner, cell, pin, related,
                                                                        timing_type, table)
                if corner_variables != variables:
                    raise Broken(f"{cell} {related}->{pin} {table}: the {corner} table is indexed by "
                                 f"{corner_variables}, the {TYPICAL} one by {variables}")
                corner_values.append(interpolate(corner_axes, corner_table, x, y))
            slow, fast = corner_values
            if typical == 0 or slow / typical <= 0 or fast / typical <= 0:
                raise Broken(f"{cell} {related}->{pin} {table}: the middle entries {typical}, {slow}, {fast} "
                             "change sign between corners, so they give no scale")
            slow_ratios.append(slow / typical)
            fast_ratios.append(fast / typical)
            lines.append(f"  {cell:9} {related + '->' + pin:8} {timing_type or 'delay':13} {table:16} {x:7.4f} {y:7.4f} "
                         f"{typical:8.4f} {slow:8.4f} {fast:8.4f} {slow / typical:6.3f} {fast / typical:6.3f}")

    # Rounded outward, so that each derate is at least as hard as its worst arc
    late = math.ceil(max(slow_ratios) * 1000) / 1000
    early = math.floor(min(fast_ratios) * 1000) / 1000
    lines += [
        "",
        "# Derates of the SRAM's arcs: the largest ratio at ss, the smallest at ff",
        f"late {SLOW} {late:.3f}",
        f"early {FAST} {early:.3f}",
    ]
    return "\n".join(lines) + "\n"


def derates(path):
    if not path.is_file():
        raise Broken(f"missing derate file {path}")
    found = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"(late|early) (\S+) ([0-9.]+)", line)
        if match:
            found[match.group(2)] = float(match.group(3))
    for corner in (SLOW, FAST):
        if corner not in found:
            raise Broken(f"{path} gives no derate for {corner}")
    return found


# Scaled view
# Delays and transitions take the corner's derate. A check (setup, hold,
# pulse width, period) takes the harder of its typical and scaled value, so
# the fast derate never eases a hold check and the slow one never eases a
# setup check.
def scale_view(source, target, corner, factor):
    text = source.read_text()
    root = parse(text)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Broken(f"{source} holds {len(libraries)} libraries, one expected")
    library = libraries[0]

    edits = []
    counts = {"delay": 0, "setup": 0, "hold": 0, "other check": 0}

    def visit(group):
        for child in group.children:
            if child.kind == "timing":
                timing_type = child.attributes.get("timing_type", "combinational")
                check = CHECK_TYPES.fullmatch(timing_type) is not None
                for table in child.children:
                    if "values" not in table.complex:
                        continue
                    if check and table.kind in CONSTRAINT_TABLES:
                        kind = "setup" if timing_type.startswith("setup") else \
                            "hold" if timing_type.startswith("hold") else "other check"
                    elif not check and table.kind in DELAY_TABLES:
                        kind = "delay"
                    else:
                        raise Broken(f"{source}: table {table.kind} under timing type {timing_type} has no rule")
                    arguments, first, end = table.complex["values"][0]
                    entries = sum(len(row) for row in numbers(arguments))
                    if kind == "delay":
                        change = lambda value: value * factor
                    else:
                        change = lambda value: max(value, value * factor)
                    scaled, count = NUMBER.subn(lambda match: f"{change(float(match.group(0))):.6g}", text[first:end])
                    if count != entries:
                        raise Broken(f"{source}: a {table.kind} table of {entries} entries shows {count} numbers")
                    edits.append((first, end, scaled))
                    counts[kind] += 1
            else:
                visit(child)

    visit(library)
    for kind in ("delay", "setup", "hold"):
        if not counts[kind]:
            raise Broken(f"{source}: no {kind} table found")

    for first, end, replacement in sorted(edits, reverse=True):
        text = text[:first] + replacement + text[end:]
    cells = library.find("cell")
    if len(cells) != 1:
        raise Broken(f"{source} holds {len(cells)} cells, one expected")
    head = re.search(r"library\s*\(\s*([^)\s]+)\s*\)", text)
    text = text[:head.start(1)] + f"{cells[0].name}_{corner}_scaled" + text[head.end(1):]
    note = (f"/* Generated by scripts/sram_derate.py from {source.name} for {corner}:\n"
            f"   delays and transitions times {factor:.3f}, checks at the harder of their\n"
            f"   typical and scaled values. */\n")
    target.write_text(note + text)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    report_command = commands.add_parser("report", help="ratios of the kit's corners and the derived derates")
    report_command.add_argument("--kit", type=Path, default=Path(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                                 "sky130A/libs.ref/sky130_fd_sc_hd/lib"))
    report_command.add_argument("--check", type=Path, help="compare with a committed report instead of printing")
    view_command = commands.add_parser("view", help="write the SRAM's Liberty scaled for one corner")
    view_command.add_argument("--corner", required=True, choices=[SLOW, FAST])
    view_command.add_argument("--derates", type=Path, default=Path("scripts/sram_derate.txt"))
    view_command.add_argument("source", type=Path)
    view_command.add_argument("target", type=Path)
    options = parser.parse_args()

    try:
        if options.command == "report":
            text = report(options.kit)
            if options.check is None:
                sys.stdout.write(text)
            elif not options.check.is_file() or options.check.read_text() != text:
                raise Broken(f"{options.check} differs from the kit's figures; "
                             f"write it again with python3 scripts/sram_derate.py report")
            else:
                print(f"{options.check} matches the kit's figures")
        else:
            factor = derates(options.derates)[options.corner]
            if not options.source.is_file():
                raise Broken(f"missing SRAM Liberty {options.source}")
            counts = scale_view(options.source, options.target, options.corner, factor)
            print(f"{options.target}: {counts['delay']} delay and transition tables times {factor:.3f}, "
                  f"{counts['setup']} setup, {counts['hold']} hold and {counts['other check']} other check tables "
                  f"at the harder value")
    except Broken as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
