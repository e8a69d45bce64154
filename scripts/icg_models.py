#!/usr/bin/env python3
# ============================================================================
# icg_models.py          own clock gate models against the kit's cell model
# ============================================================================

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Every file of the project that models the kit's LVT clock gate for its own runs
MODEL_FILES   = ["eco/icg_cell.sv", "tb/xprop_tb.sv", "tb/reset_arrival_tb.sv"]
MODEL_NAME    = "ICGx1_ASAP7_75t_L"
FAULT_FILE    = "eco/icg_cell.sv"
FAULT_DIR     = "tests/cases/icg_models"
KIT_FILE      = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
KIT_NAME      = "ICGx1_ASAP7_75t_R"
LIBERTY       = {MODEL_NAME: "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
                 KIT_NAME:   "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"}
GATE_KIND     = "latch_posedge_precontrol"
TOOL_SECONDS  = 120
STEPS         = 3 * 512 * 2

MODULE = re.compile(rf"^module {MODEL_NAME} \(.*?^endmodule\b", re.M | re.S)
RESULT = re.compile(r"^ICG_BENCH (PASS|FAIL) compared (\d+) mismatches (\d+) kit_high (\d+) kit_low (\d+)$", re.M)

# The kit's RVT gate and the own model side by side. Every triple of input
# vectors (CLK, ENA, SE) is applied in one walk, so each pair of successive
# vectors follows each latch state. ENA and SE change first and CLK after them,
# as the cell's setup and hold checks require, and both outputs are compared in
# four states after every change, from the unknown start on.
BENCH = """
`timescale 1ns/1ps
module icg_bench;
  logic clk, ena, se;
  wire  gclk_own, gclk_kit;
  int   compared, mismatches, kit_high, kit_low, loaded;

  ICGx1_ASAP7_75t_L own (.CLK(clk), .ENA(ena), .SE(se), .GCLK(gclk_own));
  ICGx1_ASAP7_75t_R kit (.CLK(clk), .ENA(ena), .SE(se), .GCLK(gclk_kit));

  task automatic compare(input int step);
    compared++;
    if (gclk_kit === 1'b1) kit_high++;
    if (gclk_kit === 1'b0) kit_low++;
    // Once the latch has been open, the kit's output is known
    if (loaded && gclk_kit !== 1'b0 && gclk_kit !== 1'b1) begin
      mismatches++;
      $display("ICG_BENCH unknown kit output at step %0d: CLK %b ENA %b SE %b", step, clk, ena, se);
    end
    if (gclk_own !== gclk_kit) begin
      mismatches++;
      if (mismatches <= 10)
        $display("ICG_BENCH MISMATCH step %0d: CLK %b ENA %b SE %b, GCLK model %b, kit %b",
                 step, clk, ena, se, gclk_own, gclk_kit);
    end
  endtask

  initial begin
    compared = 0; mismatches = 0; kit_high = 0; kit_low = 0; loaded = 0;
    {clk, ena, se} = 3'b100;
    #1 compare(-1);
    for (int walk = 0; walk < 512; walk++) begin
      for (int slot = 2; slot >= 0; slot--) begin
        logic [2:0] vector;
        vector = 3'((walk >> (3 * slot)) & 7);
        {ena, se} = vector[1:0];
        #1 compare(6 * walk + 2 * (2 - slot));
        clk = vector[2];
        #1 compare(6 * walk + 2 * (2 - slot) + 1);
        if (!clk) loaded = 1;
      end
    end
    $display("ICG_BENCH %s compared %0d mismatches %0d kit_high %0d kit_low %0d",
             mismatches == 0 ? "PASS" : "FAIL", compared, mismatches, kit_high, kit_low);
    $finish;
  end
endmodule
"""


class CheckError(Exception):
    pass


def run_tool(command, log_path, cwd):
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=TOOL_SECONDS, env={**os.environ, "TMPDIR": "/tmp"})
    except subprocess.TimeoutExpired:
        log_path.write_text(f"timed out after {TOOL_SECONDS} s\n")
        raise CheckError(f"{command[0]} timed out after {TOOL_SECONDS} s, see {log_path}")
    log_path.write_text(result.stdout)
    return result.returncode, result.stdout


def model_text(path):
    text = path.read_text()
    found = MODULE.findall(text)
    if len(found) != 1:
        raise CheckError(f"{len(found)} modules named {MODEL_NAME} in {path.name}, 1 expected")
    return found[0]


def gate_kinds(flow_home):
    """The kind of integrated clock gate that each cell's Liberty gives, to show
    that the RVT model stands for the LVT cell."""
    kinds = {}
    for cell, name in LIBERTY.items():
        path = flow_home / name
        if not path.is_file():
            raise CheckError(f"missing Liberty {path}")
        found = re.findall(rf"^\s*cell \({cell}\) \{{\s*area : [0-9.]+;\s*"
                           rf"clock_gating_integrated_cell : (\w+);", path.read_text(), re.M)
        if len(found) != 1:
            raise CheckError(f"no clock_gating_integrated_cell for {cell} in {path}")
        kinds[cell] = found[0]
    return kinds


