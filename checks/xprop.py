#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

CHECKS = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(CHECKS)


class CannotRun(Exception):
    pass


def sources(design, patch, work):
    """The top's RTL files, or patched copies of them"""
    with open(os.path.join(PROJECT, design)) as stream:
        files = json.load(stream)["files"] + ["rtl/macros/fakeregfile_128x64.sv"]
    if not patch:
        return [os.path.join(PROJECT, path) for path in files]

    # Patch a copy of the RTL
    copy = os.path.join(work, "rtl_copy")
    shutil.rmtree(copy, ignore_errors=True)
    for path in files:
        os.makedirs(os.path.dirname(os.path.join(copy, path)), exist_ok=True)
        shutil.copy(os.path.join(PROJECT, path), os.path.join(copy, path))
    print(f"xprop: applying {os.path.basename(patch)}", flush=True)
    with open(patch) as stream:
        result = subprocess.run(["patch", "-p1", "-d", copy], stdin=stream, capture_output=True, text=True)
    print(result.stdout.strip(), flush=True)
    if result.returncode != 0:
        raise CannotRun(f"the patch does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return [os.path.join(copy, path) for path in files]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/wlp_top.json")
    parser.add_argument("--patch", default="")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    name = "xprop wlp_top"

    try:
        os.makedirs(arguments.work, exist_ok=True)
        files = sources(arguments.design, arguments.patch, arguments.work)

        # Compile the RTL and the testbench
        binary = os.path.abspath(os.path.join(arguments.work, "xprop.vvp"))
        command = ["iverilog", "-g2012", "-o", binary, "-s", "xprop_tb", *files, os.path.join(CHECKS, "xprop_tb.sv")]
        print(f"xprop: compiling {len(files)} files with iverilog", flush=True)
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            raise CannotRun(f"iverilog failed: {(result.stdout + result.stderr).strip().splitlines()[-1]}")

        # Run it and echo its progress
        print("xprop: simulating", flush=True)
        lines = []
        with subprocess.Popen(["vvp", "-n", binary], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              cwd=arguments.work) as process:
            for line in process.stdout:
                print(line, end="", flush=True)
                lines.append(line.strip())
        if process.returncode != 0:
            raise CannotRun(f"vvp exited with {process.returncode}")

        # Read the summary
        summary = [re.match(r"xprop: (\d+) samples, (\d+) errors", line) for line in lines]
        summary = [found for found in summary if found]
        if len(summary) != 1:
            raise CannotRun("the simulation printed no summary")
        samples, errors = (int(value) for value in summary[0].groups())
        if samples == 0:
            raise CannotRun("no output was sampled")
        if errors:
            first = next(line for line in lines if re.match(r"xprop: [0-9.]+ ns:", line))
            print(f"FAIL {name}: {errors} of {samples} samples wrong, first {first[len('xprop: '):]}")
            return 1
        print(f"PASS {name}: 0 unknown or wrong control outputs in {samples} samples")
        return 0

    except (CannotRun, OSError) as error:
        print(f"FAIL {name}: cannot run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
