#!/usr/bin/env python3
# Test runner

import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LOG_DIR = os.path.join(ROOT, "build", "top", "tests")
TOP_GEOMETRIES = [(160, 120), (320, 240)]

# Share the cores among the chain of synthesis, placement and routing, which is the longest path and gets its
# cores first, the top-level testbench, and the other checks
CORES = max(3, int(os.environ.get("TEST_JOBS") or os.cpu_count() or 3))
CHAIN_CORES = 2
OTHER_JOBS = max(2, (CORES - CHAIN_CORES) // 4)
TOP_JOBS = max(1, CORES - CHAIN_CORES - OTHER_JOBS)

# The seed that the test command places, routes and packs, and the routing time limit there
PNR_SEED = os.environ.get("PNR_SEED", "6")
ROUTE_LIMIT = os.environ.get("ROUTE_LIMIT", "2700")
MISSES = os.path.join(ROOT, "tests", "known_misses.tsv")

# Log every check's start, wall time and processor time, for the schedule
START = time.time()
TIMES_LOCK = threading.Lock()


# Folders under tests/ that hold no check of the test command
NOT_RUN = {
    "tests/cases": "the test inputs",
    "tests/gate": "the netlist testbenches, which make release and make evidence run",
}


def has_test_target(makefile):
    with open(makefile) as handle:
        return any(line.startswith("test:") for line in handle)


def checks(seed_dir=None):
    python = sys.executable
    # Point the checks of the routed design at another run's folder when one is given
    routed = [f"SEED_DIR={seed_dir}"] if seed_dir else []
    listed = [
        ("pin plan", [python, "flow/pins.py", "--check"], {}),
        ("crossing inventory", [python, "flow/check_crossings.py"], {}),
        ("lint", ["make", "--no-print-directory", "lint"], {}),
        ("flow scripts", [python, "-m", "pytest", "-q", "tests/flow"], {}),
    ]

    # Collect the Python tests of the model and any other folder
    python_folders = sorted({os.path.dirname(p) for p in glob.glob("tests/*/test_*.py") + glob.glob("tests/unit/*/test_*.py")}
                            - {"tests/flow"})
    for folder in python_folders:
        listed.append((f"python {folder}", [python, "-m", "pytest", "-q", folder], {}))

    # Run every unit testbench: a run script in its folder, or else a Makefile with a test target. A
    # folder with neither fails on its missing run script.
    folders = sorted(glob.glob("tests/*/") + glob.glob("tests/unit/*/"))
    for folder in folders:
        folder = folder.rstrip("/")
        if folder in ("tests/top", "tests/unit", "tests/flow") or folder in python_folders or folder in NOT_RUN:
            continue
        scripts = [os.path.join(folder, name) for name in ("run", "run.sh", "run_tests.sh")]
        script = next((path for path in scripts if os.path.exists(path)), None)
        if script:
            listed.append((f"testbench {folder}", [script], {}))
        elif os.path.exists(os.path.join(folder, "Makefile")) and has_test_target(os.path.join(folder, "Makefile")):
            listed.append((f"testbench {folder}", ["make", "--no-print-directory", "-C", folder, "test"], {}))
        else:
            listed.append((f"testbench {folder}", [scripts[0]], {}))

    # Run the testbench models' self-tests, then the top-level testbench on both short geometries in one pool
    listed.append(("testbench models", ["make", "--no-print-directory", "-C", "tb", "selftest"], {}))
    geometries = [argument for width, height in TOP_GEOMETRIES for argument in ("--geometry", f"{width}x{height}")]
    listed.append(("top testbench", ["tests/top/run_top.py", python, "tests/top/run_top.py", *geometries,
                                     "--parallel", str(TOP_JOBS)], {}))

    listed += [
        ("synthesis 640x480", ["make", "--no-print-directory", "synth"], {}),
        ("constraints", [python, "flow/check_constraints.py", "build/top/detector.json",
                         "constraints/detector.lpf"], {}),
        ("planted faults", [python, "flow/mutate.py", "--check"], {}),
        ("place and route 640x480", ["make", "--no-print-directory", "route", f"SEED={PNR_SEED}",
                                     f"ROUTE_LIMIT={ROUTE_LIMIT}"], {}),
        # Pack with the same routing options, so that make finds the routed stage up to date
        ("pack 640x480", ["make", "--no-print-directory", "pack", f"SEED={PNR_SEED}",
                          f"ROUTE_LIMIT={ROUTE_LIMIT}"], {}),
        # Judge the frequencies, hold and the clocks related through fabric logic apart, so that a
        # listed frequency miss never stands for the others
        ("timing 640x480", ["make", "--no-print-directory", "timing-report", f"SEED={PNR_SEED}",
                            "TIMING_PARTS=frequency", *routed], {}),
        ("hold 640x480", ["make", "--no-print-directory", "timing-report", f"SEED={PNR_SEED}",
                          "TIMING_PARTS=hold", *routed], {}),
        ("clock relations 640x480", ["make", "--no-print-directory", "timing-report", f"SEED={PNR_SEED}",
                                     "TIMING_PARTS=relations", *routed], {}),
        ("crossings 640x480", ["make", "--no-print-directory", "crossing-report", f"SEED={PNR_SEED}",
                               *routed], {}),
    ]
    return listed


# Checks reported from the closing lines of another check's log
PARTS = {"top testbench": [f"top testbench {width}x{height}" for width, height in TOP_GEOMETRIES]}
CLOSING = re.compile(r"^(top testbench \d+x\d+): (\d+) passed, (\d+) failed, (\d+) listed misses in (\d+) s$")


def split_parts(outcome):
    # Give each part its own outcome from its closing line, and fail a part whose line is missing
    name, code, seconds, log_path = outcome
    if code is None:
        return [(part, None, 0.0, log_path) for part in PARTS[name]]
    closings = {}
    with open(log_path, errors="replace") as log:
        for line in log:
            match = CLOSING.match(line.rstrip("\n"))
            if match:
                closings[match.group(1)] = match
    outcomes = []
    for part in PARTS[name]:
        match = closings.get(part)
        if match is None:
            outcomes.append((part, 2, seconds, log_path))
        elif int(match.group(3)):
            outcomes.append((part, 1, float(match.group(5)), log_path))
        else:
            outcomes.append((part, 0, float(match.group(5)), log_path))

    # Fail every part if the run failed where no part did
    if code != 0 and all(outcome[1] == 0 for outcome in outcomes):
        outcomes = [(part, code, seconds, log_path) for part, _, seconds, log_path in outcomes]
    return outcomes


def listed_misses(path):
    misses = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            causes = [cause.strip() for cause in fields[1].split(",")] if len(fields) == 3 else []
            if len(fields) != 3 or not all(causes) or not fields[2].strip():
                sys.exit(f"tests: {path} line {number} needs a check name, its causes and a reason")
            misses[fields[0]] = (causes, fields[2])
    return misses


# A failure line of a check: "<script>: FAIL <cause>: <details>"
FAILURE = re.compile(r"^\w+: FAIL (.+)$")


def unmatched(log_path, causes):
    # Give the failures of a listed check that its causes do not name, and the causes it no longer fails on
    seen = set()
    others = []
    with open(log_path, errors="replace") as log:
        for line in log:
            found = FAILURE.match(line.rstrip("\n"))
            if not found:
                continue
            cause = found.group(1).split(": ", 1)[0]
            seen.add(cause)
            if cause not in causes:
                others.append(line.rstrip("\n"))
    if not seen:
        others.append("no failure line, so its cause is unknown")
    return others, [cause for cause in causes if cause not in seen]


def last_lines(name, log_path, count):
    # Show a part's own lines of a shared log: those that name its geometry and the problems listed under them
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip() for line in log]
    if any(name in parts for parts in PARTS.values()):
        geometry = name.split()[-1]
        kept = []
        keep = False
        for line in lines:
            if not line.startswith("     "):
                keep = geometry in line
            if keep:
                kept.append(line)
        lines = kept
    return lines[-count:]


