#!/usr/bin/env python3
# ============================================================================
# reset_arrival.py          core reset arrival check in Icarus Verilog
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

BENCH_FILE      = "tb/reset_arrival_tb.sv"
BENCH_TOP       = "reset_arrival_tb"
FAULT_DIR       = "tests/cases/reset_arrival"
COMPILE_SECONDS = 60
RUN_SECONDS     = 60

# Instances that the testbench wires as the RTL does, by the file that wires them
WIRED = {
    "rtl/qdec.sv":      ["u_core_reset", "u_link_reset"],
    "rtl/link_unit.sv": ["u_core_state_sync", "u_link_state_sync", "u_egress_open_sync",
                         "u_packer", "u_egress_fifo", "u_egress_framer"],
}

# The late branch of the testbench stands for the core reset
BRANCHES = {"late_core_reset_n": "core_reset_n"}

# What each fault must be caught by
A_WORD_REPORT  = re.compile(r"^RESET_ARRIVAL ERROR .*: A word \d is .*$", re.M)
WIRING_REPORT  = re.compile(r"^wiring of u_\w+ differs.*$", re.M)
FAULT_REPORTS  = {
    "async_assert": A_WORD_REPORT,
    "packer_open":  WIRING_REPORT,
}

CASE_LINE = re.compile(r"^RESET_ARRIVAL case exercised: .*$", re.M)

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
    for name in WIRED:
        if name not in files:
            raise CheckError(f"{name} is not a source of design.json")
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

    return source_dir


# ============================================================================
# Wiring of the testbench against the RTL
# ============================================================================

PARENS     = r"((?:[^()]|\([^()]*\))*)"
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def instance(text, name, where):
    text = re.sub(r"//[^\n]*", "", text)
    pattern = rf"\b(\w+)\s*(?:#\s*\({PARENS}\))?\s*\b{name}\s*\({PARENS}\)\s*;"
    found = re.findall(pattern, text)
    if len(found) != 1:
        raise CheckError(f"{len(found)} instances named {name} in {where}, 1 expected")
    module, parameters, ports = found[0]

    def connections(block):
        return {port: " ".join(expression.split()) for port, expression in CONNECTION.findall(block)}

    return module, connections(parameters), connections(ports)


def wiring_differences(source_dir):
    bench = (ROOT / BENCH_FILE).read_text()
    for name, branch in BRANCHES.items():
        bench = re.sub(rf"\b{name}\b", branch, bench)

    differences = []
    for file_name, names in WIRED.items():
        rtl = (source_dir / file_name).read_text()
        for name in names:
            expected = instance(rtl, name, file_name)
            copied = instance(bench, name, BENCH_FILE)
            if expected != copied:
                differences.append(f"wiring of {name} differs between {file_name} and {BENCH_FILE}: "
                                   f"{describe(expected, copied)}")
    return differences


def describe(expected, copied):
    if expected[0] != copied[0]:
        return f"module {expected[0]}, {copied[0]} in the testbench"
    notes = []
    for kind, rtl, bench in (("parameter", expected[1], copied[1]), ("port", expected[2], copied[2])):
        for key in sorted(set(rtl) | set(bench)):
            if rtl.get(key) != bench.get(key):
                notes.append(f"{kind} {key} is ({rtl.get(key, 'absent')}), "
                             f"({bench.get(key, 'absent')}) in the testbench")
    return "; ".join(notes)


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
    source_dir = scratch_copy(files, work, fault)

    # The bench copies the egress half, so it must match the RTL before it runs
    differences = wiring_differences(source_dir)
    if differences:
        output = "\n".join(differences)
        (work / "wiring.log").write_text(output + "\n")
        print(f"reset_arrival {name}: wiring differs, not simulated (log {work / 'wiring.log'})")
        return False, output

    command = [iverilog, "-g2012", "-o", str(work / "sim.vvp"), "-s", BENCH_TOP]
    command += [f"-I{ROOT / path}" for path in includes]
    command += [str(source_dir / path) for path in files]
    command += [str(ROOT / path) for path in macros] + [str(ROOT / BENCH_FILE)]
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
    if CASE_LINE.search(output) is None:
        raise CheckError(f"{name} did not reach the case, see {work / 'sim.log'}")

    passed = last == "BENCH PASS" and "BENCH FAIL" not in output and "RESET_ARRIVAL ERROR" not in output
    print(f"reset_arrival {name}: {'BENCH PASS' if passed else 'BENCH FAIL'} "
          f"(compile {compile_time:.1f} s, run {run_time:.1f} s, log {work / 'sim.log'})")
    return passed, output


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="egress data across a core reset that reaches its "
                                                 "registers at different times")
    parser.add_argument("--build", default=str(ROOT / "build" / "reset_arrival"), help="scratch folder")
    parser.add_argument("--faults", action="store_true",
                        help=f"also run every fault in {FAULT_DIR}, each of which must fail")
    arguments = parser.parse_args()
    build = pathlib.Path(arguments.build).resolve()

    start = time.monotonic()
    failures = []
    try:
        version = subprocess.run([tools()[0], "-V"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                 text=True, timeout=30).stdout.splitlines()
        print(f"reset_arrival: {version[0] if version else 'iverilog gave no version'}")

        passed, output = simulate(build, "rtl")
        if passed:
            print(f"  {CASE_LINE.search(output).group(0)}")
        else:
            failures.append("the RTL fails")
            print("\n".join(line for line in output.splitlines()
                            if line.startswith(("RESET_ARRIVAL", "wiring"))))

        if arguments.faults:
            faults = sorted((ROOT / FAULT_DIR).glob("*.sed"))
            if not faults:
                failures.append(f"no fault scripts in {FAULT_DIR}")
            for fault in faults:
                kind = fault.stem.split(".")[-1]
                if kind not in FAULT_REPORTS:
                    failures.append(f"fault {fault.name} has no expected report")
                    continue
                passed, output = simulate(build, fault.stem, fault)
                report = FAULT_REPORTS[kind].search(output)
                if passed or report is None:
                    failures.append(f"fault {fault.name} was not caught")
                else:
                    print(f"  caught: {report.group(0)}")
    except CheckError as error:
        failures.append(str(error))

    for failure in failures:
        print(f"reset_arrival: {failure}")
    print(f"reset_arrival: {time.monotonic() - start:.1f} s in all")
    print("RESET_ARRIVAL FAIL" if failures else "RESET_ARRIVAL PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
