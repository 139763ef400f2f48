# Port budgets from the flat timing

import re
import shlex
import sys
import tomllib
from decimal import ROUND_CEILING, ROUND_FLOOR, Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
USAGE = "usage: python3 scripts/port_budgets.py SLOW FAST (the flat timing's output folders of the two corners)"
COMMAND = "python3 scripts/port_budgets.py SLOW FAST"
BEGIN = "# Generated port budgets, from the flat timing: begin"
END = "# Generated port budgets: end"


class BadInput(Exception):
    pass


def say(line):
    print(f"port_budgets.py: {line}", flush=True)


def picoseconds(text, where):
    try:
        value = Decimal(text)
    except ArithmeticError:
        value = None
    if value is None or not value.is_finite():
        raise BadInput(f"{where}: '{text}' is not a number")
    return value


def read_budgets(path, corner):
    """Read one corner's partition_budgets.txt into placements, ports, groups and budget rows."""
    if not path.is_file():
        raise BadInput(f"{path} does not exist")
    found = {"corner": None, "placements": {}, "ports": {}, "groups": {}, "budgets": {}, "end": None}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if not line.strip() or line.startswith("#"):
            continue
        if found["end"] is not None:
            raise BadInput(f"{where}: a line after the end line")
        try:
            words = shlex.split(line)
        except ValueError as error:
            raise BadInput(f"{where}: cannot parse ({error}): {line}") from None
        key, values = words[0], words[1:]
        if key == "corner" and len(values) == 1:
            found["corner"] = values[0]
        elif key == "period" and len(values) == 1:
            picoseconds(values[0], where)
        elif key == "placement" and len(values) == 6 and values[2] == "mean" and values[4] == "registers":
            found["placements"][values[0]] = values[1]
            picoseconds(values[3], where)
        elif key == "ports" and len(values) >= 2:
            found["ports"][values[0]] = set(values[1:])
        elif key == "group" and len(values) >= 3:
            found["groups"].setdefault(values[0], {})[values[1]] = values[2:]
        elif (key == "budget" and len(values) == 11 and values[2] in ("input", "output")
              and values[3] == "pins" and values[5] == "max" and values[8] == "min"):
            instance, label, direction = values[0], values[1], values[2]
            row = (instance, label, direction)
            if row in found["budgets"]:
                raise BadInput(f"{where}: a second row for {instance} {label} {direction}")
            found["budgets"][row] = {
                "max": picoseconds(values[6], where), "max_port": values[7],
                "min": picoseconds(values[9], where), "min_port": values[10],
            }
        elif key == "constant" and len(values) >= 3:
            pass
        elif key == "end" and len(values) == 2 and values[1] == "budgets" and values[0].isdigit():
            found["end"] = int(values[0])
        else:
            raise BadInput(f"{where}: cannot parse: {line}")

    # Check the file is whole and of the right corner
    if found["corner"] != corner:
        raise BadInput(f"{path} is of the {found['corner']} corner, not the {corner} one")
    if found["end"] is None:
        raise BadInput(f"{path} has no end line, so it was cut short")
    if found["end"] != len(found["budgets"]):
        raise BadInput(f"{path} counts {found['end']} budgets and holds {len(found['budgets'])}")
    for instance, module in found["placements"].items():
        if module not in found["groups"] or module not in found["ports"]:
            raise BadInput(f"{path} has no groups or ports of {module}")
        for label in found["groups"][module]:
            if not any((instance, label, direction) in found["budgets"] for direction in ("input", "output")):
                raise BadInput(f"{path} has no budget of the {label} group of {instance}")
    for instance, label, direction in found["budgets"]:
        module = found["placements"].get(instance)
        if module is None or label not in found["groups"][module]:
            raise BadInput(f"{path} has a budget of {instance} {label}, which it declares no group for")
    say(f"read {path} ({corner} corner, {len(found['budgets'])} budgets)")
    return found


def matches(glob, name):
    """Match as the sign-off tool does: * is the only wildcard."""
    return re.fullmatch(".*".join(re.escape(part) for part in glob.split("*")), name) is not None


def nanoseconds(value):
    text = f"{value / 1000:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def default_entry(config, path):
    """The functional mode's "*" entry, which every generated entry may only tighten."""
    for entry in config.get("timing", {}).get("port", []):
        if entry.get("name") == "*" and "func" in entry.get("modes", ["func"]):
            for key in ("input_ns", "output_ns", "driver", "load_ff"):
                if key not in entry:
                    raise BadInput(f"{path}: the func \"*\" port entry has no {key}")
            return entry
    raise BadInput(f"{path} has no [[timing.port]] entry named \"*\" for the func mode")


