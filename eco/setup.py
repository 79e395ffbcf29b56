# ============================================================================
# setup.py : setup check and repair of the ECO's route, a session a step
# ============================================================================
# For each mode in ECO_SETUP_MODES, at the corner in CORNERS: a check session
# (setup.tcl) extracts and lists the endpoints under the margin. If any is
# listed, a repair session resizes and buffers the ECO's own cells, routes
# their nets (route.tcl sessions after it, as in the edit stage) and a second
# check must then list none, or the stage fails. The last database is
# written as ECO_OUTPUT; with no miss in any mode it is the input unchanged.
# The stage's report lists each session's verdict.
import os
import shutil
import subprocess
import sys

ROUTE_SESSIONS = 3


def fail(message):
    print(f"Error: {message}", flush=True)
    sys.exit(1)


def run(script, **settings):
    env = dict(os.environ, **settings)
    command = ["openroad", "-no_init", "-threads", env["THREADS"], "-exit", script]
    print(f"eco: {script} {' '.join(f'{k}={v}' for k, v in sorted(settings.items()))}", flush=True)
    status = subprocess.call(command, env=env)
    if status != 0:
        fail(f"{script} ended with status {status}")


def read_state(path):
    if not os.path.isfile(path):
        fail(f"the check wrote no state file {path}")
    with open(path) as stream:
        lines = stream.read().splitlines()
    words = lines[0].split() if lines else []
    if len(words) != 2 or words[0] not in ("met", "miss") or not words[1].isdigit() \
            or int(words[1]) != len(lines) - 1:
        fail(f"the state file {path} cannot be read: {lines[:1]}")
    return words[0], lines[1:]


def route(results, output):
    state = os.path.join(results, f"{output}.route_state")
    for _ in range(ROUTE_SESSIONS):
        with open(state) as stream:
            if not stream.read().startswith("again"):
                break
        run("eco/route.tcl", ECO_OUTPUT=output, ECO_ROUTE_AGAIN="1")
    with open(state) as stream:
        if not stream.read().startswith("done"):
            fail(f"the route of {output} did not end clean")


def main():
    results = os.environ["RESULTS"]
    reports = os.environ["REPORTS"]
    current = os.environ["ECO_INPUT"]
    output = os.environ["ECO_OUTPUT"]
    modes = os.environ.get("ECO_SETUP_MODES", "func shift").split()
    margin = os.environ.get("ECO_SETUP_MARGIN", "0")
    scope = os.environ.get("ECO_SETUP_SCOPE", "all")
    summary = []

    for stale in os.listdir(results):
        if stale.startswith(f"{output}_") and stale.endswith((".odb", ".spef", ".state", ".route_state")):
            os.remove(os.path.join(results, stale))

    for mode in modes:
        for attempt in ("before", "after"):
            spef = os.path.join(results, f"{output}_{mode}_{attempt}.spef")
            state = os.path.join(results, f"{output}_{mode}_{attempt}.state")
            run("eco/setup.tcl", ECO_SETUP_STEP="check", ECO_INPUT=current, ECO_OUTPUT=output, MODE=mode,
                ECO_SETUP_SPEF=spef, ECO_SETUP_STATE=state)
            verdict, misses = read_state(state)
            summary.append(f"{mode:<5} {attempt:<6} {verdict:<4} {len(misses):4d} endpoints under {margin} ps"
                           f" (scope {scope})")
            summary.extend(f"      {line}" for line in misses[:20])
            if verdict == "met":
                break
            if attempt == "after":
                fail(f"{len(misses)} endpoints of {mode} stay under {margin} ps after the repair,"
                     f" first {misses[0]}")
            repaired = f"{output}_{mode}"
            run("eco/setup.tcl", ECO_SETUP_STEP="repair", ECO_INPUT=current, ECO_OUTPUT=repaired, MODE=mode,
                ECO_SETUP_SPEF=spef, ECO_SETUP_STATE=state)
            route(results, repaired)
            with open(os.path.join(reports, f"{repaired}_cells.txt")) as stream:
                summary.extend(f"      {line}" for line in stream.read().splitlines())
            current = repaired

    target = os.path.join(results, f"{output}.odb")
    shutil.copyfile(os.path.join(results, f"{current}.odb"), target)
    summary.append(f"database {current}.odb written as {output}.odb")
    with open(os.path.join(reports, f"{output}_setup.txt"), "w") as stream:
        stream.write("\n".join(summary) + "\n")
    print("\n".join(summary), flush=True)


if __name__ == "__main__":
    main()
