#!/usr/bin/env python3
# Planted-fault check

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutants.tsv")
NETLIST = os.path.join(ROOT, "build", "top", "detector.json")
COLUMNS = ["id", "file", "line", "operator", "original", "mutated"]

# A row may carry a seventh field that records why its fault is equivalent to the design
EQUIVALENT = "equivalent"

# Files whose faults the checks are expected to catch, with the checks that run on a copy
RTL_POOL = ["rtl/top/reset_control.sv", "rtl/top/stream_fork.sv", "rtl/monitor/*.sv", "rtl/frame/*.sv"]
CONSTRAINT_POOL = ["constraints/detector.lpf"]
FLOW_POOL = ["flow/pins.py"]

SWAPS = [(" == ", " != "), (" != ", " == "), (" && ", " || "), (" || ", " && "),
         (" + ", " - "), (" - ", " + "), (" < ", " > "), (" > ", " < ")]


# Operators, each returning the mutated line or None
def invert_condition(line):
    match = re.search(r"\b(if|while) \(", line)
    if not match:
        return None
    start = match.end() - 1
    depth = 0
    for index in range(start, len(line)):
        depth += {"(": 1, ")": -1}.get(line[index], 0)
        if depth == 0:
            return line[:start + 1] + "!(" + line[start + 1:index] + ")" + line[index:]
    return None


def swap_operator(line):
    for old, new in SWAPS:
        if old in line:
            return line.replace(old, new, 1)
    return None


def off_by_one(line):
    match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", line)
    if not match:
        return None
    return line[:match.start()] + str(int(match.group(1)) + 1) + line[match.end():]


def drop_assignment(line):
    # Skip constant assignments, which are mostly reset values and often leave the behaviour unchanged
    match = re.match(r"^\s*[A-Za-z_][\w\[\]:.]*\s*(<=|=)\s*([^=].*);\s*$", line)
    if not match or "begin" in line:
        return None
    if re.fullmatch(r"\s*('[01]|\d*'[bdh][0-9a-fA-F_]+|\d+|\{.*\})\s*", match.group(2)):
        return None
    return ""


def change_frequency(line):
    match = re.search(r"(FREQUENCY (PORT|NET) \"[^\"]+\" )([0-9.]+)( MHz)", line)
    if match:
        return line[:match.start(3)] + f"{float(match.group(3)) * 0.8:.1f}" + line[match.end(3):]
    match = re.search(r'(\("(PORT|NET)", "[^"]+", )([0-9.]+)(\))', line)
    if match:
        return line[:match.start(3)] + f"{float(match.group(3)) * 0.8:.1f}" + line[match.end(3):]
    return None


def change_io_type(line):
    if "IO_TYPE=LVCMOS33" in line:
        return line.replace("LVCMOS33", "LVCMOS25")
    if "IO_TYPE=LVCMOS18" in line:
        return line.replace("LVCMOS18", "LVCMOS33")
    if re.search(r'^\s*BANK_STANDARD = ', line):
        return line.replace('7: "LVCMOS18"', '7: "LVCMOS33"')
    return None


def remove_constraint(line):
    if re.match(r"^(LOCATE|IOBUF|FREQUENCY) ", line):
        return ""
    return None


RTL_OPERATORS = [("invert-condition", invert_condition), ("swap-operator", swap_operator),
                 ("off-by-one", off_by_one), ("drop-assignment", drop_assignment)]
CONSTRAINT_OPERATORS = [("change-frequency", change_frequency), ("change-io-type", change_io_type),
                        ("remove-constraint", remove_constraint)]


def expand(patterns):
    import glob
    files = []
    for pattern in patterns:
        files.extend(sorted(os.path.relpath(p, ROOT) for p in glob.glob(os.path.join(ROOT, pattern))))
    return files


