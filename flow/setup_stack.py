# ============================================================================
# setup_stack.py          seven-layer copy of the ASAP7 platform
# ============================================================================

import hashlib
import os
import re
import shutil
import sys
from pathlib import Path

# V9 and Pad lie above M9 and are left with nothing to join: track assignment
# crashes on a cut layer above the top routing layer that has no via.
REMOVED = ("M8", "V7", "V8", "M9", "V9", "Pad")
NAMES_REMOVED = re.compile(r"(?<![A-Za-z0-9_])(" + "|".join(REMOVED) + r")(?![A-Za-z0-9_])")
TEXT_LIMIT = 32 * 1024 * 1024

# The DRC deck stays the kit's own, so every rule of the kit still applies to the GDS.
# OpenLane's settings are not read by this flow and are left out of the copy.
KEEP_AS_IS = {"drc/asap7.lydrc"}
LEAVE_OUT = {"openlane"}


def fail(message):
    print(f"setup_stack: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if path.stat().st_size > TEXT_LIMIT:
        return None
    data = path.read_bytes()
    if b"\0" in data[:8192]:
        return None
    try:
        return data.decode("utf-8")
    except UnicodeDecodeError:
        return None


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

BLOCK_START = re.compile(r"^\s*(LAYER|VIA|VIARULE|NONDEFAULTRULE|SITE|MACRO|UNITS|PROPERTYDEFINITIONS|SPACING)\b\s*(\S*)")


def lef_routing_layers(text):
    layers = []
    current = None
    for line in text.splitlines():
        start = re.match(r"^LAYER\s+(\S+)", line)
        if start:
            current = start.group(1)
            continue
        if current and re.match(r"^\s*TYPE\s+ROUTING\s*;", line) and current not in layers:
            layers.append(current)
        if current and re.match(rf"^END\s+{re.escape(current)}\s*$", line):
            current = None
    return layers


def filter_lef(text):
    lines = text.splitlines(keepends=True)
    output = []
    dropped = []
    index = 0
    while index < len(lines):
        start = BLOCK_START.match(lines[index])
        if not start:
            output.append(lines[index])
            index += 1
            continue
        keyword, name = start.groups()
        end_name = name if keyword not in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") else keyword
        end = index + 1
        while end < len(lines) and not re.match(rf"^\s*END\s+{re.escape(end_name)}\s*$", lines[end]):
            end += 1
        if end == len(lines):
            fail(f"technology LEF: no END for {keyword} {name}")
        block = lines[index:end + 1]
        body = "".join(block)
        if (keyword == "LAYER" and name in REMOVED) or (
            keyword in ("VIA", "VIARULE") and re.search(r"^\s*LAYER\s+(" + "|".join(REMOVED) + r")\s*;", body, re.M)
        ):
            dropped.append(f"{keyword} {name}")
            while output and output[-1].strip() == "" and end + 1 < len(lines) and lines[end + 1].strip() == "":
                output.pop()
        else:
            output.append(body)
        index = end + 1
    return "".join(output), dropped


# ----------------------------------------------------------------------------
# OpenRCX rules
# ----------------------------------------------------------------------------

def filter_rcx(text, kit_layers):
    removed_levels = {kit_layers.index(name) + 1 for name in REMOVED if name in kit_layers}
    count_match = re.search(r"^LayerCount\s+(\d+)", text, re.M)
    if not count_match or int(count_match.group(1)) != len(kit_layers):
        fail("rcx rules: LayerCount does not match the routing layers of the technology LEF")

    def level(old):
        return old - sum(1 for removed in removed_levels if removed < old)

    sections = re.split(r"(?m)^(?=Metal \d+ )", text)
    output = [sections[0].replace(count_match.group(0), f"LayerCount {len(kit_layers) - len(removed_levels)}")]
    dropped = 0
    for section in sections[1:]:
        header, _, rest = section.partition("\n")
        words = header.split()
        numbers = [int(word) for word in words[1:] if word.isdigit()]
        if any(number in removed_levels for number in numbers):
            dropped += 1
            tail = re.search(r"(?s)\nEND DensityModel.*$", section)
            if tail:
                output.append(tail.group(0).lstrip("\n"))
            continue
        words = [str(level(int(word))) if word.isdigit() else word for word in words]
        output.append(" ".join(words) + "\n" + rest)
    return "".join(output), dropped


# ----------------------------------------------------------------------------
# Tcl, KLayout technology and layer properties
# ----------------------------------------------------------------------------

def filter_lines(text):
    kept = [line for line in text.splitlines(keepends=True) if not NAMES_REMOVED.search(line)]
    if any(line.rstrip().endswith("\\") for line in text.splitlines() if NAMES_REMOVED.search(line)):
        fail("a continued Tcl line names a removed layer")
    return "".join(kept), len(text.splitlines()) - len(kept)


def filter_lyt(text):
    count = 0

    def map_items(match):
        nonlocal count
        items = match.group(1).split(";")
        kept = [item for item in items if not NAMES_REMOVED.search(item.split(":")[0])]
        count += len(items) - len(kept)
        return f"layer_map({';'.join(kept)})"

    text = re.sub(r"layer_map\(([^)]*)\)", map_items, text)
    lines = []
    for line in text.splitlines(keepends=True):
        if re.search(r"<(connection|symbols)>", line) and NAMES_REMOVED.search(line):
            count += 1
            continue
        lines.append(line)
    return "".join(lines), count


def filter_lyp(text):
    blocks = re.split(r"(?s)(<properties>.*?</properties>\s*)", text)
    kept = []
    count = 0
    for block in blocks:
        name = re.search(r"<name>(.*?)</name>", block)
        if block.startswith("<properties>") and name and NAMES_REMOVED.search(name.group(1)):
            count += 1
            continue
        kept.append(block)
    return "".join(kept), count


# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 3:
        fail("usage: setup_stack.py KIT_PLATFORM_DIR OUTPUT_DIR")
    kit = Path(sys.argv[1]).resolve()
    target = Path(sys.argv[2])
    staging = target.with_name(target.name + ".new")
    if staging.exists():
        shutil.rmtree(staging)

    tech_lefs = [path for path in kit.rglob("*.lef")
                 if re.search(r"^\s*LAYER\s+\S+\s*$", read_text(path) or "", re.M)
                 and "TYPE ROUTING" in (read_text(path) or "")]
    if len(tech_lefs) != 1:
        fail(f"expected one technology LEF in {kit}, found {len(tech_lefs)}")
    kit_layers = lef_routing_layers(read_text(tech_lefs[0]))
    missing = [name for name in ("M8", "M9") if name not in kit_layers]
    if missing:
        fail(f"the kit has no routing layer {missing}")

    manifest = []
    digest = hashlib.sha256()
    for source in sorted(kit.rglob("*")):
        relative = source.relative_to(kit).as_posix()
        if source.is_dir() or relative.split("/")[0] in LEAVE_OUT:
            continue
        destination = staging / relative
        destination.parent.mkdir(parents=True, exist_ok=True)
        text = read_text(source)
        digest.update(relative.encode() + source.read_bytes())

        if text is None or not NAMES_REMOVED.search(text) and not text.startswith("Extraction Rules for OpenRCX"):
            destination.symlink_to(source)
            continue
        if relative in KEEP_AS_IS:
            destination.symlink_to(source)
            manifest.append(f"kept       {relative}")
            continue

        if source == tech_lefs[0]:
            result, dropped = filter_lef(text)
            note = "dropped " + ", ".join(dropped)
        elif text.startswith("Extraction Rules for OpenRCX"):
            result, count = filter_rcx(text, kit_layers)
            note = f"dropped {count} tables, renumbered the layers above"
        elif source.suffix == ".tcl":
            result, count = filter_lines(text)
            note = f"dropped {count} lines"
        elif source.suffix == ".lyt":
            result, count = filter_lyt(text)
            note = f"dropped {count} entries"
        elif source.suffix == ".lyp":
            result, count = filter_lyp(text)
            note = f"dropped {count} layer views"
        else:
            fail(f"{relative} names a removed layer and has no filter")
        destination.write_text(result)
        manifest.append(f"filtered   {relative}: {note}")

    # Checks
    for path in sorted(staging.rglob("*")):
        relative = path.relative_to(staging).as_posix()
        if path.is_dir() or relative in KEEP_AS_IS:
            continue
        text = read_text(path)
        if text and NAMES_REMOVED.search(text):
            fail(f"{relative} still names a removed layer")
    new_lef = staging / tech_lefs[0].relative_to(kit)
    new_layers = lef_routing_layers(new_lef.read_text())
    if new_layers != [name for name in kit_layers if name not in REMOVED]:
        fail(f"routing layers after filtering: {new_layers}")
    for rules in staging.rglob("*.rules"):
        text = rules.read_text()
        count = int(re.search(r"^LayerCount\s+(\d+)", text, re.M).group(1))
        levels = {int(number) for number in re.findall(r"^Metal (\d+) ", text, re.M)}
        if count != len(new_layers) or levels != set(range(1, count + 1)):
            fail(f"{rules.name}: LayerCount {count} against layers {sorted(levels)}")

    manifest.insert(0, f"kit        {kit}")
    manifest.insert(1, f"kit hash   {digest.hexdigest()}")
    manifest.insert(2, f"layers     {' '.join(new_layers)}")
    (staging / "stack_manifest.txt").write_text("\n".join(manifest) + "\n")

    if target.exists():
        shutil.rmtree(target)
    os.rename(staging, target)
    print("\n".join(manifest))


if __name__ == "__main__":
    main()
