#!/usr/bin/env python3
# Test runner

import glob
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LOG_DIR = os.path.join(ROOT, "build", "top", "tests")
TOP_GEOMETRIES = [(160, 120), (320, 240)]


def checks():
    python = sys.executable
    listed = [
        ("pin plan", [python, "flow/pins.py", "--check"], {}),
        ("lint", ["make", "--no-print-directory", "lint"], {}),
        ("flow scripts", [python, "-m", "pytest", "-q", "tests/flow"], {}),
    ]

    # Collect the Python tests of the model and any other folder
    python_folders = sorted({os.path.dirname(p) for p in glob.glob("tests/*/test_*.py")} - {"tests/flow"})
    for folder in python_folders:
        listed.append((f"python {folder}", [python, "-m", "pytest", "-q", folder], {}))

    # Run every unit testbench that provides a run script
    for script in sorted(glob.glob("tests/*/run")):
        if script == "tests/top/run":
            continue
        listed.append((f"testbench {os.path.dirname(script)}", [script], {}))

    # Run the top-level testbench on the short frames
    for width, height in TOP_GEOMETRIES:
        environment = {"FRAME_WIDTH": str(width), "FRAME_HEIGHT": str(height)}
        listed.append((f"top testbench {width}x{height}", ["tests/top/run"], environment))

    listed += [
        ("synthesis 640x480", ["make", "--no-print-directory", "synth"], {}),
        ("constraints", [python, "flow/check_constraints.py", "build/top/detector.json",
                         "constraints/detector.lpf"], {}),
        ("place, route, timing and pack", ["make", "--no-print-directory", "pack"], {}),
        ("planted faults", [python, "flow/mutate.py", "--check"], {}),
    ]
    return listed


def main():
    os.chdir(ROOT)
    os.makedirs(LOG_DIR, exist_ok=True)
    passed, failed, absent = [], [], []
    start = time.time()
    for name, command, environment in checks():
        log_name = name.replace(" ", "_").replace("/", "_").replace(",", "") + ".log"
        log_path = os.path.join(LOG_DIR, log_name)

        # Report a part that is not written yet apart from the checks
        if not os.path.exists(command[0]) and command[0].startswith("tests/"):
            print(f"ABSENT {name}: {command[0]} is not written yet", flush=True)
            absent.append(name)
            continue

        print(f"RUN    {name}", flush=True)
        began = time.time()
        with open(log_path, "w") as log:
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                        env={**os.environ, **environment})
                code = result.returncode
            except OSError as error:
                log.write(f"cannot run {command[0]}: {error}\n")
                code = 127
        seconds = time.time() - began
        if code == 0:
            print(f"PASS   {name} ({seconds:.0f} s)", flush=True)
            passed.append(name)
        else:
            print(f"FAIL   {name} ({seconds:.0f} s, exit {code}), last lines of {os.path.relpath(log_path, ROOT)}:",
                  flush=True)
            with open(log_path, errors="replace") as log:
                for line in log.readlines()[-25:]:
                    print(f"       {line.rstrip()}")
            failed.append(name)

    print(f"tests: {time.time() - start:.0f} s in all")
    if absent:
        print(f"tests: not yet written, listed in the README's known issues: {', '.join(absent)}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
