# ============================================================================
# handoff_check.py          checks of the written hand-off views
# ============================================================================

import argparse
import gzip
import re
import shutil
import subprocess
import sys
import threading
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from early_model import TOLERANCE, LibertyError, cell_pins, clocked_arcs, own_load_value, read_arrivals, \
    read_liberty, table

CORNERS = ("SS", "TT", "FF")
MODELS = [f"qdec_{corner}{kind}.lib" for corner in CORNERS for kind in ("", "_early")]
VIEWS = ["qdec.gds", "qdec.v", "qdec_pg.v", "qdec.lef", *MODELS, "qdec.spef",
         "qdec_func.sdc", "qdec_shift.sdc", "setup_stack.py"]
UPPER_LAYERS = ("V7", "M8", "V8", "M9", "V9", "Pad")
ROUTING_LAYERS = [f"M{level}" for level in range(1, 8)]
CASE_VALUES = {"func": "0", "shift": "1"}
SESSION_TIMEOUT = 900
FIGURES = "integration_figures.rst"
RUN_LINE = ".. Run: "

failures = []
printing = threading.Lock()


def fail(message):
    with printing:
        failures.append(message)
        print(f"FAIL  {message}", flush=True)


def detail(message):
    with printing:
        print(f"      {message}", flush=True)


def read(path):
    return path.read_text(errors="replace")


# ----------------------------------------------------------------------------
# Ports of the netlist
# ----------------------------------------------------------------------------

def module_ports(text):
    header = re.search(r"^module qdec\b.*?;(.*?)^\s*(?:wire|assign|[A-Za-z_]\w* +\\?\S+ *\()", text, re.M | re.S)
    if not header:
        return {}
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", header.group(1), re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports[name] = (direction, [f"{name}[{bit}]" for bit in range(low, high + 1)])
        else:
            ports[name] = (direction, [name])
    return ports