def read_table():
    rows = []
    if not os.path.exists(TABLE):
        return rows
    with open(TABLE) as handle:
        for raw in handle:
            if raw.startswith("#") or not raw.strip():
                continue
            fields = raw.rstrip("\n").split("\t")
            if fields[0] == "id":
                continue
            if len(fields) not in (len(COLUMNS), len(COLUMNS) + 1):
                sys.exit(f"mutate: row cannot be parsed: {raw.rstrip()}")
            row = dict(zip(COLUMNS, fields))
            row[EQUIVALENT] = fields[len(COLUMNS)] if len(fields) > len(COLUMNS) else ""
            row["original"] = row["original"].replace("\\t", "\t")
            row["mutated"] = row["mutated"].replace("\\t", "\t")
            rows.append(row)
    return rows


def candidates(path, operators):
    with open(os.path.join(ROOT, path)) as handle:
        lines = handle.read().split("\n")
    found = []
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if not stripped or stripped.startswith(("//", "#", "/*", "input", "output", "inout", "module")):
            continue
        if path.endswith(".py") and not re.search(r'\("(PORT|NET)"|BANK_STANDARD = ', line):
            continue
        applicable = [(name, function(line)) for name, function in operators]
        applicable = [(name, mutated) for name, mutated in applicable if mutated is not None and mutated != line]
        if applicable:
            found.append((number, line, applicable))
    return found


def draw(count, seed, pool_name):
    generator = random.Random(seed)
    if pool_name == "rtl":
        files, operators = expand(RTL_POOL), RTL_OPERATORS
    else:
        files, operators = expand(CONSTRAINT_POOL + FLOW_POOL), CONSTRAINT_OPERATORS
    rows = read_table()
    taken = {(row["file"], row["original"].strip()) for row in rows}
    next_id = max([int(row["id"][1:]) for row in rows], default=0) + 1
    added = []
    lines = [(path, number, line, applicable)
             for path in files for number, line, applicable in candidates(path, operators)]
    generator.shuffle(lines)
    for path, number, line, applicable in lines:
        if len(added) == count:
            break
        if (path, line.strip()) in taken:
            continue
        name, mutated = generator.choice(applicable)
        added.append({"id": f"M{next_id}", "file": path, "line": str(number), "operator": name,
                      "original": line, "mutated": mutated})
        taken.add((path, line.strip()))
        next_id += 1

    # Append only, so drawn rows are never rewritten
    new_file = not os.path.exists(TABLE)
    with open(TABLE, "a") as handle:
        if new_file:
            handle.write("# Planted faults drawn by flow/mutate.py. Rows are only appended; a row leaves\n")
            handle.write("# only when its mutant does not build or its line is gone.\n")
            handle.write("\t".join(COLUMNS) + "\n")
        for row in added:
            handle.write("\t".join(row[c].replace("\t", "\\t") for c in COLUMNS) + "\n")
            print(f"mutate: drew {row['id']} {row['file']}:{row['line']} {row['operator']}")


# The testbench that covers each planted file, besides lint
UNIT_TESTS = {
    "rtl/top/reset_control.sv": "tests/reset_control/run",
    "rtl/monitor/": "tests/monitor/run",
    "rtl/frame/": "tests/frame_control/run",
    "rtl/top/stream_fork.sv": "tests/stream_fork/run",
}


def checks_for(path):
    python = sys.executable
    if path.startswith("rtl/"):
        tests = [test for prefix, test in UNIT_TESTS.items() if path.startswith(prefix)]
        if not tests:
            sys.exit(f"mutate: no testbench is listed for {path}")
        return [["make", "--no-print-directory", "lint"]] + [[test] for test in tests]
    regenerate = [[python, "flow/pins.py"]] if path == "flow/pins.py" else []
    return regenerate + [[python, "flow/check_constraints.py", NETLIST, "constraints/detector.lpf"]]


def builds(copy, path):
    if not path.endswith(".sv"):
        return True
    sources = sorted(os.path.relpath(p, copy) for p in __import__("glob").glob(os.path.join(copy, "rtl", "*", "*.sv")))

    # Read packages ahead of the units that import them, as the lint target does
    sources = [s for s in sources if s.endswith("_pkg.sv")] + [s for s in sources if not s.endswith("_pkg.sv")]
    command = ["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timing",
               "--top-module", "detector_top", "flow/lint.vlt", "tb/primitives/ecp5_models.sv"] + sources
    return subprocess.run(command, cwd=copy, capture_output=True).returncode == 0


