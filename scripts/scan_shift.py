#!/usr/bin/env python3
# ============================================================================
# scan_shift.py          scan shift simulation of a qdec netlist
# ============================================================================

import argparse
import json
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time
import traceback

ROOT = pathlib.Path(__file__).resolve().parent.parent

BENCH_FILE         = "tests/cases/scan_shift/scan_shift_tb.sv"
BENCH_TOP          = "scan_shift_tb"
LIBERTY_DIR        = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
LIBERTY_SETS       = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]
THRESHOLD_VOLTAGES = ["LVT", "RVT", "SLVT"]
CLOCK_PORTS        = ["core_clk", "link_clk"]
CHAIN_WIDTH        = 16
MARGIN             = 64
SEEDS              = [1, 2]
FLUSH_MIN          = 16
OVERLAP_MIN        = 32
TRACE_LIMIT        = 10000

MODEL_SECONDS      = 300
COMPILE_SECONDS    = 1800
RUN_SECONDS        = 600


class CheckError(Exception):
    pass


def run_tool(command, log_path, seconds):
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=seconds, env={**os.environ, "TMPDIR": "/tmp"})
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        log_path.write_text(output + f"\ntimed out after {seconds} s\n")
        raise CheckError(f"{pathlib.Path(command[0]).name} timed out after {seconds} s, see {log_path}")
    log_path.write_text(result.stdout)
    return result.returncode, result.stdout, time.monotonic() - start


def need_tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"{name} not found on PATH")
    return path


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# ============================================================================
# Netlist from a database
# ============================================================================

# Cells without a signal pin (taps, fillers, decaps) are left out, as in the flow's own netlists
ODB_SCRIPT = """\
read_db {odb}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    set signal 0
    foreach mterm [$master getMTerms] {{
      if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{
        set signal 1
      }}
    }}
    if {{!$signal}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {netlist}
"""


def netlist_from_odb(odb, work):
    if not odb.is_file():
        raise CheckError(f"missing database {odb}")
    openroad = need_tool("openroad")
    script = work / "write_netlist.tcl"
    netlist = work / "netlist.v"
    script.write_text(ODB_SCRIPT.format(odb=odb, netlist=netlist))
    code, _, _ = run_tool([openroad, "-no_init", "-exit", str(script)], work / "write_netlist.log",
                          MODEL_SECONDS)
    if code != 0 or not netlist.is_file():
        raise CheckError(f"openroad could not write the netlist, see {work / 'write_netlist.log'}")
    return netlist


# ============================================================================
# Cell models
# ============================================================================

def liberty_files(liberty_dir, corner):
    files = []
    for threshold in THRESHOLD_VOLTAGES:
        for cell_set in LIBERTY_SETS:
            found = sorted(liberty_dir.glob(f"asap7sc7p5t_{cell_set}_{threshold}_{corner}_nldm_*.lib*"))
            if not found:
                raise CheckError(f"no {cell_set} {threshold} {corner} Liberty file in {liberty_dir}")
            files.append(found[-1])
    return files


def build_models(liberty_dir, corner, work):
    yosys = need_tool("yosys")
    files = liberty_files(liberty_dir, corner)
    models = work / "models"
    models.mkdir(parents=True, exist_ok=True)

    # read_liberty drops the clock gates, whose behaviour is a state table.
    # The second pass reads every cell as a black box to get their pins.
    script = [f"read_liberty -ignore_miss_func {path}" for path in files]
    script += ["opt_clean",
               f"write_verilog -noattr {models / 'cells.v'}",
               f"write_json {models / 'cells.json'}",
               "design -reset"]
    script += [f"read_liberty -lib {path}" for path in files]
    script += [f"write_json {models / 'pins.json'}"]
    (models / "cells.ys").write_text("\n".join(script) + "\n")

    code, _, seconds = run_tool([yosys, "-q", "-s", str(models / "cells.ys")], models / "cells.log",
                                MODEL_SECONDS)
    if code != 0:
        raise CheckError(f"yosys could not read the Liberty files, see {models / 'cells.log'}")
    functional = json.loads((models / "cells.json").read_text())["modules"]
    pins = json.loads((models / "pins.json").read_text())["modules"]
    return files, functional, pins, seconds