def instances(text):
    body = text[text.index(";") + 1:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("wire", "input", "output", "inout", "assign", "endmodule"):
            continue
        yield statement


def check_netlists(views):
    ports = module_ports(read(views / "qdec.v"))
    if not ports:
        fail("qdec.v declares no port of module qdec")
        return []
    netlist = read(views / "qdec.v")
    if not re.search(r"^\s*SDF\w+ ", netlist, re.M):
        fail("qdec.v holds no scan flop")
    if "VDD" in ports or "VSS" in ports:
        fail("qdec.v has supply ports")

    supplied = read(views / "qdec_pg.v")
    supply_ports = module_ports(supplied)
    for name, (direction, _) in ports.items():
        if supply_ports.get(name, ("",))[0] != direction:
            fail(f"qdec_pg.v has no {direction} port {name}")
    for supply in ("VDD", "VSS"):
        if supply not in supply_ports:
            fail(f"qdec_pg.v has no port {supply}")
    count = missing = 0
    for statement in instances(supplied):
        count += 1
        if ".VDD(VDD)" not in statement or ".VSS(VSS)" not in statement:
            missing += 1
    if count == 0:
        fail("qdec_pg.v has no instance")
    elif missing:
        fail(f"qdec_pg.v has {missing} of {count} instances without VDD and VSS connections")
    return ports


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def site_size(platform):
    for lef in sorted((platform / "lef").glob("*.lef")):
        match = re.search(r"^SITE asap7sc7p5t\b.*?SIZE ([0-9.]+) BY ([0-9.]+)", read(lef), re.M | re.S)
        if match:
            return float(match.group(1)), float(match.group(2))
    return None


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def check_abstract(views, platform, bits):
    text = read(views / "qdec.lef")
    if not re.search(r"^MACRO qdec$", text, re.M) or not re.search(r"^\s*CLASS BLOCK ;", text, re.M):
        fail("qdec.lef has no block macro qdec")
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
    if not size:
        fail("qdec.lef has no SIZE")
        return None
    width, height = float(size.group(1)), float(size.group(2))
    site = site_size(platform)
    if site is None:
        fail(f"no SITE asap7sc7p5t in {platform}/lef")
    elif not (on_grid(width, site[0]) and on_grid(height, site[1])):
        fail(f"qdec.lef SIZE {width} BY {height} is not a whole number of {site[0]} x {site[1]} sites")

    pins = {name: body for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", text, re.M | re.S)}
    for bit in bits:
        body = pins.get(bit)
        if body is None:
            fail(f"qdec.lef has no pin {bit}")
        elif not re.search(r"LAYER M\d ;\s*RECT ", body):
            fail(f"qdec.lef pin {bit} has no shape")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        body = pins.get(supply)
        if body is None:
            fail(f"qdec.lef has no pin {supply}")
        elif f"USE {use} ;" not in body or not re.search(r"LAYER M7 ;\s*RECT ", body):
            fail(f"qdec.lef pin {supply} is not USE {use} with M7 shapes")

    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END$", text, re.M | re.S)
    layers = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    for layer in ROUTING_LAYERS:
        if layer not in layers:
            fail(f"qdec.lef has no obstruction on {layer}")
    upper = sorted(set(re.findall(r"^\s*LAYER +(\S+) *;", text, re.M)) & set(UPPER_LAYERS))
    if upper:
        fail(f"qdec.lef has shapes on {' '.join(upper)}")
    return width * height


# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

def kit_voltage(platform, corner):
    for path in sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_INVBUF_LVT_{corner}_nldm_*.lib*")):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.search(r"voltage_map *\( *VDD *, *([0-9.]+) *\)", line)
                if match:
                    return float(match.group(1))
    return None


def check_model(views, platform, name, bits, die_area):
    text = read(views / name)
    library = name[:-4]
    corner = library.split("_")[1]
    if not re.search(r"^library *\( *" + library + r" *\)", text, re.M):
        fail(f"{name} is not library {library}")
    voltage = kit_voltage(platform, corner)
    if voltage is None:
        fail(f"no kit Liberty of corner {corner} gives the VDD voltage")
    else:
        nominal = re.search(r"^\s*nom_voltage *: *([0-9.]+) *;", text, re.M)
        if not nominal or abs(float(nominal.group(1)) - voltage) > 1e-6:
            fail(f"{name} nom_voltage is not {voltage}")
        supply = re.search(r"^\s*voltage_map *\( *VDD *, *([0-9.]+) *\) *;", text, re.M)
        if not supply or abs(float(supply.group(1)) - voltage) > 1e-6:
            fail(f"{name} has no voltage_map (VDD, {voltage})")
    ground = re.search(r"^\s*voltage_map *\( *VSS *, *([0-9.]+) *\) *;", text, re.M)
    if not ground or float(ground.group(1)) != 0.0:
        fail(f"{name} has no voltage_map (VSS, 0)")

    area = re.findall(r"^\s*area *: *([0-9.]+) *;", text, re.M)
    if len(area) != 1:
        fail(f"{name} has {len(area)} area attributes with a semicolon, not one")
    elif die_area is not None and abs(float(area[0]) - die_area) > 0.01:
        fail(f"{name} area is not the die area")
        detail(f"area {area[0]}, die {die_area:.3f} um2")

    for supply, pg_type in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        group = re.search(r'^\s*pg_pin *\( *"?' + supply + r'"? *\) *\{(.*?)\}', text, re.M | re.S)
        if not group:
            fail(f"{name} has no pg_pin {supply}")
        elif f"voltage_name : {supply};" not in group.group(1) or f"pg_type : {pg_type};" not in group.group(1):
            fail(f"{name} pg_pin {supply} lacks voltage_name {supply} or pg_type {pg_type}")
        if re.search(r'^\s*pin *\( *"?' + supply + r'"? *\)', text, re.M):
            fail(f"{name} has {supply} as a signal pin")

    pins = dict(re.findall(r'^\s*pin\("([^"]+)"\) \{\n((?:\s+[a-z_]+ : [^\n]*\n)*)', text, re.M))
    for bit in bits:
        attributes = pins.get(bit)
        if attributes is None:
            fail(f"{name} has no pin {bit}")
        elif "related_power_pin : VDD;" not in attributes or "related_ground_pin : VSS;" not in attributes:
            fail(f"{name} pin {bit} is not related to VDD and VSS")
    for arc in ("setup_rising", "hold_rising", "rising_edge"):
        if f"timing_type : {arc};" not in text:
            fail(f"{name} has no {arc} arc")


def arc_key(timing):
    return timing.attribute("related_pin"), timing.attribute("timing_type")


# Each model at its own load against the block's arrivals at zero load, the late
# one against the latest and the early one against the earliest
def check_arrivals(name, pins, arrivals, arc):
    which = "latest" if arc == "max" else "earliest"
    for (port, kind, rise_fall), (clock, value) in sorted(arrivals.items()):
        if kind != arc:
            continue
        pin = pins.get(port)
        arcs = [timing for timing in clocked_arcs(pin) if timing.attribute("related_pin") == clock] if pin else []
        model = own_load_value(pin, arcs[0], rise_fall) if arcs else None
        if model is None:
            fail(f"{name} has no clock-to-output arc of {port} {rise_fall} from {clock}")
        elif abs(model - value) > TOLERANCE:
            fail(f"{name} {port} {rise_fall} is {model - value:+.1f} ps from the block's {which} arrival")
            detail(f"model {model:.2f} ps at its own load, block {value:.2f} ps")


def check_timing(views, block, corner):
    late_name, early_name = f"qdec_{corner}.lib", f"qdec_{corner}_early.lib"
    try:
        arrivals = read_arrivals(block / f"qdec_{corner}_arrivals.txt")
    except (LibertyError, OSError) as error:
        fail(f"the block's arrivals at {corner} can't be read: {error}")
        return
    models = {}
    for name in (late_name, early_name):
        try:
            models[name] = cell_pins(read_liberty(views / name)[1], "qdec")
        except LibertyError as error:
            fail(f"{name} can't be read: {error}")
    if len(models) != 2:
        return
    late, early = models[late_name], models[early_name]
    for port, pin in sorted(late.items()):
        if clocked_arcs(pin) and not any(key[0] == port for key in arrivals):
            fail(f"the block's arrivals at {corner} hold no output {port}")
    check_arrivals(late_name, late, arrivals, "max")
    check_arrivals(early_name, early, arrivals, "min")

    # Setup, hold and clock tree arcs as in the late model, clock-to-output no later
    if sorted(late) != sorted(early):
        fail(f"{early_name} has other pins than {late_name}")
    for port in sorted(set(late) & set(early)):
        late_arcs = {arc_key(timing): timing for timing in late[port].groups("timing")}
        early_arcs = {arc_key(timing): timing for timing in early[port].groups("timing")}
        if sorted(late_arcs) != sorted(early_arcs):
            fail(f"{early_name} pin {port} has other arcs than {late_name}")
            continue
        for key, timing in late_arcs.items():
            tables = {group.kind for group in timing.children} | {group.kind for group in early_arcs[key].children}
            for kind in sorted(tables):
                late_table, early_table = table(timing, kind), table(early_arcs[key], kind)
                if late_table is None or early_table is None or late_table[0] != early_table[0]:
                    fail(f"{early_name} pin {port} {key[1]} {kind} is not indexed as in {late_name}")
                elif not kind.startswith("cell_") or key[1] not in ("rising_edge", "falling_edge"):
                    if late_table[1] != early_table[1]:
                        fail(f"{early_name} pin {port} {key[1]} {kind} differs from {late_name}")
                elif any(early_value > late_value + 0.01
                         for late_value, early_value in zip(late_table[1], early_table[1])):
                    fail(f"{early_name} pin {port} {kind} is later than in {late_name}")


# ----------------------------------------------------------------------------
# Read-back sessions
# ----------------------------------------------------------------------------

def run_sta(sta, script, log):
    command = [sta, "-no_init", "-no_splash", "-exit", str(script)]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=SESSION_TIMEOUT)
    except FileNotFoundError:
        return None, f"{sta} is not installed"
    except subprocess.TimeoutExpired:
        return None, f"{sta} took more than {SESSION_TIMEOUT} s"
    log.write_text(result.stdout)
    if result.returncode != 0:
        return result.stdout, f"{sta} exited with status {result.returncode}"
    return result.stdout, None


def messages(output):
    return [line for line in output.splitlines()
            if re.match(r"\s*(\[)?(warning|error)", line, re.I)]


def tcl_list(paths):
    return " ".join("{" + str(path) + "}" for path in paths)


def sdc_session(sta, views, platform, work, mode):
    libraries = sorted(path for path in (platform / "lib" / "NLDM").glob("asap7sc7p5t_*_SS_nldm_*.lib*")
                       if "_SRAM_" not in path.name)
    libraries += sorted((platform / "lib" / "NLDM").glob("fake*.lib"))
    script = work / f"read_{mode}_sdc.tcl"
    script.write_text(f"""suppress_msg 1212
foreach file [list {tcl_list(libraries)}] {{
  read_liberty $file
}}
read_verilog {{{views / 'qdec.v'}}}
link_design qdec
if {{[catch {{read_sdc {{{views / f'qdec_{mode}.sdc'}}}}} message]}} {{
  puts "Error: $message"
  exit 1
}}
set names {{}}
foreach clock [all_clocks] {{
  lappend names [get_name $clock]
}}
puts "clocks: [lsort $names]"
puts "read back"
""")
    output, problem = run_sta(sta, script, work / f"read_{mode}_sdc.log")
    name = f"qdec_{mode}.sdc"
    if problem:
        fail(f"{name} read-back failed: {problem}")
    if output is None:
        return
    found = messages(output)
    if found:
        fail(f"{name} does not read back cleanly")
        detail(f"{len(found)} warnings or errors, first: {found[0].strip()}")
    if "read back" not in output:
        fail(f"{name} read-back did not finish")
    clocks = re.search(r"^clocks: (.*)$", output, re.M)
    if not clocks or clocks.group(1).split() != ["core_clk", "link_clk"]:
        fail(f"{name} does not define exactly core_clk and link_clk")


# One session a model, since a second cell qdec would be read as another corner of the first
def model_session(sta, views, work, name):
    script = work / f"read_{name}.tcl"
    script.write_text(f"read_liberty {{{views / name}}}\nputs \"read back\"\n")
    output, problem = run_sta(sta, script, work / f"read_{name}.log")
    if problem:
        fail(f"{name} read-back failed: {problem}")
    if output is None:
        return
    found = messages(output)
    if found:
        fail(f"{name} does not read back cleanly")
        detail(f"{len(found)} warnings or errors, first: {found[0].strip()}")
    if "read back" not in output:
        fail(f"{name} read-back did not finish")


# ----------------------------------------------------------------------------
# Constraints, layout, parasitics and set-up script
# ----------------------------------------------------------------------------

def check_constraints(views, mode):
    name = f"qdec_{mode}.sdc"
    text = read(views / name)
    first = text.splitlines()[0] if text else ""
    if not re.match(r"# Generated by make handoff(-views)? ", first):
        fail(f"{name} does not begin with the comment of the make target")
    if re.search(r"^\s*source\b", text, re.M) or "/opt/signoff" in text:
        fail(f"{name} sources another file")
    for clock in ("core_clk", "link_clk"):
        if not re.search(r"^create_clock -name " + clock + r" ", text, re.M):
            fail(f"{name} has no create_clock for {clock}")
    for port in ("test_mode", "scan_en"):
        if not re.search(rf"^set_case_analysis {CASE_VALUES[mode]} \[get_ports \{{{port}\}}\]", text, re.M):
            fail(f"{name} does not hold {port} at {CASE_VALUES[mode]}")


def check_layout(views):
    with open(views / "qdec.gds", "rb") as stream:
        head = stream.read(4)
        if head != b"\x00\x06\x00\x02":
            fail("qdec.gds does not begin with a GDS header")
            return
        found = False
        tail = b""
        while not found:
            chunk = stream.read(1 << 24)
            if not chunk:
                break
            found = b"\x00\x08\x06\x06qdec" in tail + chunk
            tail = chunk[-16:]
    if not found:
        fail("qdec.gds has no cell qdec")


def check_parasitics(views):
    with open(views / "qdec.spef", errors="replace") as stream:
        head = stream.read(1 << 16)
    if not head.startswith("*SPEF") or not re.search(r'^\*DESIGN "qdec"', head, re.M):
        fail("qdec.spef has no SPEF header of design qdec")
    if "*D_NET" not in read(views / "qdec.spef"):
        fail("qdec.spef holds no net")


def check_stack(views, kit, platform, work):
    output = work / "platform"
    shutil.rmtree(output, ignore_errors=True)
    result = subprocess.run([sys.executable, str(views / "setup_stack.py"), str(kit), str(output)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        fail(f"setup_stack.py failed on {kit}: {result.stdout.strip().splitlines()[-1:]}")
        return
    result = subprocess.run(["diff", "-rq", str(output), str(platform)], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        first = result.stdout.strip().splitlines()[:1]
        fail(f"setup_stack.py does not rebuild the block's platform: {first}")


# ----------------------------------------------------------------------------
# Integration tables
# ----------------------------------------------------------------------------

# The tables written from the sign-off report against the committed ones. Only
# the line that names the run and the database's SHA-256 may differ. The
# routed database stores its clone's path to the extraction rules, so the same
# layout built in another clone has another SHA-256.
DATABASE_HASH = re.compile(r"sha256 (``)?[0-9a-f]{12,64}(``)?")


def check_figures(views, document):
    generated = views / FIGURES
    for path in (generated, document):
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")
            return
    ours = [DATABASE_HASH.sub("sha256 *", line) for line in read(generated).splitlines()]
    theirs = [DATABASE_HASH.sub("sha256 *", line) for line in read(document).splitlines()]
    for number in range(max(len(ours), len(theirs))):
        line = ours[number] if number < len(ours) else None
        committed = theirs[number] if number < len(theirs) else None
        if line == committed or (line and committed and line.startswith(RUN_LINE) and committed.startswith(RUN_LINE)):
            continue
        fail(f"{FIGURES} differs from the committed tables at line {number + 1}")
        detail(f"committed: {'(end of file)' if committed is None else committed}")
        detail(f"generated: {'(end of file)' if line is None else line}")
        detail(f"the committed tables are refreshed by make integration-figures FIGURES_RUN=... on the release build")
        return


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of the qdec block.")
    parser.add_argument("views", type=Path, help="folder of the views")
    parser.add_argument("work", type=Path, help="scratch folder of the check")
    parser.add_argument("--platform", type=Path, required=True, help="seven-layer platform of the block")
    parser.add_argument("--kit", type=Path, required=True, help="installed ASAP7 platform")
    parser.add_argument("--sta", default="sta", help="OpenSTA executable")
    parser.add_argument("--block", type=Path, required=True, help="folder of the block's port arrivals")
    parser.add_argument("--figures", type=Path, help="committed integration tables to hold the views' own against")
    args = parser.parse_args()
    views = args.views.resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    work = args.work.resolve()

    missing = [name for name in VIEWS if not (views / name).is_file() or (views / name).stat().st_size == 0]
    for name in missing:
        fail(f"{name} is missing or empty")
    if missing:
        print(f"FAIL  hand-off views in {args.views}")
        return 1

    with ThreadPoolExecutor(max_workers=2) as pool:
        sessions = [pool.submit(sdc_session, args.sta, views, args.platform, work, mode) for mode in ("func", "shift")]
        sessions += [pool.submit(model_session, args.sta, views, work, name) for name in MODELS]

        ports = check_netlists(views)
        bits = [bit for _, port_bits in ports.values() for bit in port_bits] if ports else []
        die_area = check_abstract(views, args.platform, bits)
        for name in MODELS:
            check_model(views, args.platform, name, bits, die_area)
        for corner in CORNERS:
            check_timing(views, args.block, corner)
        for mode in ("func", "shift"):
            check_constraints(views, mode)
        check_layout(views)
        check_parasitics(views)
        check_stack(views, args.kit, args.platform, work)
        if args.figures:
            check_figures(views, args.figures)
        for session in sessions:
            session.result()

    if failures:
        print(f"FAIL  hand-off views in {args.views}: {len(failures)} failures")
        return 1
    print(f"PASS  hand-off views in {args.views}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
