"""Checks that a timing model gives no port more slack than the flat layout.

Both files come from flow/top_timing.tcl on the same top, one with the model
and one with the block's layout netlist and parasitics. Prints, for each port
group and check, how far the model lies below the flat slack (its pessimism),
and fails where the model lies above it by more than the tolerance, or where
the layout has a path that the model lacks.

usage: model_check.py FLAT_SLACK MODEL_SLACK TOLERANCE_PS
"""

import sys


def read_slack(path):
    slack = {}
    with open(path) as lines:
        header = next(lines, "").split()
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


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    flat = read_slack(sys.argv[1])
    model = read_slack(sys.argv[2])
    tolerance = float(sys.argv[3]) / 1000.0

    failures = []
    below = {}
    for key, (group, *flat_values) in sorted(flat.items()):
        if key not in model:
            failures.append(f"{key[0]} {key[1]} missing from the model's top")
            continue
        model_values = model[key][1:]
        for kind, flat_value, model_value in zip(("setup", "hold"), flat_values, model_values):
            if flat_value is None:
                continue
            if model_value is None:
                failures.append(f"{key[0]} {key[1]} {kind}: a path in the layout, none in the model")
                continue
            difference = flat_value - model_value
            below.setdefault((group, kind), []).append((difference, f"{key[0]} {key[1]}"))
            if difference < -tolerance:
                failures.append(f"{key[0]} {key[1]} {kind}: model {model_value:.3f} ns, "
                                f"flat {flat_value:.3f} ns, {-difference * 1000:.1f} ps optimistic")

    for (group, kind), values in sorted(below.items()):
        low, high = min(values), max(values)
        ok = low[0] >= -tolerance
        print(f"{'PASS' if ok else 'FAIL'} bound {group:16s} {kind:5s} model below flat by "
              f"{low[0] * 1000:7.1f} ({low[1]}) to {high[0] * 1000:7.1f} ps ({high[1]}), {len(values)} arcs")
    for failure in failures[:10]:
        print(f"     {failure}")
    if len(failures) > 10:
        print(f"     and {len(failures) - 10} more")
    if not below:
        failures.append("no port was timed")
        print("FAIL bound: no port was timed")
    print(f"model bound: {'FAIL' if failures else 'PASS'}, tolerance {tolerance * 1000:.0f} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