def classify(module):
    ports = module["ports"]
    inputs = [pin for pin, port in ports.items() if port["direction"] == "input"]
    outputs = [pin for pin, port in ports.items() if port["direction"] == "output"]
    cell = {"pins": {pin: port["direction"] for pin, port in ports.items()}, "kind": "logic"}

    if len(inputs) == 1 and len(outputs) == 1:
        source = ports[inputs[0]]["bits"]
        target = ports[outputs[0]]["bits"]
        gates = list(module["cells"].values())
        if not gates and source == target:
            cell.update(kind="buffer", input=inputs[0], output=outputs[0])
        elif (len(gates) == 1 and gates[0]["type"] == "$_NOT_"
              and gates[0]["connections"]["A"] == source and gates[0]["connections"]["Y"] == target):
            cell.update(kind="inverter", input=inputs[0], output=outputs[0])

    elif {"SI", "SE", "CLK"} <= set(inputs) and len(outputs) == 1:
        cell.update(kind="scan_flop", output=outputs[0], inverting=outputs[0] == "QN")

    return cell


# Latch on the enables, transparent while CLK is low, as the kit's state table gives
def clock_gate_model(name):
    return (f"module {name} (CLK, ENA, SE, GCLK);\n"
            "  input CLK, ENA, SE;\n"
            "  output GCLK;\n"
            "  reg enable_latch;\n"
            "  always @(CLK or ENA or SE)\n"
            "    if (!CLK) enable_latch = ENA | SE;\n"
            "  assign GCLK = CLK & enable_latch;\n"
            "endmodule\n")


def empty_model(name, pins):
    return (f"module {name} ({', '.join(pins)});\n"
            + "".join(f"  input {pin};\n" for pin in pins)
            + "endmodule\n")


def macro_models():
    design = json.loads((ROOT / "design.json").read_text())
    models = {}
    for name in design.get("macros") or []:
        path = ROOT / "macros" / f"{name}.sv"
        if not path.is_file():
            raise CheckError(f"missing macro model {path}")
        models[name] = path
    return models


def macro_pins(path):
    ports = re.findall(r"\b(input|output)\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", path.read_text())
    return {pin: direction for direction, pin in ports}


