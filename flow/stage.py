#!/usr/bin/env python3
# Content-keyed build stage

import argparse
import hashlib
import os
import subprocess
import sys


def digest(inputs, command, environment):
    hasher = hashlib.sha256()
    hasher.update(("\0".join(command)).encode())
    for name in sorted(environment):
        hasher.update(f"{name}={os.environ.get(name, '')}\0".encode())
    for path in sorted(set(inputs)):
        hasher.update(path.encode() + b"\0")
        try:
            with open(path, "rb") as handle:
                hasher.update(handle.read())
        except OSError as error:
            sys.exit(f"stage: input {path} cannot be read: {error}")
        hasher.update(b"\0")
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(
        description="Run a command unless the sha256 of its inputs matches the stamp of its last run")
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--input", action="append", default=[])
    parser.add_argument("--output", action="append", default=[])
    parser.add_argument("--environment", action="append", default=[],
                        help="environment variable that also keys the stage")
    parser.add_argument("--log", help="file that receives the command's output")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("stage: no command given")
    key = digest(args.input, command, args.environment)
    name = os.path.basename(args.stamp)

    # Skip when the stamp matches and every output is still there
    try:
        with open(args.stamp) as handle:
            previous = handle.read().strip()
    except OSError:
        previous = ""
    if previous == key and all(os.path.exists(path) for path in args.output):
        print(f"stage: {name} is up to date ({key[:12]})")
        return

    # Run the command and stamp only a success
    print(f"stage: running {name} ({key[:12]})", flush=True)
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    if args.log:
        with open(args.log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    else:
        result = subprocess.run(command)
    if result.returncode != 0:
        if args.log:
            print(f"stage: {name} failed, see {args.log}")
            with open(args.log) as log:
                tail = log.readlines()[-30:]
            sys.stdout.write("".join(tail))
        sys.exit(result.returncode)
    missing = [path for path in args.output if not os.path.exists(path)]
    if missing:
        sys.exit(f"stage: {name} did not write {', '.join(missing)}")
    with open(args.stamp, "w") as handle:
        handle.write(key + "\n")
    print(f"stage: {name} done")


if __name__ == "__main__":
    main()