def compare(build, name, model, kit_file):
    """Runs the bench on one model; True when it matches the kit's cell at every step."""
    work = build / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    (work / "model.sv").write_text("`timescale 1ns/1ps\n" + model + "\n")
    (work / "bench.sv").write_text(BENCH)

    iverilog, vvp = shutil.which("iverilog"), shutil.which("vvp")
    if iverilog is None or vvp is None:
        raise CheckError("iverilog or vvp not found on PATH")
    code, _ = run_tool([iverilog, "-g2012", "-o", "sim.vvp", "-s", "icg_bench",
                        "bench.sv", "model.sv", str(kit_file)], work / "compile.log", work)
    if code != 0 or not (work / "sim.vvp").is_file():
        raise CheckError(f"{name}: iverilog stopped with code {code}, see {work / 'compile.log'}")
    code, output = run_tool([vvp, "-n", "sim.vvp"], work / "run.log", work)
    results = RESULT.findall(output)
    if code != 0 or len(results) != 1:
        raise CheckError(f"{name}: the bench gave no result line (code {code}), see {work / 'run.log'}")
    verdict, compared, mismatches, kit_high, kit_low = results[0]
    compared, mismatches, kit_high, kit_low = int(compared), int(mismatches), int(kit_high), int(kit_low)
    if compared != STEPS + 1:
        raise CheckError(f"{name}: {compared} comparisons, {STEPS + 1} expected, see {work / 'run.log'}")
    if kit_high == 0 or kit_low == 0:
        raise CheckError(f"{name}: the kit's output was never both high and low, see {work / 'run.log'}")
    if (verdict == "PASS") != (mismatches == 0):
        raise CheckError(f"{name}: verdict {verdict} with {mismatches} mismatches, see {work / 'run.log'}")
    return mismatches == 0, f"{compared} steps, {mismatches} mismatches, kit output high at {kit_high}"


def main():
    parser = argparse.ArgumentParser(description=f"compare the project's models of {MODEL_NAME} "
                                                 f"with the kit's {KIT_NAME}")
    parser.add_argument("--build", default=str(ROOT / "build" / "icg_models"), help="scratch folder")
    parser.add_argument("--faults", action="store_true",
                        help=f"also run every fault in {FAULT_DIR} on {FAULT_FILE}, each of which must fail")
    arguments = parser.parse_args()
    build = pathlib.Path(arguments.build).resolve()
    flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    kit_file = flow_home / KIT_FILE

    start = time.monotonic()
    failures = []
    try:
        if not kit_file.is_file():
            raise CheckError(f"missing the kit's cell models {kit_file}")
        if not re.search(rf"^module {KIT_NAME} \(", kit_file.read_text(), re.M):
            raise CheckError(f"no module {KIT_NAME} in {kit_file}")
        kinds = gate_kinds(flow_home)
        if set(kinds.values()) != {GATE_KIND}:
            raise CheckError(f"the Liberty gate kinds differ from {GATE_KIND}: {kinds}")
        print(f"icg_models: {MODEL_NAME} and {KIT_NAME} are both {GATE_KIND} in the typical Liberty")

        for file_name in MODEL_FILES:
            name = file_name.replace("/", "_").removesuffix(".sv")
            same, summary = compare(build, name, model_text(ROOT / file_name), kit_file)
            if same:
                print(f"icg_models: {file_name} matches {KIT_NAME}: {summary}")
            else:
                failures.append(f"{file_name} differs from {KIT_NAME}: {summary}, see {build / name / 'run.log'}")

        if arguments.faults:
            faults = sorted((ROOT / FAULT_DIR).glob("*.sed"))
            if not faults:
                failures.append(f"no fault scripts in {FAULT_DIR}")
            for fault in faults:
                work = build / f"fault_{fault.stem}"
                shutil.rmtree(work, ignore_errors=True)
                work.mkdir(parents=True)
                source = work / pathlib.Path(FAULT_FILE).name
                shutil.copyfile(ROOT / FAULT_FILE, source)
                before = source.read_text()
                code, output = run_tool(["sed", "-i", "-f", str(fault), str(source)], work / "sed.log", work)
                if code != 0:
                    raise CheckError(f"sed failed on {fault.name}: {output.strip()}")
                if source.read_text() == before:
                    raise CheckError(f"fault {fault.name} left {FAULT_FILE} unchanged")
                same, summary = compare(work, "bench", model_text(source), kit_file)
                if same:
                    failures.append(f"fault {fault.name} matched {KIT_NAME}: {summary}")
                else:
                    print(f"  fails as it should: {fault.name}: {summary}")
    except CheckError as error:
        failures.append(str(error))

    for failure in failures:
        print(f"icg_models: {failure}")
    print(f"icg_models: {time.monotonic() - start:.1f} s in all")
    print("ICG_MODELS FAIL" if failures else "ICG_MODELS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