def cell_library(functional, pins, used, unconnected, macros, work):
    """Models for every cell of the netlist, and what each cell does on a scan path."""
    library = {}
    extra = []
    missing = []
    for name in sorted(used):
        if name in macros:
            library[name] = {"pins": macro_pins(macros[name]), "kind": "macro"}
        elif name in functional:
            library[name] = classify(functional[name])
        elif name in pins:
            directions = {pin: port["direction"] for pin, port in pins[name]["ports"].items()}
            if directions == {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}:
                library[name] = {"pins": directions, "kind": "clock_gate"}
                extra.append(clock_gate_model(name))
            elif "output" not in directions.values():
                library[name] = {"pins": directions, "kind": "empty"}
                extra.append(empty_model(name, list(directions)))
            else:
                missing.append(name)
        elif name in unconnected:
            library[name] = {"pins": {}, "kind": "empty"}
            extra.append(empty_model(name, []))
        else:
            missing.append(name)
    if missing:
        raise CheckError(f"no model for cell {', '.join(missing)}")

    # Only the models that the netlist uses are compiled
    text = (work / "models" / "cells.v").read_text()
    kept = []
    for block in re.findall(r"^module .*?^endmodule\n", text, re.M | re.S):
        if block.split("(")[0].split()[1] in used:
            kept.append(block)
    (work / "models" / "used_cells.v").write_text("".join(kept))
    (work / "models" / "extra_cells.v").write_text("".join(extra))
    return library, [work / "models" / "used_cells.v", work / "models" / "extra_cells.v"]


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)"
                   r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+)|([()\[\]{}:;,.=#])", re.S)


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        escaped, identifier, number, mark = match.groups()
        if escaped:
            tokens.append(("id", escaped[1:]))
        elif identifier:
            tokens.append(("id", identifier))
        elif number:
            tokens.append(("number", number))
        elif mark:
            tokens.append(("mark", mark))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"netlist: cannot read line {line}")
    return tokens


def constant_bits(number):
    if "'" not in number:
        return [f"const:{bit}" for bit in format(int(number), "032b")[-32:]]
    width, value = number.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    width = int(width) if width else 32
    if re.fullmatch(r"[0-9a-fA-F]+", digits):
        bits = format(int(digits, base), f"0{width}b")[-width:]
    else:
        bits = "x" * width
    return [f"const:{bit}" for bit in bits]


class Netlist:

    def __init__(self, path):
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []
        self.name = None
        self.tokens = tokenize(path.read_text())
        self.position = 0
        self.parse()
        del self.tokens
        if self.name is None:
            raise CheckError(f"netlist: no module in {path}")

    # ------------------------------------------------------------------------
    # Reading
    # ------------------------------------------------------------------------

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CheckError("netlist: unexpected end of file")
        kind, value = self.tokens[self.position]
        if expected is not None and value != expected:
            raise CheckError(f"netlist: '{expected}' expected, '{value}' found")
        self.position += 1
        return value

    def parse(self):
        modules = 0
        while self.peek() is not None:
            word = self.take()
            if word == "module":
                modules += 1
                if modules > 1:
                    raise CheckError("netlist: more than one module, a flat netlist is expected")
                self.name = self.take()
                while self.take() != ";":
                    pass
            elif word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                source = (["const:0"] * len(target) + source)[-len(target):]
                self.aliases.extend(zip(target, source))
            elif word == "endmodule":
                pass
            else:
                self.instance(word)

    def declaration(self, kind):
        bits = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bits = (high, low)
        while True:
            name = self.take()
            if bits is not None:
                self.ranges[name] = bits
            if kind != "wire":
                self.ports[name] = kind
            if self.take() == ";":
                break

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        word = self.peek()
        if word == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        kind, value = self.tokens[self.position]
        self.position += 1
        if kind == "mark":
            raise CheckError(f"netlist: net expected, '{value}' found")
        if kind == "number":
            return constant_bits(value)
        if self.peek() != "[":
            return self.bits_of(value)
        self.take("[")
        high = int(self.take())
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{value}[{high}]"]

    def instance(self, cell):
        if self.peek() == "#":
            raise CheckError(f"netlist: parameters on a {cell} instance")
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise CheckError(f"netlist: instance {name} appears twice")
        self.instances[name] = (cell, connections)

    # ------------------------------------------------------------------------
    # Connectivity
    # ------------------------------------------------------------------------

    def connect(self, library):
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for target, source in self.aliases:
            first, second = root(target), root(source)
            if first != second:
                if second.startswith("const:"):
                    first, second = second, first
                parent[second] = first
        self.root = root

        self.drivers = {}
        for name, kind in self.ports.items():
            if kind == "input":
                for bit in self.bits_of(name):
                    self.drivers.setdefault(root(bit), []).append(("port", bit, None))
        for name, (cell, connections) in self.instances.items():
            pins = library[cell]["pins"]
            for pin, bits in connections.items():
                if pins.get(pin) != "output":
                    continue
                for index, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    self.drivers.setdefault(root(bit), []).append(("cell", name, label))

    def pin_net(self, instance, pin):
        bits = self.instances[instance][1].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def trace(self, net, library, through_gates=False):
        """Source of a net behind buffers and inverters, as (kind, name, pin, inversions, gates)."""
        inversions = 0
        gates = []
        for _ in range(TRACE_LIMIT):
            if net is None:
                return ("open", None, None, inversions, gates)
            net = self.root(net)
            if net.startswith("const:"):
                return ("constant", net[6:], None, inversions, gates)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return ("undriven" if not drivers else "multiple", net, None, inversions, gates)
            kind, name, pin = drivers[0]
            if kind == "port":
                return ("port", name, None, inversions, gates)
            cell = library[self.instances[name][0]]
            if cell["kind"] in ("buffer", "inverter") and pin == cell["output"]:
                inversions += cell["kind"] == "inverter"
                net = self.pin_net(name, cell["input"])
            elif cell["kind"] == "clock_gate" and through_gates:
                gates.append(name)
                net = self.pin_net(name, "CLK")
            else:
                return ("cell", name, pin, inversions, gates)
        return ("loop", net, None, inversions, gates)


def describe(source):
    kind, name, pin = source[:3]
    if kind == "cell":
        return f"{name}/{pin}"
    if kind == "port":
        return f"port {name}"
    if kind == "constant":
        return f"constant {name}"
    return f"{kind} net {name}" if name else kind


# ============================================================================
# Chains
# ============================================================================

def read_chains(path):
    if not path.is_file():
        raise CheckError(f"missing chain map {path}")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split(None, 1)
        if len(fields) != 2 or not fields[0].isdigit():
            raise CheckError(f"{path}:{number}: 'CHAIN INSTANCE' expected")
        chains.setdefault(int(fields[0]), []).append(re.sub(r"\\(.)", r"\1", fields[1].strip()))
    if sorted(chains) != list(range(CHAIN_WIDTH)):
        raise CheckError(f"{path}: chains {sorted(chains)} found, 0 to {CHAIN_WIDTH - 1} expected")
    return chains


def check_structure(netlist, library, chains):
    """Per chain: clock, inversions from scan_in to scan_out and errors."""
    results = {}
    gate_enable = {}
    listed = {}
    for chain, members in chains.items():
        for name in members:
            listed.setdefault(name, []).append(chain)

    for chain, members in chains.items():
        errors = []
        clocks = set()
        inversions = 0
        expected = ("port", f"scan_in[{chain}]", None)

        for name in members:
            if name not in netlist.instances:
                errors.append(f"{name} is not in the netlist")
                expected = None
                continue
            if len(listed[name]) > 1:
                errors.append(f"{name} is listed in chains {listed[name]}")
            cell = library[netlist.instances[name][0]]
            if cell["kind"] != "scan_flop":
                errors.append(f"{name} is a {netlist.instances[name][0]}, not a scan flop")
                expected = None
                continue

            source = netlist.trace(netlist.pin_net(name, "SI"), library)
            if expected is not None and source[:3] != expected:
                errors.append(f"{name}/SI is reached from {describe(source)}, {describe(expected)} expected")
            inversions += source[3] + cell["inverting"]
            expected = ("cell", name, cell["output"])

            enable = netlist.trace(netlist.pin_net(name, "SE"), library)
            if enable[:2] != ("port", "scan_en") or enable[3] % 2:
                errors.append(f"{name}/SE is reached from {describe(enable)}"
                              + (" inverted" if enable[3] % 2 else ""))

            clock = netlist.trace(netlist.pin_net(name, "CLK"), library, through_gates=True)
            if clock[0] != "port" or clock[1] not in CLOCK_PORTS or clock[3] % 2:
                errors.append(f"{name}/CLK is reached from {describe(clock)}"
                              + (" inverted" if clock[3] % 2 else ""))
            else:
                clocks.add(clock[1])
            for gate in clock[4]:
                if gate not in gate_enable:
                    gate_enable[gate] = netlist.trace(netlist.pin_net(gate, "SE"), library)
                test = gate_enable[gate]
                if test[:2] != ("port", "scan_en") or test[3] % 2:
                    errors.append(f"clock gate {gate}/SE is reached from {describe(test)}")

        output = netlist.trace(f"scan_out[{chain}]", library)
        if expected is not None and output[:3] != expected:
            errors.append(f"scan_out[{chain}] is reached from {describe(output)}, {describe(expected)} expected")
        inversions += output[3]

        if len(clocks) > 1:
            errors.append(f"flops of {', '.join(sorted(clocks))} in one chain")
        results[chain] = {
            "clock": clocks.pop() if len(clocks) == 1 else None,
            "length": len(members),
            "inverted": inversions % 2 == 1,
            "errors": errors,
        }

    scan_flops = {name for name, (cell, _) in netlist.instances.items()
                  if library[cell]["kind"] == "scan_flop"}
    unlisted = sorted(scan_flops - set(listed))
    return results, unlisted


# ============================================================================
# Fault
# ============================================================================

def inject_fault(kind, netlist_path, chains, chain, work):
    """Copy of the netlist with one chain broken in its middle."""
    if chain not in chains or len(chains[chain]) < 3:
        raise CheckError(f"fault: chain {chain} is missing or too short")
    members = chains[chain]
    middle = len(members) // 2
    names = members[middle:middle + 2] if kind == "swap" else [members[middle]]
    text = netlist_path.read_text()

    spans = []
    for name in names:
        header = re.search(r"\s" + re.escape(verilog_name(name).rstrip()) + r"\s*\(", text)
        if header is None:
            raise CheckError(f"fault: instance {name} not found")
        end = text.index(";", header.end())
        pin = re.compile(r"\.SI\s*\(\s*([^()]*?)\s*\)").search(text, header.end(), end)
        if pin is None:
            raise CheckError(f"fault: no SI connection on {name}")
        spans.append((pin.start(1), pin.end(1), pin.group(1)))

    if kind == "swap":
        (start_a, end_a, net_a), (start_b, end_b, net_b) = sorted(spans)
        faulted = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
        print(f"fault: SI nets of {names[0]} and {names[1]} in chain {chain} exchanged")
    else:
        start, end, _ = spans[0]
        faulted = text[:start] + text[end:]
        print(f"fault: SI of {names[0]} in chain {chain} left open")
    path = work / "fault_netlist.v"
    path.write_text(faulted)
    return path


# ============================================================================
# Simulation
# ============================================================================

def stimulus(chains, structure, margin, seed):
    """Random scan_in bits per chain and the cycle count of each clock."""
    generator = random.Random(seed)
    cycles = {clock: margin for clock in CLOCK_PORTS}
    for chain, result in structure.items():
        clock = result["clock"] or "core_clk"
        cycles[clock] = max(cycles[clock], 2 * len(chains[chain]) + margin)
    bits = {}
    for chain, result in structure.items():
        clock = result["clock"] or "core_clk"
        bits[chain] = [generator.randint(0, 1) for _ in range(cycles[clock] + 1)]
    return bits, cycles


def write_stimulus(path, chains_of_clock, bits, cycles):
    lines = []
    for cycle in range(cycles + 1):
        word = 0
        for chain in chains_of_clock:
            word |= bits[chain][cycle] << chain
        lines.append(f"{word:04x}")
    path.write_text("\n".join(lines) + "\n")


def compile_bench(simulator, sources, work, threads):
    bench = ROOT / BENCH_FILE
    if not bench.is_file():
        raise CheckError(f"missing bench {bench}")
    build = work / simulator
    if build.exists():
        shutil.rmtree(build)
    build.mkdir(parents=True)
    files = [str(bench)] + [str(path) for path in sources]

    if simulator == "verilator":
        command = [need_tool("verilator"), "--binary", "--timing", "-j", str(threads),
                   "--timescale", "1ns/1ps", "--top-module", BENCH_TOP,
                   "--x-assign", "unique", "--x-initial", "unique",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-CFLAGS", "-O0", "-Mdir", str(build), "-o", "scan_shift_sim"] + files
        executable = [str(build / "scan_shift_sim")]
    else:
        command = [need_tool("iverilog"), "-g2012", "-s", BENCH_TOP,
                   "-o", str(build / "scan_shift.vvp")] + files
        executable = [need_tool("vvp"), "-n", str(build / "scan_shift.vvp")]

    code, output, seconds = run_tool(command, work / f"{simulator}_compile.log", COMPILE_SECONDS)
    if code != 0 or not pathlib.Path(executable[-1]).is_file():
        errors = [line for line in output.splitlines() if "error" in line.lower()][:10]
        raise CheckError("compile failed:\n  " + "\n  ".join(errors or [output[-2000:]]))
    return executable, seconds


def tool_version(simulator):
    command = [need_tool("verilator"), "--version"] if simulator == "verilator" else [need_tool("iverilog"), "-V"]
    try:
        output = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=60).stdout.splitlines()
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} gave no version within 60 s")
    if not output:
        raise CheckError(f"{command[0]} gave no version")
    return re.sub(r"\s+(\(|rev\b).*", "", output[0].strip())


