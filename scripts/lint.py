#!/usr/bin/env python3
"""Lint the RTL with Verilator and elaborate it with Yosys at both bank counts."""

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def read_file_list(path):
    files = []
    for line in path.read_text().splitlines():
        line = line.split("//")[0].split("#")[0].strip()
        if line:
            files.append(ROOT / line)
    return files


def run(name, command):
    print(f"lint: {name}", flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900)
    output = (result.stdout + result.stderr).strip()
    findings = [line for line in output.splitlines()
                if line.startswith(("%Warning", "%Error", "ERROR", "Error")) or ": error:" in line or ": warning:" in line]
    if result.returncode != 0 or findings:
        for line in output.splitlines():
            if line.startswith(("%", " ")) or "error" in line.lower() or "warning" in line.lower():
                print(line)
        print(f"lint: {name} failed ({len(findings)} findings, exit {result.returncode})")
        return False
    print(f"lint: {name} clean")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", default="rtl/files.f", help="synthesis file list")
    parser.add_argument("--top", default="kasese_tsc")
    args = parser.parse_args()

    for tool in ("verilator", "yosys"):
        if shutil.which(tool) is None:
            print(f"lint: {tool} is not installed")
            return 1

    sources = read_file_list(ROOT / args.files)
    models = sorted((ROOT / "rtl" / "macros").glob("*.sv"))
    missing = [str(path.relative_to(ROOT)) for path in sources + models if not path.is_file()]
    if missing:
        print("lint: missing sources: " + " ".join(missing))
        return 1
    if not models:
        print("lint: no macro models in rtl/macros")
        return 1
    names = [str(path) for path in sources + models]
    waivers = str(ROOT / "scripts" / "lint_waivers.vlt")

    passed = True
    for banks in (8, 4):
        # every warning at the planned size, errors only at the accepted one
        warnings = ["-Wall"] if banks == 8 else ["-Wno-lint", "-Wno-style"]
        passed &= run(f"verilator at DIR_BANKS = {banks}",
                      ["verilator", "--lint-only", *warnings, f"-GDIR_BANKS={banks}",
                       "--top-module", args.top, waivers, *names])
        script = f"read_slang -G DIR_BANKS={banks} --top {args.top} {' '.join(names)}; hierarchy -check -top {args.top}"
        passed &= run(f"yosys read_slang at DIR_BANKS = {banks}", ["yosys", "-p", script])

    print("lint: PASS" if passed else "lint: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
