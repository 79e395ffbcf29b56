# ============================================================================
# odb_tools.py : session set-up and lattice helpers for OpenDB scripts
# ============================================================================
import os

from openroad import Design, Tech

LATTICE_UM = 0.96
ROW_UM = 0.27


# The Tech object must outlive the session, or OpenROAD crashes on the next
# Tcl command.
SESSION = {}


def start():
    SESSION["tech"] = Tech()
    design = Design(SESSION["tech"])
    tcl(design, "source flow/common.tcl")
    return design


# evalTclString returns a Tcl error as a plain string, so every command is
# caught and a failure stops the script.
def tcl(design, command):
    status = design.evalTclString(f"set ::flow_status [catch {{{command}}} ::flow_result]")
    result = design.evalTclString("set ::flow_result")
    if status != "0":
        raise SystemExit(f"tcl: {command.split()[0]} failed: {result}")
    return result


def load(design, stage):
    tcl(design, f"read_db {os.environ['RESULTS']}/{stage}.odb")
    tcl(design, "apply_settings")
    return design.getBlock()


def dbu(block, microns):
    return int(round(microns * block.getDbUnitsPerMicron()))


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def on_lattice(block, value):
    return value % dbu(block, LATTICE_UM) == 0


def report(name, lines):
    path = os.path.join(os.environ["REPORTS"], name)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)