def simulate(executable, simulator, work, cycles, link_mask, seed):
    run = work / f"run_{seed}"
    run.mkdir(exist_ok=True)
    arguments = [f"+core_stimulus={work / 'core_stimulus.hex'}",
                 f"+link_stimulus={work / 'link_stimulus.hex'}",
                 f"+core_observed={run / 'core_observed.txt'}",
                 f"+link_observed={run / 'link_observed.txt'}",
                 f"+core_cycles={cycles['core_clk']}",
                 f"+link_cycles={cycles['link_clk']}",
                 f"+link_chains={link_mask:04x}"]
    if simulator == "verilator":
        arguments += ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"]

    code, output, seconds = run_tool(executable + arguments, run / "sim.log", RUN_SECONDS)
    if code != 0 or "SHIFT DONE" not in output or "SHIFT ERROR" in output:
        raise CheckError(f"simulation with seed {seed} did not finish, see {run / 'sim.log'}")

    observed = {}
    for clock, name in (("core_clk", "core_observed.txt"), ("link_clk", "link_observed.txt")):
        lines = (run / name).read_text().split()
        if len(lines) != cycles[clock] + 1 or any(len(line) != CHAIN_WIDTH for line in lines):
            raise CheckError(f"simulation with seed {seed}: {run / name} is incomplete")
        observed[clock] = lines
    return observed, seconds