def run_check(name, command, environment, log_dir):
    log_name = name.replace(" ", "_").replace("/", "_").replace(",", "") + ".log"
    log_path = os.path.join(log_dir, log_name)

    # Fail a check whose script is missing
    if command[0].startswith("tests/") and not os.path.exists(command[0]):
        with open(log_path, "w") as log:
            log.write(f"{command[0]} does not exist\n")
        return name, None, 0.0, log_path

    # Run a guarded sequence after the script it names has been found
    if command[0].startswith("tests/") and len(command) > 1:
        command = command[1:]

    began = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                       env={**os.environ, **environment})
            # Wait with wait4 for the processor time of the check and everything it waited for
            _, status, usage = os.wait4(process.pid, 0)
            code = os.waitstatus_to_exitcode(status)
            process.returncode = code
            processor = usage.ru_utime + usage.ru_stime
        except OSError as error:
            log.write(f"cannot run {command[0]}: {error}\n")
            code = 127
            processor = 0.0

    # Fail a Python check that skipped a test, because a test that cannot run is never a pass
    if code == 0 and command[1:3] == ["-m", "pytest"]:
        with open(log_path, errors="replace") as log:
            closing = ([line for line in log if line.strip()] or [""])[-1]
        if re.search(r"\d+ (skipped|xfailed|xpassed|deselected)", closing):
            with open(log_path, "a") as log:
                log.write("tests: a test was skipped or expected to fail, so the check fails\n")
            code = 1
    with TIMES_LOCK, open(os.path.join(log_dir, "times.tsv"), "a") as times:
        times.write(f"{name}\t{began - START:.0f}\t{time.time() - began:.0f}\t{processor:.0f}\n")
    return name, code, time.time() - began, log_path


