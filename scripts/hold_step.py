#!/usr/bin/env python3
# ============================================================================
# hold_step.py          hold step and layer RC from hold_step.tcl
# ============================================================================

import argparse
import sys
from pathlib import Path

import numpy as np


def fail(message):
    print(f"hold_step: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_hold(path):
    if not path.is_file():
        fail(f"no file {path}")
    rows = {}
    with path.open() as channel:
        header = channel.readline().split()
        if header != ["endpoint", "slack", "launch_clock", "data_arrival", "required", "repaired"]:
            fail(f"{path} has an unknown header")
        for number, line in enumerate(channel, start=2):
            fields = line.split()
            if len(fields) != 6:
                fail(f"{path} line {number} has {len(fields)} fields")
            rows[fields[0]] = (float(fields[1]), float(fields[2]), float(fields[3]), float(fields[4]), fields[5] == "1")
    if not rows:
        fail(f"{path} holds no endpoint")
    return rows


def percentiles(values):
    points = (5, 50, 90, 95, 99)
    found = np.percentile(values, points)
    return "  ".join(f"p{point} {value:6.2f}" for point, value in zip(points, found))


# ----------------------------------------------------------------------------
# Hold step
# ----------------------------------------------------------------------------

def hold_step(folder, corner, below):
    estimate = read_hold(folder / f"hold_estimate_{corner}.txt")
    extracted = read_hold(folder / f"hold_extracted_{corner}.txt")
    lines = [f"Hold step at {corner}, estimate minus extracted, in ps (positive: extraction is worse)",
             "  clock part: launch clock arrival less required time, data part: launch to endpoint"]
    groups = {"repaired endpoints": [], f"endpoints within {below} ps": []}
    for endpoint, (slack, launch, arrival, required, repaired) in estimate.items():
        if endpoint not in extracted:
            continue
        slack_x, launch_x, arrival_x, required_x, _ = extracted[endpoint]
        step = slack - slack_x
        clock = (launch - launch_x) - (required - required_x)
        data = (arrival - launch) - (arrival_x - launch_x)
        entry = (step, clock, data, step - clock - data)
        if repaired:
            groups["repaired endpoints"].append(entry)
        if slack < below:
            groups[f"endpoints within {below} ps"].append(entry)
    for name, entries in groups.items():
        if not entries:
            lines.append(f"  {name}: none")
            continue
        table = np.array(entries)
        lines.append(f"  {name}: {len(entries)}")
        for column, label in enumerate(("step", "clock part", "data part", "rest")):
            lines.append(f"    {label:<11} mean {table[:, column].mean():6.2f}  {percentiles(table[:, column])}")
    return lines


# ----------------------------------------------------------------------------
# Layer RC fit
# ----------------------------------------------------------------------------

def layer_fit(path):
    if not path.is_file():
        fail(f"no file {path}")
    with path.open() as channel:
        stack_line = channel.readline()
        if not stack_line.startswith("# stack:"):
            fail(f"{path} has no stack line")
        stack = []
        for token in stack_line.split()[2:]:
            name = token.split("(")[0]
            stack.append((name, token.endswith("(routing)")))
        rows = []
        for line in channel:
            fields = line.strip().split(",")
            if len(fields) != 6 + len(stack):
                fail(f"{path}: a line has {len(fields)} fields")
            rows.append(fields)
    lines = ["Layer RC fitted to the extraction by least squares over the global-route lengths of each net"]
    fitted = {}
    for net_type in ("signal", "clock"):
        chosen = [row for row in rows if row[1] == net_type]
        if not chosen:
            fail(f"no {net_type} net in {path}")
        lengths = np.array([[float(value) for value in row[6:]] for row in chosen])
        grt_res, grt_cap, rcx_res, rcx_cap = (np.array([float(row[column]) for row in chosen]) for column in (2, 3, 4, 5))
        lines.append(f"  {net_type} nets: {len(chosen)}, wire capacitance estimate/extracted "
                     f"{grt_cap.sum() / rcx_cap.sum():.3f}, wire resistance estimate/extracted "
                     f"{grt_res.sum() / rcx_res.sum():.3f}")
        wires = [index for index, (_, routing) in enumerate(stack) if routing and lengths[:, index].sum() > 0]
        cuts = [index for index, (_, routing) in enumerate(stack) if not routing and lengths[:, index].sum() > 0]
        capacitance = np.linalg.lstsq(lengths[:, wires], rcx_cap, rcond=None)[0]
        resistance = np.linalg.lstsq(lengths[:, wires + cuts], rcx_res, rcond=None)[0]
        fit_cap = lengths[:, wires] @ capacitance
        fit_res = lengths[:, wires + cuts] @ resistance
        lines.append(f"    fitted/extracted: capacitance {fit_cap.sum() / rcx_cap.sum():.3f}, "
                     f"resistance {fit_res.sum() / rcx_res.sum():.3f}")
        for position, index in enumerate(wires):
            lines.append(f"    {stack[index][0]:<4} {lengths[:, index].sum() / 1000:8.1f} mm  "
                         f"{capacitance[position] * 1e15:.4e} fF/um  {resistance[position] / 1e3:.4e} kohm/um")
        for position, index in enumerate(cuts):
            lines.append(f"    {stack[index][0]:<4} {lengths[:, index].sum():8.0f} cuts  "
                         f"{resistance[len(wires) + position] / 1e3:.4e} kohm")
        fitted[net_type] = ([stack[index][0] for index in wires], capacitance,
                            [stack[index][0] for index in cuts], resistance)
    return lines, fitted


def write_rc(path, fitted, source):
    layers, capacitance, cuts, resistance = fitted["signal"]
    if (capacitance <= 0).any() or (resistance <= 0).any():
        fail("a fitted value is not positive, so no layer RC is written")
    width = max(len(name) for name in layers + cuts)
    lines = ["# " + "=" * 76,
             f"# {path.name:<20} layer RC of the global-route estimate",
             "# " + "=" * 76,
             "",
             "# Generated by scripts/hold_step.py --write-rc from",
             f"# {source}.",
             "# Least-squares fit of the signal nets' extracted wire capacitance and",
             "# resistance to their global-route lengths per layer (kohm and fF per um).",
             ""]
    for position, name in enumerate(layers):
        lines.append(f"set_layer_rc -layer {name:<{width}} -resistance {resistance[position] / 1e3:.4e} "
                     f"-capacitance {capacitance[position] * 1e15:.4e}")
    for position, name in enumerate(cuts):
        lines.append(f"set_layer_rc -via   {name:<{width}} -resistance {resistance[len(layers) + position] / 1e3:.4e}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Hold step and layer RC from the output of hold_step.tcl")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--below", type=float, default=30.0, help="estimated hold slack bound in ps")
    parser.add_argument("--report", type=Path)
    parser.add_argument("--write-rc", type=Path, help="Tcl file for the fitted signal-net layer RC")
    parser.add_argument("--source", default="a routed database", help="names the run in the written file")
    args = parser.parse_args()
    lines = []
    for corner in ("fast", "slow"):
        lines += hold_step(args.folder, corner, args.below)
    fit_lines, fitted = layer_fit(args.folder / "net_rc.csv")
    lines += fit_lines
    if args.write_rc:
        write_rc(args.write_rc, fitted, args.source)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        args.report.write_text(text)


if __name__ == "__main__":
    main()