def chain_output(observed, chain):
    return [line[CHAIN_WIDTH - 1 - chain] for line in observed]


def best_delay(output, bits):
    """Delay and polarity under which the output follows scan_in, if any."""
    for delay in range(len(output) - OVERLAP_MIN + 1):
        for inverted in (False, True):
            if all(output[cycle + delay] == str(bits[cycle] ^ inverted)
                   for cycle in range(len(output) - delay)):
                return delay, inverted
    return None


def check_shift(length, inverted, bits, outputs):
    """Errors of one chain over every simulation run."""
    errors = []
    checked = len(next(iter(outputs.values()))) - length
    for seed, output in outputs.items():
        expected = [str(bit ^ inverted) for bit in bits[:checked]]
        actual = output[length:length + checked]
        unknown = sum(value not in "01" for value in actual)
        wrong = [cycle for cycle in range(checked) if actual[cycle] != expected[cycle]]
        if unknown:
            errors.append(f"seed {seed}: {unknown} unknown bits")
        if wrong:
            found = best_delay(output, bits)
            follows = ("follows scan_in after no fixed delay" if found is None else
                       f"follows scan_in after {found[0]} cycles"
                       + (" inverted" if found[1] else ""))
            errors.append(f"seed {seed}: {len(wrong)} of {checked} bits wrong from cycle "
                          f"{length + wrong[0]}, output {follows}")

    # Two-state runs start from random flop values, so the bits flushed out first must differ
    if len(outputs) > 1 and length >= FLUSH_MIN:
        flushed = [tuple(output[:length]) for output in outputs.values()]
        if len(set(flushed)) == 1:
            errors.append("the first bits out are the same for every seed, the start state was not random")
    return checked, errors


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of every chain of a qdec netlist")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="flat gate netlist (Verilog)")
    source.add_argument("--odb", help="database, from which the netlist is written")
    parser.add_argument("--chains", required=True, help="chain map, one 'CHAIN INSTANCE' a line")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--liberty-dir", default=LIBERTY_DIR, help="ASAP7 NLDM Liberty folder")
    parser.add_argument("--corner", default="TT", help="Liberty corner for the cell functions")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--threads", type=int, default=4, help="compile jobs")
    parser.add_argument("--margin", type=int, default=MARGIN, help="bits beyond the chain length")
    parser.add_argument("--seed", type=int, default=1, help="seed of the scan_in pattern")
    parser.add_argument("--fault", choices=["swap", "open"],
                        help="check a copy of the netlist with two SI nets exchanged or one SI open")
    parser.add_argument("--fault-chain", type=int, default=2, help="chain that takes the fault")
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    chains = {}
    failures = []
    timing = {}
    version = arguments.simulator
    try:
        version = tool_version(arguments.simulator)
        chains = read_chains(pathlib.Path(arguments.chains))
        if arguments.odb:
            start = time.monotonic()
            netlist_path = netlist_from_odb(pathlib.Path(arguments.odb).resolve(), work)
            timing["netlist"] = time.monotonic() - start
        else:
            netlist_path = pathlib.Path(arguments.netlist).resolve()
            if not netlist_path.is_file():
                raise CheckError(f"missing netlist {netlist_path}")
        if arguments.fault:
            netlist_path = inject_fault(arguments.fault, netlist_path, chains, arguments.fault_chain, work)

        # Models and structure
        files, functional, pins, timing["models"] = build_models(
            pathlib.Path(arguments.liberty_dir), arguments.corner, work)
        print(f"scan_shift: cell functions from {len(files)} Liberty files of corner {arguments.corner}")

        start = time.monotonic()
        netlist = Netlist(netlist_path)
        for port in ["core_clk", "link_clk", "core_rst_n", "link_rst_n", "test_mode", "scan_en",
                     "scan_in", "scan_out"]:
            if port not in netlist.ports:
                raise CheckError(f"netlist {netlist.name} has no port {port}")
        macros = macro_models()
        used = {cell for cell, _ in netlist.instances.values()}
        unconnected = used - {cell for cell, connections in netlist.instances.values() if connections}
        library, model_files = cell_library(functional, pins, used, unconnected, macros, work)
        netlist.connect(library)
        structure, unlisted = check_structure(netlist, library, chains)
        timing["structure"] = time.monotonic() - start
        print(f"scan_shift: {netlist_path}, {len(netlist.instances)} instances of {len(used)} cells")
        if unlisted:
            failures.append(f"{len(unlisted)} scan flops are on no chain, first {unlisted[0]}")

        # Simulation
        bits, cycles = stimulus(chains, structure, arguments.margin, arguments.seed)
        clock_of = {chain: result["clock"] or "core_clk" for chain, result in structure.items()}
        link_mask = sum(1 << chain for chain, clock in clock_of.items() if clock == "link_clk")
        for clock, name in (("core_clk", "core_stimulus.hex"), ("link_clk", "link_stimulus.hex")):
            write_stimulus(work / name, [c for c, k in clock_of.items() if k == clock], bits, cycles[clock])

        sources = [netlist_path] + model_files + list(macros.values())
        executable, timing["compile"] = compile_bench(arguments.simulator, sources, work, arguments.threads)
        seeds = SEEDS if arguments.simulator == "verilator" else SEEDS[:1]
        observed = {}
        timing["simulation"] = 0.0
        for seed in seeds:
            observed[seed], seconds = simulate(executable, arguments.simulator, work, cycles,
                                               link_mask, seed)
            timing["simulation"] += seconds

        # Report
        print()
        print(f"{'chain':>5}  {'clock':<8}  {'flops':>5}  {'output':<8}  {'structure':<9}  "
              f"{'cycles':>6}  {'bits':>5}  {'shift':<5}  result")
        details = []
        for chain in sorted(chains):
            result = structure[chain]
            clock = clock_of[chain]
            outputs = {seed: chain_output(observed[seed][clock], chain) for seed in seeds}
            checked, shift_errors = check_shift(result["length"], result["inverted"], bits[chain], outputs)
            passed = not result["errors"] and not shift_errors
            print(f"{chain:>5}  {result['clock'] or '?':<8}  {result['length']:>5}  "
                  f"{'inverted' if result['inverted'] else 'direct':<8}  "
                  f"{'FAIL' if result['errors'] else 'PASS':<9}  {cycles[clock]:>6}  {checked:>5}  "
                  f"{'FAIL' if shift_errors else 'PASS':<5}  {'PASS' if passed else 'FAIL'}")
            details += [f"chain {chain} structure: {error}" for error in result["errors"][:5]]
            if len(result["errors"]) > 5:
                details.append(f"chain {chain} structure: {len(result['errors']) - 5} more errors")
            details += [f"chain {chain} shift: {error}" for error in shift_errors]
            if not passed:
                failures.append(f"chain {chain} fails")
        print()
        for line in details:
            print(line)
    except CheckError as error:
        failures.append(str(error))
    except Exception:
        traceback.print_exc()
        failures.append("stopped on an unexpected error, see the traceback above")

    if timing:
        print(f"scan_shift: {version}, "
              + ", ".join(f"{step} {seconds:.1f} s" for step, seconds in timing.items()))
    for failure in failures:
        print(f"scan_shift: {failure}")
    flops = sum(len(members) for members in chains.values())
    print(f"{'FAIL' if failures else 'PASS'}  scan shift of {flops} flops in {CHAIN_WIDTH} chains")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
