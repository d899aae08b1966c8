# ------------------------------------------------------------------
# test_reduce_stack.py  Seven-layer platform against the kit
# ------------------------------------------------------------------

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "platform" / "reduce_stack.py"
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

REMOVED = ("V7", "M8", "V8", "M9", "V9", "Pad")
KEPT_METALS = tuple(f"M{level}" for level in range(1, 8))
TOP_METAL = 7
REMOVED_WORD = re.compile(r"\b(%s)\b" % "|".join(REMOVED))

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
ROUTING_SETUP = (
    "setRC.tcl",
    "fastroute.tcl",
    "config.mk",
    "openRoad/make_tracks.tcl",
    "openRoad/tapcell.tcl",
    "openRoad/pdn/BLOCKS_grid_strategy.tcl",
    "openRoad/pdn/BLOCK_grid_strategy.tcl",
    "openRoad/pdn/grid_strategy-M1-M2-M5-M6.tcl",
    "openRoad/pdn/pdn.cfg",
)
RCX_RULES = "rcx_patterns.rules"
KLAYOUT = "KLayout/asap7.lyt"


def read(platform, relative):
    path = platform / relative
    assert path.is_file(), f"{path}: missing"
    return path.read_text()


# ------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------
def lef_blocks(text):
    """(kind, name, text) of every LAYER, VIA and VIARULE block, in order."""
    blocks = []
    lines = text.splitlines()
    header = re.compile(r"^\s*(LAYER|VIA|VIARULE)\s+(\S+)[^;]*$")
    index = 0
    while index < len(lines):
        match = header.match(lines[index])
        if not match:
            index += 1
            continue
        kind, name = match.groups()
        end = re.compile(r"^\s*END\s+%s\s*$" % re.escape(name))
        stop = index + 1
        while stop < len(lines) and not end.match(lines[stop]):
            stop += 1
        if stop == len(lines):
            raise ValueError(f"{kind} {name} has no END")
        blocks.append((kind, name, "\n".join(lines[index:stop + 1])))
        index = stop + 1
    return blocks


def lef_problems(platform):
    problems = []
    blocks = lef_blocks(read(platform, TECH_LEF))
    layers = {name: body for kind, name, body in blocks if kind == "LAYER"}
    kit_layers = {name: body for kind, name, body in lef_blocks(read(KIT, TECH_LEF)) if kind == "LAYER"}

    for name in REMOVED:
        if name in layers:
            problems.append(f"LAYER {name} present")

    routing = [name for name, body in layers.items() if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M)]
    if not routing or routing[-1] != f"M{TOP_METAL}":
        problems.append(f"top routing layer is {routing[-1] if routing else 'none'}, not M{TOP_METAL}")
    if tuple(routing) != KEPT_METALS:
        problems.append(f"routing layers {' '.join(routing)}")

    for name in KEPT_METALS + tuple(f"V{level}" for level in range(TOP_METAL)):
        if name not in layers:
            problems.append(f"LAYER {name} missing")
        elif layers[name] != kit_layers.get(name):
            problems.append(f"LAYER {name} differs from the kit")

    for kind, name, body in blocks:
        if kind != "LAYER":
            named = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
            if named & set(REMOVED):
                problems.append(f"{kind} {name} uses {' '.join(sorted(named & set(REMOVED)))}")
    return problems


# ------------------------------------------------------------------
# Routing set-up
# ------------------------------------------------------------------
def uncommented(text):
    for number, line in enumerate(text.splitlines(), 1):
        yield number, line.split("#", 1)[0]


def setup_problems(platform):
    problems = []
    for relative in ROUTING_SETUP:
        for number, body in uncommented(read(platform, relative)):
            found = REMOVED_WORD.search(body)
            if found:
                problems.append(f"{relative}:{number} names {found.group(1)}")

    # The kept layers keep the kit's values
    kit_rc = {line.strip() for _, line in uncommented(read(KIT, "setRC.tcl")) if line.strip()}
    rc = {line.strip() for _, line in uncommented(read(platform, "setRC.tcl")) if line.strip()}
    for line in sorted(kit_rc - rc):
        if not REMOVED_WORD.search(line):
            problems.append(f"setRC.tcl lost: {line}")
    tracks = set(re.findall(r"^\s*make_tracks\s+(\S+)", read(platform, "openRoad/make_tracks.tcl"), re.M))
    for name in KEPT_METALS:
        if name not in tracks:
            problems.append(f"openRoad/make_tracks.tcl has no tracks on {name}")
    return problems


# ------------------------------------------------------------------
# Extraction rules
# ------------------------------------------------------------------
def rcx_blocks(text):
    """Header line and text of every 'Metal ...' block."""
    blocks = {}
    header = None
    for line in text.splitlines():
        if line.startswith("Metal "):
            header = line.strip()
            if header in blocks:
                raise ValueError(f"repeated block {header}")
            blocks[header] = []
        elif line.startswith("END DensityModel"):
            header = None
        elif header:
            blocks[header].append(line)
    return {key: "\n".join(lines).strip() for key, lines in blocks.items()}


