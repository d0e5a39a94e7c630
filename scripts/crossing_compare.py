import argparse
import sys

KINDS = ["into_hub", "out_of_hub", "into_bank", "out_of_bank"]


def read_table(path, column):
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in KINDS:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            value = fields[column]
            slacks[fields[1]] = (fields[0], None if value == "none" else float(value))
    if not slacks:
        sys.exit(f"{path}: no partition pins")
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("--setup", nargs=2, required=True, metavar=("TOP", "FLAT"))
parser.add_argument("--hold", nargs=2, required=True, metavar=("TOP", "FLAT"))
parser.add_argument("--count", type=int, default=20)
parser.add_argument("--limit", type=float, default=5.0)
parser.add_argument("--table", required=True)
arguments = parser.parse_args()

lines = []
kinder = 0
for check, (top_path, flat_path), column in (("setup", arguments.setup, 2), ("hold", arguments.hold, 3)):
    top = read_table(top_path, column)
    flat = read_table(flat_path, column)
    if set(top) != set(flat):
        missing = sorted(set(top) ^ set(flat))
        sys.exit(f"{check}: {len(missing)} partition pins in one session only, {missing[0]} the first")
    for kind in KINDS:
        pins = [pin for pin in top if top[pin][0] == kind]
        timed = [pin for pin in pins if flat[pin][1] is not None]
        worst = sorted(timed, key=lambda pin: flat[pin][1])[:arguments.count]
        worst += [pin for pin in sorted(timed, key=lambda pin: top[pin][1] if top[pin][1] is not None else 1e9)
                  [:arguments.count] if pin not in worst]
        if not worst:
            sys.exit(f"{check} {kind}: no timed partition pin")
        lines.append(f"{check} {kind}: {len(worst)} pins, the {arguments.count} worst flat and the {arguments.count} worst in the top")
        lines.append(f"  {'pin':44} {'top':>9} {'flat':>9} {'top-flat':>9}")
        for pin in sorted(worst, key=lambda pin: flat[pin][1]):
            top_slack = top[pin][1]
            flat_slack = flat[pin][1]
            if top_slack is None:
                difference = "untimed"
                verdict = "KINDER"
            else:
                difference = f"{top_slack - flat_slack:+.1f}"
                verdict = "KINDER" if top_slack - flat_slack > arguments.limit else ""
            kinder += verdict != ""
            top_text = "none" if top_slack is None else f"{top_slack:.1f}"
            lines.append(f"  {pin:44} {top_text:>9} {flat_slack:9.1f} {difference:>9} {verdict}")

with open(arguments.table, "w") as table:
    table.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"crossing paths: {kinder} pairs more than {arguments.limit:g} ps kinder in the top than flat")
print(f"crossing paths: {'FAIL' if kinder else 'PASS'}")
sys.exit(1 if kinder else 0)
