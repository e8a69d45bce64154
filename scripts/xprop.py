#!/usr/bin/env python3
# ============================================================================
# xprop.py          four-state reset check in Icarus Verilog
# ============================================================================

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

BENCH_FILE      = "tb/xprop_tb.sv"
BENCH_TOP       = "xprop_tb"
FAULT_DIR       = "tests/cases/xprop"
COMPILE_SECONDS = 120
RUN_SECONDS     = 120

X_REPORT = re.compile(r"^XPROP ERROR .*: (ingress_ready|egress_valid|egress_data|scan_out) is ", re.M)

class CheckError(Exception):
    pass


def run_tool(command, log_path, seconds, cwd=ROOT):
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=seconds, env={**os.environ, "TMPDIR": "/tmp"})
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        log_path.write_text(output + f"\ntimed out after {seconds} s\n")
        raise CheckError(f"{command[0]} timed out after {seconds} s, see {log_path}")
    log_path.write_text(result.stdout)
    return result.returncode, result.stdout, time.monotonic() - start


# ============================================================================
# Sources
# ============================================================================

def design_sources():
    design = json.loads((ROOT / "design.json").read_text())
    files = list(design["files"])
    macros = [f"macros/{name}.sv" for name in design.get("macros") or []]
    for name in files + macros + [BENCH_FILE]:
        if not (ROOT / name).is_file():
            raise CheckError(f"missing source {name}")
    return files, macros, design.get("inc") or []


def scratch_copy(files, work, fault):
    source_dir = work / "src"
    source_dir.mkdir(parents=True)
    copies = {}
    for name in files:
        target = source_dir / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, target)
        copies[pathlib.Path(name).name] = target

    # A fault script is named after its RTL file: NAME.WHAT.sed edits NAME.sv
    if fault is not None:
        file_name = fault.name.split(".")[0] + ".sv"
        if file_name not in copies:
            raise CheckError(f"fault {fault.name} names no RTL file of design.json")
        before = copies[file_name].read_text()
        code, output, _ = run_tool(["sed", "-i", "-f", str(fault), str(copies[file_name])],
                                   work / "fault.log", 30)
        if code != 0:
            raise CheckError(f"sed failed on {fault.name}: {output.strip()}")
        if copies[file_name].read_text() == before:
            raise CheckError(f"fault {fault.name} left {file_name} unchanged")

    return [str(source_dir / name) for name in files]


# ============================================================================
# One build and run
# ============================================================================

def tools():
    iverilog = shutil.which("iverilog")
    vvp = shutil.which("vvp")
    if iverilog is None or vvp is None:
        raise CheckError("iverilog or vvp not found on PATH")
    return iverilog, vvp


def simulate(build, name, fault=None):
    iverilog, vvp = tools()

    work = build / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    files, macros, includes = design_sources()
    sources = scratch_copy(files, work, fault)

    command = [iverilog, "-g2012", "-o", str(work / "sim.vvp"), "-s", BENCH_TOP]
    command += [f"-I{ROOT / path}" for path in includes]
    command += sources + [str(ROOT / path) for path in macros] + [str(ROOT / BENCH_FILE)]
    code, output, compile_time = run_tool(command, work / "compile.log", COMPILE_SECONDS)
    if code != 0:
        errors = [line for line in output.splitlines() if "error" in line.lower()][:10]
        raise CheckError("compile failed:\n  " + "\n  ".join(errors))

    code, output, run_time = run_tool([vvp, "-n", str(work / "sim.vvp")], work / "sim.log", RUN_SECONDS)
    if code != 0:
        raise CheckError(f"vvp exited with {code}, see {work / 'sim.log'}")
    lines = [line for line in output.splitlines() if line.strip() and "$finish called" not in line]
    last = lines[-1] if lines else ""
    if last not in ("BENCH PASS", "BENCH FAIL"):
        raise CheckError(f"no BENCH line at the end of {work / 'sim.log'}")

    passed = last == "BENCH PASS" and "BENCH FAIL" not in output
    print(f"xprop {name}: {'BENCH PASS' if passed else 'BENCH FAIL'} "
          f"(compile {compile_time:.1f} s, run {run_time:.1f} s, log {work / 'sim.log'})")
    return passed, output


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="four-state check of the qdec outputs after reset")
    parser.add_argument("--build", default=str(ROOT / "build" / "xprop"), help="scratch folder")
    parser.add_argument("--faults", action="store_true",
                        help=f"also run every fault in {FAULT_DIR}, each of which must fail")
    arguments = parser.parse_args()
    build = pathlib.Path(arguments.build).resolve()

    failures = []
    try:
        version = subprocess.run([tools()[0], "-V"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                 text=True, timeout=30).stdout.splitlines()
        print(f"xprop: {version[0] if version else 'iverilog gave no version'}")

        passed, output = simulate(build, "rtl")
        if not passed:
            failures.append("the RTL fails")
            print("\n".join(line for line in output.splitlines() if line.startswith("XPROP")))

        if arguments.faults:
            faults = sorted((ROOT / FAULT_DIR).glob("*.sed"))
            if not faults:
                failures.append(f"no fault scripts in {FAULT_DIR}")
            for fault in faults:
                passed, output = simulate(build, fault.stem, fault)
                report = X_REPORT.search(output)
                if passed or report is None:
                    failures.append(f"fault {fault.name} was not caught as an unknown output")
                else:
                    print(f"  caught: {output[report.start():].splitlines()[0]}")
    except CheckError as error:
        failures.append(str(error))

    for failure in failures:
        print(f"xprop: {failure}")
    print("XPROP FAIL" if failures else "XPROP PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
