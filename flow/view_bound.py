"""Timing model of one corner, moved so that it bounds the flat timing of the layout.

write_timing_model sets the derates aside while it times the block, and it
gives each clocked output one table, the latest, which the top then also reads
for hold. Both make the model more optimistic than the layout. Each arc is
moved here by the difference between the two kinds of top that
flow/top_timing.tcl times, wherever the model gave more slack:

  setup and hold checks of an input      by the difference, each edge alone
  clock to output, latest                by the setup difference, and its load
                                         slope by the late cell derate
  clock to output, earliest              a second arc, lower by the hold
                                         difference, its slope by the early derate,
                                         under the functional mode (!scan_mode)

usage: view_bound.py MODEL FLAT_SLACK MODEL_SLACK OUT
"""

import re
import sys

LATE_DERATE = 1.05
EARLY_DERATE = 0.95
REFERENCE_LOAD_PF = 0.010


def read_slack(path):
    """(port, edge) -> (group, setup, hold); None where a port has no path."""
    slack = {}
    with open(path) as lines:
        header = next(lines).split()
        if header != ["group", "port", "edge", "setup_ns", "hold_ns"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(lines, 2):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            group, port, edge, setup, hold = fields
            slack[port, edge] = (group, None if setup == "INF" else float(setup),
                                 None if hold == "INF" else float(hold))
    if not slack:
        sys.exit(f"{path}: no ports")
    return slack


def block_end(text, start):
    """Index just past the brace that closes the group opening at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("unbalanced braces in the model")


def groups(text, keyword):
    """(start, end) of each group 'keyword(...) {...}' in text, in order."""
    found = []
    for match in re.finditer(rf"\b{keyword}\s*\([^)]*\)\s*\{{", text):
        found.append((match.start(), block_end(text, match.start())))
    return found


def numbers(table):
    values = re.search(r'values\("([^"]*)"\)', table)
    return [float(value) for value in values.group(1).split(",")]


def with_numbers(table, values):
    text = ",".join(f"{value:.5f}" for value in values)
    return re.sub(r'values\("[^"]*"\)', f'values("{text}")', table, count=1)


def at_load(table, load):
    """The table's value at one load, linear between its points."""
    index = re.search(r'index_1\("([^"]*)"\)', table)
    values = numbers(table)
    if not index:
        return values[0]
    loads = [float(value) for value in index.group(1).split(",")]
    if load <= loads[0]:
        return values[0]
    for left in range(len(loads) - 1):
        if load <= loads[left + 1]:
            share = (load - loads[left]) / (loads[left + 1] - loads[left])
            return values[left] + share * (values[left + 1] - values[left])
    return values[-1]


def moved_delay(table, shift, derate, reference):
    values = numbers(table)
    middle = at_load(table, reference)
    return with_numbers(table, [middle + shift + derate * (value - middle) for value in values])


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    model_path, flat_path, model_slack_path, out_path = sys.argv[1:]
    flat = read_slack(flat_path)
    model = read_slack(model_slack_path)
    with open(model_path) as source:
        text = source.read()

    # Difference by port and edge, model slack over flat slack, optimism only
    shifts = {}
    for key, (group, flat_setup, flat_hold) in flat.items():
        if key not in model:
            sys.exit(f"{key[0]} {key[1]}: timed flat but missing from the model's top")
        _, model_setup, model_hold = model[key]
        for kind, flat_value, model_value in (("setup", flat_setup, model_setup), ("hold", flat_hold, model_hold)):
            if flat_value is None:
                continue
            if model_value is None:
                sys.exit(f"{key[0]} {key[1]} {kind}: a path in the layout, none in the model")
            shifts[key + (kind,)] = max(0.0, model_value - flat_value)

    # Pins of the cell, by name
    pins = {}
    for start, end in groups(text, "pin"):
        name = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text[start:]).group(1)
        pins[name] = (start, end)

    edits = []
    moved = 0
    for port in sorted({key[0] for key in shifts}):
        if port not in pins:
            sys.exit(f"{port}: no pin in {model_path}")
        start, end = pins[port]
        body = text[start:end]
        capacitance = re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", body)
        reference = REFERENCE_LOAD_PF + (float(capacitance.group(1)) if capacitance else 0.0)
        pieces = []
        position = 0
        for timing_start, timing_end in groups(body, "timing"):
            timing = body[timing_start:timing_end]
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing).group(1)
            pieces.append(body[position:timing_start])
            position = timing_end
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for edge in ("rise", "fall"):
                    shift = shifts.get((port, edge, check), 0.0)
                    for table_start, table_end in reversed(groups(timing, f"{edge}_constraint")):
                        table = timing[table_start:table_end]
                        values = [value + shift for value in numbers(table)]
                        timing = timing[:table_start] + with_numbers(table, values) + timing[table_end:]
                    moved += shift > 0
                pieces.append(timing)
            elif kind == "rising_edge":
                latest = timing
                # OpenSTA keeps one arc for a pin pair, role and condition, so
                # the earliest arc carries the functional mode as its condition
                earliest = timing.replace("timing_type : rising_edge;", 'timing_type : rising_edge;\n        when : "!scan_mode";', 1)
                for edge in ("rise", "fall"):
                    setup_shift = shifts.get((port, edge, "setup"), 0.0)
                    hold_shift = shifts.get((port, edge, "hold"), 0.0)
                    for table_start, table_end in reversed(groups(latest, f"cell_{edge}")):
                        table = latest[table_start:table_end]
                        latest = latest[:table_start] + moved_delay(table, setup_shift, LATE_DERATE, reference) + latest[table_end:]
                    for table_start, table_end in reversed(groups(earliest, f"cell_{edge}")):
                        table = earliest[table_start:table_end]
                        earliest = earliest[:table_start] + moved_delay(table, -hold_shift, EARLY_DERATE, reference) + earliest[table_end:]
                    moved += (setup_shift > 0) + (hold_shift > 0)
                indent = re.search(r"\n(\s*)$", body[:timing_start]).group(1)
                pieces.append(latest + "\n" + indent + earliest)
            else:
                pieces.append(timing)
        pieces.append(body[position:])
        edits.append((start, end, "".join(pieces)))

    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    text = re.sub(r"^/\*[^\n]*\*/\n", "", text, count=1)
    header = ("/* Generated by make views (flow/view_liberty.tcl, then flow/view_bound.py, which moves\n"
              "   the arcs to bound the flat timing of the layout) from the final database of chiayi_de */\n")
    with open(out_path, "w") as out:
        out.write(header + text)

    worst = {}
    for (port, edge, kind), shift in shifts.items():
        group = flat[port, edge][0]
        worst[group, kind] = max(worst.get((group, kind), 0.0), shift)
    for (group, kind), shift in sorted(worst.items()):
        print(f"{group:16s} {kind:5s} largest move {shift * 1000:7.1f} ps")
    print(f"{moved} arc edges moved, written to {out_path}")


if __name__ == "__main__":
    main()
