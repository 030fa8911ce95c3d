#!/usr/bin/env python3
# Content stamp for build steps

import argparse
import hashlib
import subprocess
import sys
import time
from pathlib import Path


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def step_digest(command, inputs):
    digest = hashlib.sha256()
    digest.update("\0".join(command).encode())
    for path in inputs:
        if not Path(path).is_file():
            sys.exit(f"stamp: input {path} is missing")
        digest.update(f"\0{path}\0{file_digest(path)}".encode())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(
        description="Runs a command only when its inputs' content or the command itself has changed.")
    parser.add_argument("--stamp", required=True, type=Path, help="file that keeps the digest of the last good run")
    parser.add_argument("--inputs", nargs="*", default=[], help="files whose content the step reads")
    parser.add_argument("--outputs", nargs="*", default=[], help="files the step must leave behind")
    parser.add_argument("--log", type=Path, help="file that takes the command's output")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="the command, after --")
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    if not command:
        sys.exit("stamp: no command given")

    name = options.stamp.stem
    digest = step_digest(command, options.inputs)
    outputs_there = all(Path(path).is_file() for path in options.outputs)
    if outputs_there and options.stamp.is_file() and options.stamp.read_text().strip() == digest:
        print(f"stamp: {name} is up to date")
        return 0

    # Run the step afresh; a failed run leaves no stamp
    options.stamp.unlink(missing_ok=True)
    options.stamp.parent.mkdir(parents=True, exist_ok=True)
    print(f"stamp: running {name}" + (f", log in {options.log}" if options.log else ""), flush=True)
    start = time.monotonic()
    if options.log:
        options.log.parent.mkdir(parents=True, exist_ok=True)
        with open(options.log, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    else:
        status = subprocess.run(command).returncode
    seconds = time.monotonic() - start
    if status != 0:
        if options.log:
            sys.stdout.write("".join(options.log.read_text(errors="replace").splitlines(True)[-20:]))
        print(f"stamp: {name} failed with exit {status} after {seconds:.0f} s")
        return status
    missing = [path for path in options.outputs if not Path(path).is_file()]
    if missing:
        print(f"stamp: {name} left no {', '.join(missing)}")
        return 1
    options.stamp.write_text(digest + "\n")
    print(f"stamp: {name} done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
