#!/usr/bin/env python3
# RTL line coverage report

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
HEADER = "# SystemC::Coverage-3"
POINT = re.compile(r"^C '(.*)' (\d+)$")
PROCEDURAL = re.compile(r"\b(always|always_ff|always_comb|always_latch|initial)\b")
INFO_KEYS = ("TN", "SF", "DA", "BRDA", "BRF", "BRH", "LF", "LH", "FN", "FNDA", "FNF", "FNH")


class ReportError(Exception):
    pass


def log(message):
    print(message, flush=True)


def check_data(path):
    # Refuse a file the merge would misread or skip
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    lines = path.read_text(errors="replace").splitlines()
    if not lines or lines[0] != HEADER:
        raise ReportError(f"{path}: no '{HEADER}' header")
    points = 0
    for number, line in enumerate(lines[1:], start=2):
        if not POINT.match(line):
            raise ReportError(f"{path}:{number}: unparsed line: {line[:80]!r}")
        points += 1
    if points == 0:
        raise ReportError(f"{path}: no coverage points")
    return points


def merge(inputs, output):
    if shutil.which("verilator_coverage") is None:
        raise ReportError("verilator_coverage is missing")
    output.parent.mkdir(parents=True, exist_ok=True)
    merged = output.with_suffix(".dat")
    for option, target in (("--write", merged), ("--write-info", output)):
        if target.exists():
            target.unlink()
        result = subprocess.run(["verilator_coverage", option, str(target)] + [str(path) for path in inputs],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0 or not target.exists():
            raise ReportError(f"verilator_coverage {option} failed: {result.stdout.strip()[-400:]}")
    return merged


def read_info(path):
    lines_by_file = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if line == "end_of_record":
            current = None
            continue
        key, colon, value = line.partition(":")
        if not colon or key not in INFO_KEYS:
            raise ReportError(f"{path}:{number}: unparsed line: {line[:80]!r}")
        if key == "SF":
            current = lines_by_file.setdefault(pathlib.Path(value), {})
        elif key == "DA":
            if current is None:
                raise ReportError(f"{path}:{number}: line count outside a file record")
            fields = value.split(",")
            if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                raise ReportError(f"{path}:{number}: unparsed line: {line[:80]!r}")
            line_number, count = int(fields[0]), int(fields[1])
            current[line_number] = max(current.get(line_number, 0), count)
    return lines_by_file


def relative_rtl(path):
    # Keep design files only, so that the testbench and its models stay out of the figures
    try:
        relative = (ROOT / path).resolve().relative_to(ROOT.resolve())
    except ValueError:
        return None
    return relative if relative.parts[0] == "rtl" else None


def main():
    parser = argparse.ArgumentParser(description="Merge Verilator line coverage and report it for every RTL file.")
    parser.add_argument("data", nargs="+", type=pathlib.Path, help="coverage.dat files, one per scenario")
    parser.add_argument("--info", type=pathlib.Path, default=ROOT / "build" / "coverage" / "merged.info",
                        help="merged lcov file to write, with the merged coverage.dat beside it")
    parser.add_argument("--annotate", type=pathlib.Path, help="folder for the annotated sources")
    parser.add_argument("--target", type=float, default=90.0, help="total line coverage required, in percent")
    parser.add_argument("--least", type=int, default=10, help="number of least-covered files to list")
    arguments = parser.parse_args()

    try:
        # Check every scenario's data
        for path in arguments.data:
            log(f"coverage: {path} has {check_data(path)} points")

        # Merge and convert
        merged = merge(arguments.data, arguments.info)
        log(f"coverage: merged into {merged} and {arguments.info}")
        if arguments.annotate:
            result = subprocess.run(["verilator_coverage", "--annotate", str(arguments.annotate), str(merged)],
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            if result.returncode != 0:
                raise ReportError(f"verilator_coverage --annotate failed: {result.stdout.strip()[-400:]}")
            log(f"coverage: annotated sources in {arguments.annotate}")

        # Sum lines per design file
        figures = {}
        for path, counts in read_info(arguments.info).items():
            relative = relative_rtl(path)
            if relative is None:
                continue
            total, hit = figures.get(relative, (0, 0))
            figures[relative] = (total + len(counts), hit + sum(1 for count in counts.values() if count))

        # Fail on a file with procedural code but no data, because it was not built into the testbench
        listed = subprocess.run(["git", "ls-files", "rtl/*.sv"], cwd=ROOT, stdout=subprocess.PIPE, text=True,
                                check=True).stdout.split()
        absent = [name for name in listed if pathlib.Path(name) not in figures]
        missing = [name for name in absent if PROCEDURAL.search((ROOT / name).read_text())]
        if missing:
            raise ReportError(f"no coverage data for {', '.join(missing)}")
    except (ReportError, OSError, subprocess.CalledProcessError) as error:
        log(f"coverage: FAIL, {error}")
        return 2

    # Print every file, then the least covered, then the total
    log(f"{'file':48} {'lines':>6} {'hit':>6} {'cover':>7}")
    for relative in sorted(figures):
        total, hit = figures[relative]
        log(f"{str(relative):48} {total:6} {hit:6} {100.0 * hit / total:6.1f}%")
    for name in absent:
        log(f"{name:48} no line points, structural or package only")
    log("")
    log(f"least covered {arguments.least}:")
    ranked = sorted(figures, key=lambda name: (figures[name][1] / figures[name][0], str(name)))
    for relative in ranked[:arguments.least]:
        total, hit = figures[relative]
        log(f"  {str(relative):46} {total - hit:5} of {total:5} lines missed, {100.0 * hit / total:5.1f}%")
    total = sum(lines for lines, _ in figures.values())
    hit = sum(covered for _, covered in figures.values())
    percent = 100.0 * hit / total
    log("")
    log(f"total: {hit} of {total} RTL lines covered, {percent:.1f}% against a target of {arguments.target:.0f}%")
    if percent < arguments.target:
        log("coverage: below target")
        return 1
    log("coverage: target met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
