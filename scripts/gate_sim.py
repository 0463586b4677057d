"""Gate-level simulation for the checks"""

import fcntl
import glob
import hashlib
import os
import re
import subprocess
import sys
import time

LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
VT_FLAVOURS = ["RVT", "LVT", "SLVT"]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_GATE = re.compile(r"^ICG")


class Failure(Exception):
    pass


def default_lib_dir():
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")


def typical_libraries(lib_dir):
    # List the typical Liberty of every cell group and Vt
    libs = []
    for group in LIBRARY_GROUPS:
        for vt in VT_FLAVOURS:
            found = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_%s_%s_TT_nldm_*.lib*" % (group, vt))))
            found = [path for path in found if "250407" not in path]
            if not found:
                raise Failure("no typical %s %s Liberty in %s" % (group, vt, lib_dir))
            libs.append(found[0])
    return libs


def run(command, log_path, timeout, what, say, env=None):
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, env=env)
    except subprocess.TimeoutExpired:
        raise Failure("%s did not finish within %d s, see %s" % (what, timeout, log_path))
    except OSError as error:
        raise Failure("cannot start %s: %s" % (what, error))
    if result.returncode != 0:
        with open(log_path, errors="replace") as log:
            for line in log.read().splitlines()[-15:]:
                print("    " + line)
        raise Failure("%s exited with %d, see %s" % (what, result.returncode, log_path))
    say("%s took %.0f s" % (what, time.time() - start))


def read_netlist(path):
    # Take each instance's master and pin connections from a flat netlist that write_verilog wrote
    instances = {}
    with open(path) as netlist:
        text = netlist.read()
    if not re.search(r"^module kasese_tsc\b", text, re.M):
        raise Failure("%s holds no module kasese_tsc" % path)
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        instances[name.lstrip("\\")] = (master, pins)
    return instances


def write_cell_models(build, lib_dir, masters, macro_models, say, timeout=300):
    # Build models from the typical Liberty of every Vt, and add what read_liberty leaves out
    lib_copies = os.path.join(build, "liberty")
    os.makedirs(lib_copies, exist_ok=True)
    script = ""
    for path in typical_libraries(lib_dir):
        copy = os.path.join(lib_copies, os.path.basename(path).replace(".gz", ""))
        if not os.path.exists(copy):
            reader = ["zcat", path] if path.endswith(".gz") else ["cat", path]
            with open(copy, "w") as out:
                subprocess.run(reader, stdout=out, check=True)
        script += "read_liberty -ignore_miss_func %s; " % copy
    cells = os.path.join(build, "cells.v")
    script += "write_verilog -noattr %s" % cells
    run(["yosys", "-q", "-p", script], os.path.join(build, "cells.log"), timeout, "cell models", say)

    with open(cells) as models:
        modelled = set(re.findall(r"^module (\S+?)\s*\(", models.read(), re.M))
    for path in macro_models:
        with open(path) as model:
            modelled |= set(re.findall(r"^module (\w+)", model.read(), re.M))

    # the clock gate latches its enable while the clock is low
    extra = []
    missing = []
    for master in sorted(masters):
        if master in modelled:
            continue
        if CLOCK_GATE.match(master):
            extra += ["module %s (input CLK, input ENA, input SE, output GCLK);" % master,
                      "  reg open;",
                      "  always @* if (!CLK) open = ENA | SE;",
                      "  assign GCLK = CLK & open;",
                      "endmodule", ""]
        elif PHYSICAL_ONLY.match(master):
            extra += ["module %s;" % master, "endmodule", ""]
        else:
            missing.append(master)
    if missing:
        raise Failure("no model for %s" % ", ".join(missing))
    extra_path = os.path.join(build, "extra_cells.v")
    with open(extra_path, "w") as out:
        out.write("\n".join(extra))
    return [cells, extra_path] + [os.path.abspath(path) for path in macro_models]


def digest(paths, words):
    hashed = hashlib.sha256()
    for word in words:
        hashed.update(word.encode() + b"\0")
    for path in paths:
        with open(path, "rb") as source:
            hashed.update(hashlib.sha256(source.read()).digest())
    return hashed.hexdigest()


def verilate(build, top, sources, options, threads, timeout, say, inputs=()):
    # Build with Verilator, unless the sources and options are those of the last build
    obj = os.path.join(build, "obj")
    binary = os.path.join(obj, "V" + top)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "--timescale", "1ns/1ps",
               "--top-module", top, "-Mdir", obj, "-j", str(threads),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0"] + options + sources
    stamp_path = os.path.join(build, "build.stamp")
    stamp = digest(list(sources) + list(inputs), command)
    if os.path.exists(binary) and os.path.exists(stamp_path):
        with open(stamp_path) as old:
            if old.read().strip() == stamp:
                say("sources unchanged since the last build, %s kept" % binary)
                return binary
    if os.path.exists(stamp_path):
        os.remove(stamp_path)
    say("building %s in %s" % (top, obj))
    run(command, os.path.join(build, "build.log"), timeout, "build", say)
    with open(stamp_path, "w") as out:
        out.write(stamp + "\n")
    return binary


def lock(build, say):
    # Hold the build folder for this run, since a parallel make can start two checks on one folder
    handle = open(os.path.join(build, "lock"), "w")
    try:
        fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
    except BlockingIOError:
        say("waiting for another run in %s" % build)
        fcntl.flock(handle, fcntl.LOCK_EX)
    return handle


def fail_and_exit(prefix, message):
    print("%s: FAIL %s" % (prefix, message), flush=True)
    sys.exit(1)
