"""Damaged copies of the hand-off views for the acceptance run."""

import re
import shutil
import sys
from pathlib import Path

DESIGN = "chiayi_de"
MOVED_PIN = "pix_out_valid"
SLOW_CORNER = "ss_100C_1v60"
LATE_NS = 5.0
EARLY_PIN = "pix_in_valid"
TYPICAL_CORNER = "tt_025C_1v80"
EARLY_NS = 0.1


def move_to_west(text, pin):
    """The pin's shapes go from the east edge to the same height on the west edge."""
    block = re.search(rf"\n  PIN {re.escape(pin)}\n.*?\n  END {re.escape(pin)}\n", text, re.S)
    if not block:
        sys.exit(f"no PIN {pin} in the LEF")

    def west(rect):
        x0, y0, x1, y1 = (float(value) for value in rect.group(2, 3, 4, 5))
        return f"{rect.group(1)}0 {y0:g} {x1 - x0:g} {y1:g} ;"

    moved, count = re.subn(r"(RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", west, block.group(0))
    if not count:
        sys.exit(f"PIN {pin} has no RECT")
    return text.replace(block.group(0), moved)


def later_output(text, pin, late):
    """Every clock-to-output value of the pin grows by late ns."""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"no pin {pin} in the model")
    depth, end = 0, text.index("{", start)
    for end in range(end, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    body = text[start:end]

    def shift(table):
        numbers = [f"{float(value) + late:.5f}" for value in table.group(2).split(",")]
        return f'{table.group(1)}values("{",".join(numbers)}");'

    shifted, count = re.subn(r'(cell_(?:rise|fall)\([^)]*\)\s*\{[^}]*?)values\("([^"]*)"\);', shift, body)
    if not count:
        sys.exit(f"pin {pin} has no clock-to-output table")
    return text[:start] + shifted + text[end:]


def easier_setup(text, pin, early):
    """The pin's setup constraints shrink by early ns, so that the model is optimistic."""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"no pin {pin} in the model")
    depth, end = 0, text.index("{", start)
    for end in range(end, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    body = text[start:end]
    setup = re.search(r"timing\(\)\s*\{[^{}]*timing_type\s*:\s*setup_rising;.*?\n      \}", body, re.S)
    if not setup:
        sys.exit(f"pin {pin} has no setup check")

    def shift(table):
        numbers = [f"{float(value) - early:.5f}" for value in table.group(2).split(",")]
        return f'{table.group(1)}values("{",".join(numbers)}");'

    shifted, count = re.subn(r'((?:rise|fall)_constraint\([^)]*\)\s*\{[^}]*?)values\("([^"]*)"\);', shift, setup.group(0))
    if count != 2:
        sys.exit(f"pin {pin}: {count} setup tables, 2 expected")
    return text[:start] + body.replace(setup.group(0), shifted) + text[end:]


def main():
    good, bad = Path(sys.argv[1]), Path(sys.argv[2])
    bad.mkdir(parents=True, exist_ok=True)
    names = [f"{DESIGN}.lef", "pin_order.cfg"] + [f"{DESIGN}_{corner}.lib" for corner in
                                                   (SLOW_CORNER, "tt_025C_1v80", "ff_n40C_1v95")]
    for name in names:
        shutil.copyfile(good / name, bad / name)
    # The layout netlist and parasitics stay as they are, for the flat timing
    for name in [f"{DESIGN}.v"] + [f"{DESIGN}_{rc}.spef" for rc in ("slow", "typical", "fast")]:
        link = bad / name
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to((good / name).resolve())
    lef = bad / f"{DESIGN}.lef"
    lef.write_text(move_to_west(lef.read_text(), MOVED_PIN))
    model = bad / f"{DESIGN}_{SLOW_CORNER}.lib"
    model.write_text(later_output(model.read_text(), MOVED_PIN, LATE_NS))
    typical = bad / f"{DESIGN}_{TYPICAL_CORNER}.lib"
    typical.write_text(easier_setup(typical.read_text(), EARLY_PIN, EARLY_NS))
    print(f"{lef}: {MOVED_PIN} moved to the west edge")
    print(f"{model}: {MOVED_PIN} clock-to-output {LATE_NS} ns later")
    print(f"{typical}: {EARLY_PIN} setup {EARLY_NS} ns shorter")


if __name__ == "__main__":
    main()