def main():
    parser = argparse.ArgumentParser(description="Run every check of the design")
    parser.add_argument("--only", action="append", metavar="CHECK",
                        help="run only this check, taking the outputs of the checks before it as they are")
    parser.add_argument("--misses", default=MISSES, help="list of known misses")
    parser.add_argument("--log-dir", default=LOG_DIR, help="folder of the logs")
    parser.add_argument("--seed-dir", help="routed seed folder that the checks of the routed design read")
    args = parser.parse_args()
    misses_path = os.path.abspath(args.misses)
    log_dir = os.path.abspath(args.log_dir)
    seed_dir = os.path.abspath(args.seed_dir) if args.seed_dir else None

    os.chdir(ROOT)
    os.makedirs(log_dir, exist_ok=True)
    with open(os.path.join(log_dir, "times.tsv"), "w") as times:
        times.write("check\tstart (s)\twall (s)\tprocessor (s)\n")
    passed, failed, missed = [], [], []
    start = time.time()
    listed = checks(seed_dir)
    misses = listed_misses(misses_path)
    unknown = set(misses) - {c[0] for c in listed} - {part for parts in PARTS.values() for part in parts}
    if unknown:
        sys.exit(f"tests: {misses_path} lists checks that do not exist: {', '.join(sorted(unknown))}")

    # Keep the chosen checks
    if args.only:
        strange = set(args.only) - {c[0] for c in listed}
        if strange:
            sys.exit(f"tests: no such check: {', '.join(sorted(strange))}")
        listed = [c for c in listed if c[0] in args.only]
    chosen = {c[0] for c in listed}

    # The chain of synthesis, place and route and the checks of the routed design runs on its own
    # workers from the start, so it never waits for a slot behind the simulations. The checks that
    # need the netlist or the routed design start as soon as it is there, the top-level testbench
    # runs its scenarios on its own share of the cores, and the rest run OTHER_JOBS at a time.
    routed = ["pack 640x480", "timing 640x480", "hold 640x480", "clock relations 640x480", "crossings 640x480"]
    chain = {"synthesis 640x480", "place and route 640x480", *routed}
    after = {
        "synthesis 640x480": ["constraints", "planted faults", "place and route 640x480"],
        "place and route 640x480": routed,
    }
    after = {name: [n for n in names if n in chosen] for name, names in after.items() if name in chosen}
    waiting = set(name for names in after.values() for name in names)
    by_name = {c[0]: c for c in listed}
    first = [c for c in listed if c[0] not in waiting]
    # Start the longest checks first
    longest = ["synthesis 640x480", "top testbench", "planted faults"]
    first.sort(key=lambda c: longest.index(c[0]) if c[0] in longest else len(longest))

    def report(outcome):
        name, code, seconds, log_path = outcome
        if name in PARTS:
            for part in split_parts(outcome):
                report(part)
            return
        if code is None:
            with open(log_path, errors="replace") as log:
                print(f"FAIL   {name}: cannot run, {log.read().strip()}", flush=True)
            failed.append(name)
        elif code == 0 and name in misses:
            print(f"FAIL   {name} ({seconds:.0f} s): passes but is listed as a miss in "
                  f"{os.path.relpath(misses_path, ROOT)}; remove its line", flush=True)
            failed.append(name)
        elif code == 0:
            print(f"PASS   {name} ({seconds:.0f} s)", flush=True)
            passed.append(name)
        elif name in misses:
            causes, reason = misses[name]
            others, stale = unmatched(log_path, causes)
            if others or stale:
                print(f"FAIL   {name} ({seconds:.0f} s, exit {code}), listed only for {', '.join(causes)} in "
                      f"{os.path.relpath(misses_path, ROOT)}:", flush=True)
                for line in others:
                    print(f"       not listed: {line}")
                for cause in stale:
                    print(f"       listed but no longer failing, remove it: {cause}")
                failed.append(name)
                return
            print(f"MISS   {name} ({seconds:.0f} s, exit {code}) on {', '.join(causes)}, listed: {reason}",
                  flush=True)
            for line in last_lines(name, log_path, 12):
                print(f"       {line}")
            missed.append(name)
        else:
            print(f"FAIL   {name} ({seconds:.0f} s, exit {code}), last lines of "
                  f"{os.path.relpath(log_path, ROOT)}:", flush=True)
            for line in last_lines(name, log_path, 25):
                print(f"       {line}")
            failed.append(name)

    for folder, holds in NOT_RUN.items():
        if os.path.isdir(folder) and not args.only:
            print(f"tests: {folder} holds {holds}, no check of this command")
    print(f"tests: {CORES} cores, {CHAIN_CORES} kept for synthesis, placement and routing, {TOP_JOBS} for the "
          f"top-level testbench and {OTHER_JOBS} for the other checks", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=OTHER_JOBS) as pool, \
            concurrent.futures.ThreadPoolExecutor(max_workers=len(PARTS)) as top, \
            concurrent.futures.ThreadPoolExecutor(max_workers=3) as heavy:
        def submit(check):
            name, command, environment = check
            print(f"RUN    {name}", flush=True)
            if name in chain:
                return heavy.submit(run_check, name, command, environment, log_dir)
            if name in PARTS:
                return top.submit(run_check, name, command, environment, log_dir)
            return pool.submit(run_check, name, command, environment, log_dir)

        pending = {submit(check) for check in first}
        while pending:
            done, pending = concurrent.futures.wait(pending, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in done:
                outcome = future.result()
                report(outcome)
                for name in after.get(outcome[0], []):
                    if outcome[1] != 0:
                        print(f"FAIL   {name}: {outcome[0]} failed, so it cannot run", flush=True)
                        failed.append(name)
                        continue
                    pending.add(submit(by_name[name]))

    print(f"tests: {time.time() - start:.0f} s in all")
    if missed:
        print(f"tests: listed misses, each in the README's known issues: {', '.join(missed)}")
    print(f"{len(passed)} passed, {len(failed)} failed, {len(missed)} listed misses")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
