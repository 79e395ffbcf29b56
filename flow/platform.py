# ============================================================================
# platform.py : run-time ASAP7 platform without the withdrawn macro
# ============================================================================
import gzip
import os
import re
import shutil
import sys

WITHDRAWN = "fakeram_256x64"
POWER_FREE = ("fakeram7_128x64", "fakeregfile_128x64")
SLVT_AREA_COST = 1.3


def link_farm(source, target):
    for root, directories, files in os.walk(source):
        relative = os.path.relpath(root, source)
        os.makedirs(os.path.join(target, relative), exist_ok=True)
        for name in files:
            if WITHDRAWN in name:
                continue
            destination = os.path.join(target, relative, name)
            os.symlink(os.path.join(root, name), destination)


# Remove every internal_power group and the cell leakage, keeping the timing
# arcs. The braces of a group are matched, since groups nest.
def strip_power(text):
    output = []
    position = 0
    pattern = re.compile(r"^[ \t]*internal_power\s*\(\s*\)\s*\{", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            output.append(text[position:])
            break
        output.append(text[position:match.start()])
        depth = 0
        index = match.end() - 1
        while True:
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        position = text.index("\n", index) + 1
    stripped = "".join(output)
    stripped = re.sub(r"^[ \t]*cell_leakage_power\s*:[^;]*;\n", "", stripped, flags=re.M)
    stripped = re.sub(r"^[ \t]*leakage_power\s*\(\s*\)\s*\{[^{}]*\}\n", "", stripped, flags=re.M)
    if re.search(r"^\s*(internal_power|cell_leakage_power|leakage_power\s*\()", stripped, re.M):
        raise SystemExit("platform: power groups left in the macro Liberty")
    return stripped


# Drop the enable condition of the clock gates' CLK to GCLK arcs. OpenSTA
# passes no clock edge through a gate whose SE is held at 1 while the arc has
# it, which leaves every shift-mode register behind a gate unclocked.
def mend_clock_gates(text):
    output = []
    in_gclk = False
    in_timing = False
    mended = 0
    for line in text.splitlines(keepends=True):
        stripped = line.strip()
        if stripped.startswith("cell (") or stripped.startswith("pin (") or stripped.startswith("internal_power"):
            in_gclk = stripped.startswith("pin (GCLK)")
            in_timing = False
        elif in_gclk and stripped.startswith("timing ("):
            in_timing = True
        elif in_gclk and in_timing and stripped == 'when : "(ENA) + (!ENA * SE)";':
            mended += 1
            continue
        output.append(line)
    cells = len(re.findall(r"^\s*cell \(ICG", text, re.M))
    if mended != cells:
        raise SystemExit(f"platform: mended {mended} clock gate arcs for {cells} clock gates")
    return "".join(output)


def main():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SystemExit("platform: FLOW_HOME is not set")
    source = os.path.join(flow_home, "platforms", "asap7")
    if not os.path.isfile(os.path.join(source, "config.mk")):
        raise SystemExit(f"platform: no ASAP7 platform at {source}")
    target = sys.argv[1]

    if os.path.lexists(target):
        shutil.rmtree(target)
    link_farm(source, target)

    # Liberty unpacked
    library = os.path.join(target, "lib", "NLDM")
    for name in sorted(os.listdir(library)):
        if name.endswith(".lib.gz"):
            packed = os.path.join(library, name)
            with gzip.open(packed, "rt") as stream:
                text = stream.read()
            with open(packed[:-3], "w") as stream:
                stream.write(text)

    # Clock gates mended in the sequential views
    for name in sorted(os.listdir(library)):
        if name.startswith("asap7sc7p5t_SEQ_") and name.endswith(".lib"):
            path = os.path.join(library, name)
            with open(path) as stream:
                text = stream.read()
            os.remove(path)
            with open(path, "w") as stream:
                stream.write(mend_clock_gates(text))

    # Macro Liberty for power and IR runs
    power = os.path.join(target, "lib", "power")
    os.makedirs(power)
    for macro in POWER_FREE:
        with open(os.path.join(library, f"{macro}.lib")) as stream:
            text = stream.read()
        with open(os.path.join(power, f"{macro}.lib"), "w") as stream:
            stream.write(strip_power(text))

    # Synthesis Liberty with SLVT cells made dearer. The kit gives every Vt the
    # same area, so ABC's area recovery would keep the fastest cell everywhere
    # and exceed the SLVT cap. These copies serve technology mapping only.
    synthesis = os.path.join(target, "lib", "synth")
    os.makedirs(synthesis)
    for name in sorted(os.listdir(library)):
        if name.endswith(".lib") and "_SLVT_" in name:
            with open(os.path.join(library, name)) as stream:
                text = stream.read()
            text = re.sub(r"(\n\s*area\s*:\s*)([0-9.eE+-]+)",
                          lambda match: f"{match.group(1)}{float(match.group(2)) * SLVT_AREA_COST:.5f}", text)
            with open(os.path.join(synthesis, name), "w") as stream:
                stream.write(text)

    # Macro list
    macros = []
    for name in sorted(os.listdir(os.path.join(target, "lef"))):
        if name.startswith("fake") and name.endswith(".lef"):
            macros.append(name[:-4])
    with open(os.path.join(target, "macros.list"), "w") as stream:
        for macro in macros:
            views = [f"lef/{macro}.lef", f"lib/NLDM/{macro}.lib"]
            for extension in (".v", ".sv"):
                if os.path.exists(os.path.join(target, "verilog", macro + extension)):
                    views.append(f"verilog/{macro}{extension}")
            stream.write(" ".join([macro] + views) + "\n")
    print(f"platform: {target} with {len(macros)} macros, {WITHDRAWN} withdrawn")


if __name__ == "__main__":
    main()
