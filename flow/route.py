#!/usr/bin/env python3
# Routing run

import re
import subprocess
import sys

# Accept a routed design whose only errors are missed clock frequencies or hold violations, so that
# routing and timing are judged apart. The timing checks of flow/timing_report.py fail them afterwards
# from the same log, hold in a part of its own.
FREQUENCY_ERROR = re.compile(r"^ERROR: Max frequency for clock .* MHz \(FAIL at [0-9.]+ MHz\)$")
HOLD_ERROR = re.compile(r"^ERROR: Hold/min time violation for (clock|path) .*:$")


def main():
    command = sys.argv[1:]
    if not command:
        sys.exit("route: no command given")
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    errors = []
    legal = False
    for line in process.stdout:
        sys.stdout.write(line)
        if line.startswith("ERROR:"):
            errors.append(line.rstrip("\n"))
        if line.startswith("Info: Router1 time") or line.startswith("Info: Routing complete."):
            legal = True
    code = process.wait()
    sys.stdout.flush()

    # Judge the run
    if code == 0:
        print("route: routed, every clock met")
        return
    if code == 124:
        sys.exit("route: the routing run was stopped at its time limit")
    frequency = [error for error in errors if FREQUENCY_ERROR.match(error)]
    hold = [error for error in errors if HOLD_ERROR.match(error)]
    other = [error for error in errors if error not in frequency and error not in hold]
    if not errors or other or not legal:
        sys.exit(f"route: nextpnr failed with exit {code}" + "".join(f"\n  {error}" for error in other))
    print(f"route: routed, {len(errors)} timing error(s) left to the timing checks: {len(frequency)} missed "
          f"clock(s), {len(hold)} hold violation(s), which the hold check fails")


if __name__ == "__main__":
    main()
