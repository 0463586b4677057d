#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import glob
import os
import re
import shlex
import shutil
import subprocess
import sys
import time


def say(message):
    print("four_state: " + message, flush=True)


def stop(message):
    say("FAIL " + message)
    sys.exit(1)


def rtl_files(list_path):
    # Read the RTL file list in compile order, without comments
    files = []
    with open(list_path) as listing:
        for line in listing:
            line = re.sub(r"(#|//).*", "", line).strip()
            if line:
                files.append(line)
    return files


def main():
    parser = argparse.ArgumentParser(
        description="Check that ahb_hreadyout is 1 from the start of the power-up reset, that no control "
                    "output or register read is X or Z once reset has acted, and that every register read "
                    "is answered OKAY")
    parser.add_argument("--sim", required=True,
                        help="simulator command, with {files}, {top} and {seed} in place of its arguments")
    parser.add_argument("--files", default="rtl/files.f")
    parser.add_argument("--models", nargs="*", default=sorted(glob.glob("rtl/macros/*.sv")))
    parser.add_argument("--bench", default="tests/four_state_tb.sv")
    parser.add_argument("--top", default="four_state_tb")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL before the run")
    parser.add_argument("--build", default="build/checks/four_state")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    for path in [args.files, args.bench] + args.models + ([args.patch] if args.patch else []):
        if not os.path.isfile(path):
            stop("missing file %s" % path)
    if not args.models:
        stop("no SRAM or cell models")
    build = os.path.abspath(args.build)
    if os.path.isdir(build):
        shutil.rmtree(build)
    os.makedirs(build)

    sources = rtl_files(args.files)
    for path in sources:
        if not os.path.isfile(path):
            stop("missing RTL file %s, listed in %s" % (path, args.files))

    # apply the patch to a copy, so that the sources stay as they are
    if args.patch:
        copy = os.path.join(build, "copy")
        for path in sources + args.models:
            os.makedirs(os.path.join(copy, os.path.dirname(path)), exist_ok=True)
            shutil.copy(path, os.path.join(copy, path))
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-i", os.path.abspath(args.patch)],
                                cwd=copy, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            stop("%s does not apply to the RTL" % args.patch)
        say("applied %s to a copy of the RTL in %s" % (args.patch, copy))
        sources = [os.path.join(copy, path) for path in sources]
        models = [os.path.join(copy, path) for path in args.models]
    else:
        sources = [os.path.abspath(path) for path in sources]
        models = [os.path.abspath(path) for path in args.models]

    list_path = os.path.join(build, "files.f")
    with open(list_path, "w") as listing:
        listing.write("\n".join(sources + models + [os.path.abspath(args.bench)]) + "\n")

    # run the bench
    template = shlex.split(args.sim)
    command = [word.format(files=list_path, top=args.top, seed=args.seed) for word in template]
    if command == template:
        stop("the simulator command names none of {files}, {top} and {seed}")
    log_path = os.path.join(build, "run.log")
    say("running %s with seed %d, log in %s" % (args.top, args.seed, log_path))
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        stop("the run did not end within %d s" % args.timeout)
    except OSError as error:
        stop("cannot start the simulator: %s" % error)
    say("run took %.1f s, exit %d" % (time.time() - start, result.returncode))

    # pass only on the bench's verdict with a clean exit
    with open(log_path) as log:
        lines = log.read().splitlines()
    bench_lines = [line for line in lines if line.startswith("four_state_tb:")]
    for line in bench_lines:
        print("    " + line)
    failures = [line for line in bench_lines if " FAIL " in line]
    passed = any(line.startswith("four_state_tb: PASS") for line in bench_lines)
    if result.returncode != 0 or failures or not passed:
        if not bench_lines:
            for line in lines[-15:]:
                print("    " + line)
        stop("ahb_hreadyout not 1 in reset, X or Z after reset, an ERROR response, or the run did not finish "
             "(exit %d)" % result.returncode)
    reads = [line for line in bench_lines if re.search(r" 0x[0-9a-f]{3} read ", line)]
    if not reads:
        stop("the bench reported no register read")
    say("PASS ahb_hreadyout was 1 from the start of the reset, no control output was X or Z once reset had acted, "
        "%d register reads known and OKAY" % len(reads))


if __name__ == "__main__":
    main()