def locate(lines, row):
    number = int(row["line"])
    if 0 < number <= len(lines) and lines[number - 1] == row["original"]:
        return number - 1
    matches = [i for i, line in enumerate(lines) if line == row["original"]]
    if len(matches) == 1:
        return matches[0]
    return None


def check():
    if not os.path.exists(NETLIST):
        sys.exit(f"mutate: {NETLIST} is missing; run make synth first")
    rows = read_table()
    if not rows:
        sys.exit("mutate: no planted faults in the table")
    caught, missed, gone, broken, equivalent = [], [], [], [], []
    for row in rows:
        if row[EQUIVALENT]:
            equivalent.append(row)
            print(f"mutate: {row['id']} listed as equivalent: {row[EQUIVALENT]}")
            continue
        copy = tempfile.mkdtemp(prefix="mutant-")
        try:
            shutil.copytree(ROOT, copy, dirs_exist_ok=True,
                            ignore=shutil.ignore_patterns(".git", "build", "__pycache__", ".pytest_cache"))
            os.makedirs(os.path.join(copy, "build", "top"), exist_ok=True)
            target = os.path.join(copy, row["file"])
            if not os.path.exists(target):
                gone.append(row)
                print(f"mutate: {row['id']} GONE, {row['file']} no longer exists")
                continue
            with open(target) as handle:
                lines = handle.read().split("\n")
            index = locate(lines, row)
            if index is None:
                gone.append(row)
                print(f"mutate: {row['id']} GONE, its line is no longer in {row['file']}")
                continue

            # Plant the fault and run the checks that cover the file
            lines[index] = row["mutated"]
            with open(target, "w") as handle:
                handle.write("\n".join(lines))
            if not builds(copy, row["file"]):
                broken.append(row)
                print(f"mutate: {row['id']} DOES NOT BUILD, remove its row")
                continue
            print(f"mutate: {row['id']} {row['file']}:{index + 1} {row['operator']}", flush=True)
            failed_by = None
            for command in checks_for(row["file"]):
                result = subprocess.run(command, cwd=copy, capture_output=True, text=True)
                if result.returncode != 0:
                    failed_by = command[1] if command[0] == sys.executable else " ".join(command)
                    break
            if failed_by:
                caught.append(row)
                print(f"mutate: {row['id']} caught by {failed_by}")
            else:
                missed.append(row)
                print(f"mutate: {row['id']} MISSED, no check failed")
        finally:
            shutil.rmtree(copy, ignore_errors=True)

    constraint_caught = [r for r in caught if not r["file"].startswith("rtl/")]
    print(f"mutate: {len(caught)} caught, {len(missed)} missed, {len(gone)} gone, {len(broken)} not building, "
          f"{len(equivalent)} equivalent")
    problems = []
    if missed:
        problems.append(f"missed: {', '.join(r['id'] for r in missed)}")
    if broken or gone:
        problems.append(f"rows to remove: {', '.join(r['id'] for r in broken + gone)}")
    if len(caught) < 3:
        problems.append("fewer than three planted faults caught")
    if not constraint_caught:
        problems.append("no fault in constraints or flow settings caught")
    for problem in problems:
        print(f"mutate: FAIL {problem}")
    sys.exit(1 if problems else 0)


def main():
    parser = argparse.ArgumentParser(description="Draw planted faults or check that every one is caught")
    parser.add_argument("--draw", type=int, metavar="COUNT", help="append COUNT new rows to the table")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pool", choices=["rtl", "constraints"], default="rtl")
    parser.add_argument("--check", action="store_true", help="plant every row in a copy and run its checks")
    args = parser.parse_args()
    if args.draw:
        draw(args.draw, args.seed, args.pool)
    elif args.check:
        check()
    else:
        parser.error("give --draw or --check")


if __name__ == "__main__":
    main()