def entries(module, slow, fast, default):
    """One [[timing.port]] entry for each group, from the worst placement at each corner."""
    placements = sorted(instance for instance, owner in slow["placements"].items() if owner == module)
    lines = []
    for label, globs in slow["groups"][module].items():
        for glob in globs:
            if not any(matches(glob, port) for port in slow["ports"][module]):
                raise BadInput(f"{label} port name {glob} matches no port of {module}")
        budget = {}
        for direction in ("input", "output"):
            rows = [(instance, label, direction) for instance in placements]
            present = [row in slow["budgets"] for row in rows]
            if not any(present):
                continue
            if not all(present):
                raise BadInput(f"the {label} {direction}s of {module} are measured at some placements only")
            least, most = (Decimal(str(bound)) * 1000 for bound in default[f"{direction}_ns"])
            low = min([fast["budgets"][row]["min"] for row in rows] + [least])
            high = max([slow["budgets"][row]["max"] for row in rows] + [most])
            budget[direction] = (low.to_integral_value(ROUND_FLOOR), high.to_integral_value(ROUND_CEILING))
        names = ", ".join(f'"{glob}"' for glob in globs)
        lines += ["", f"# {label.capitalize()}", "[[timing.port]]", f"name = [{names}]", 'modes = ["func"]']
        for direction, (low, high) in budget.items():
            lines.append(f"{direction}_ns = [{nanoseconds(low)}, {nanoseconds(high)}]")
        lines += [f'driver = "{default["driver"]}"', f"load_ff = {default['load_ff']}"]
        say(f"{module} {label}: " + ", ".join(
            f"{direction} [{nanoseconds(low)}, {nanoseconds(high)}] ns" for direction, (low, high) in budget.items()))
    return lines


def with_block(path, lines):
    """The file with its generated block put before the first "*" port entry, and the rest as it was."""
    text = path.read_text()
    block = [BEGIN, f"# Written by '{COMMAND}' from partition_budgets.txt of the two corners; do not edit by hand",
             "# Each entry holds the slow corner's largest and the fast corner's smallest outside delay over the placements, in ns"]
    block += lines + ["", END, ""]

    # Take out the block of the last run with the blank line after it
    rows = text.split("\n")
    if rows.count(BEGIN) != rows.count(END) or rows.count(BEGIN) > 1:
        raise BadInput(f"{path} does not hold one begin and one end line of the generated block")
    if BEGIN in rows:
        first, last = rows.index(BEGIN), rows.index(END)
        if last < first:
            raise BadInput(f"{path} has the end line of the generated block before its begin line")
        if last + 1 < len(rows) and rows[last + 1] == "":
            last += 1
        rows[first:last + 1] = []

    # Put it before the first "*" entry
    # The tool binds each port to the first entry that matches it, so entries after "*" would judge nothing.
    for index, row in enumerate(rows):
        if row.strip() != "[[timing.port]]":
            continue
        following = next((later.strip() for later in rows[index + 1:] if later.strip().startswith("name")), "")
        if re.fullmatch(r'name\s*=\s*"\*"', following):
            break
    else:
        raise BadInput(f"{path} has no [[timing.port]] entry named \"*\" to put the generated block before")
    rows[index:index] = block
    updated = "\n".join(rows)
    tomllib.loads(updated)
    return updated


def main(arguments):
    if len(arguments) != 2:
        print(USAGE, file=sys.stderr)
        return 2
    try:
        # Read both corners
        slow = read_budgets(Path(arguments[0]) / "partition_budgets.txt", "slow")
        fast = read_budgets(Path(arguments[1]) / "partition_budgets.txt", "fast")
        for key in ("placements", "ports", "groups"):
            if slow[key] != fast[key]:
                raise BadInput(f"the two corners' files differ in their {key}")
        if set(slow["budgets"]) != set(fast["budgets"]):
            raise BadInput("the two corners' files measure different groups")

        # Make every partition's entries before writing any
        updates = []
        for module in sorted(set(slow["placements"].values())):
            path = ROOT / "signoff" / f"{module}.toml"
            default = default_entry(tomllib.loads(path.read_text()), path)
            lines = entries(module, slow, fast, default)
            updates.append((path, with_block(path, lines), lines.count("[[timing.port]]")))

        # Write them
        for path, text, count in updates:
            path.write_text(text)
            say(f"wrote {count} entries into {path.relative_to(ROOT)}")
    except (BadInput, tomllib.TOMLDecodeError) as error:
        say(f"FAILED: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