def rcx_problems(platform):
    problems = []
    text = read(platform, RCX_RULES)
    count = re.search(r"^LayerCount\s+(\d+)", text, re.M)
    if not count or int(count.group(1)) != TOP_METAL:
        problems.append(f"LayerCount {count.group(1) if count else 'missing'}")

    blocks = rcx_blocks(text)
    kit_blocks = rcx_blocks(read(KIT, RCX_RULES))
    for header in blocks:
        levels = [int(level) for level in re.findall(r"\d+", header)]
        if any(level > TOP_METAL for level in levels):
            problems.append(f"'{header}' above M{TOP_METAL}")
    for level in range(1, TOP_METAL + 1):
        if f"Metal {level} RESOVER" not in blocks:
            problems.append(f"Metal {level} missing")

    # Kept blocks hold the kit's tables; only the top metal's UNDER
    # and DIAGUNDER headers are emptied, as nothing lies above it
    emptied = {f"Metal {TOP_METAL} UNDER", f"Metal {TOP_METAL} DIAGUNDER"}
    for header, body in blocks.items():
        if header in emptied:
            if not re.fullmatch(r"WIDTH Table 0 entries:\s*", body):
                problems.append(f"'{header}' is not empty")
        elif kit_blocks.get(header) != body:
            problems.append(f"'{header}' differs from the kit")
    return problems


# ------------------------------------------------------------------
# KLayout technology
# ------------------------------------------------------------------
def klayout_problems(platform):
    problems = []
    tree = ElementTree.fromstring(read(platform, KLAYOUT))
    for element in tree.iter("layer-map"):
        for entry in re.findall(r"'([^']*)'", element.text or ""):
            name = entry.split(":", 1)[0].strip()
            if name.split(".", 1)[0] in REMOVED:
                problems.append(f"layer map names {name}")
    for element in tree.iter("connection"):
        named = set((element.text or "").split(","))
        if named & set(REMOVED):
            problems.append(f"connection {element.text}")
    for element in tree.iter("symbols"):
        name = (element.text or "").split("=", 1)[0]
        if name in REMOVED:
            problems.append(f"symbol {name}")
    connections = {element.text for element in tree.iter("connection")}
    if f"M{TOP_METAL - 1},V{TOP_METAL - 1},M{TOP_METAL}" not in connections:
        problems.append(f"no connection up to M{TOP_METAL}")
    return problems


CHECKS = {
    "technology LEF": lef_problems,
    "routing set-up": setup_problems,
    "extraction rules": rcx_problems,
    "KLayout technology": klayout_problems,
}


# ------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------
@pytest.fixture(scope="module")
def reduced(tmp_path_factory):
    assert (KIT / TECH_LEF).is_file(), f"no kit at {KIT}"
    dest = tmp_path_factory.mktemp("reduce_stack") / "asap7_m7"
    result = subprocess.run([sys.executable, str(SCRIPT), "--source", str(KIT), "--dest", str(dest)],
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "reduce_stack: wrote" in result.stdout
    return dest


@pytest.mark.parametrize("name", CHECKS)
def test_reduced_platform(reduced, name):
    problems = CHECKS[name](reduced)
    assert not problems, f"{name}: " + "; ".join(problems)


@pytest.mark.parametrize("name", CHECKS)
def test_kit_fails(name):
    problems = CHECKS[name](KIT)
    print(f"{name} on the kit: " + "; ".join(problems[:4]))
    assert problems, f"{name}: the check passes the unreduced kit"


def test_changed_kept_layer_fails(reduced, tmp_path):
    lef = read(reduced, TECH_LEF)
    pitch = re.search(r"(LAYER M5\n(?:.*\n)*?\s*PITCH )(\S+)", lef)
    assert pitch, "no M5 pitch in the reduced LEF"
    (tmp_path / "lef").mkdir()
    (tmp_path / TECH_LEF).write_text(lef[:pitch.start(2)] + "0.999" + lef[pitch.end(2):])

    rules = read(reduced, RCX_RULES)
    table = re.search(r"^Metal 3 OVER 0\n.*\n(\S+)", rules, re.M)
    assert table, "no Metal 3 OVER 0 table in the reduced rules"
    (tmp_path / RCX_RULES).write_text(rules[:table.start(1)] + "9.99" + rules[table.end(1):])

    assert "LAYER M5 differs from the kit" in lef_problems(tmp_path)
    assert "'Metal 3 OVER 0' differs from the kit" in rcx_problems(tmp_path)


def test_reduced_source_refused(reduced, tmp_path):
    # A second reduction finds none of the expected layers and must stop
    result = subprocess.run([sys.executable, str(SCRIPT), "--source", str(reduced),
                             "--dest", str(tmp_path / "again")],
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "expected LAYER not found" in result.stderr
    assert not (tmp_path / "again").exists()
