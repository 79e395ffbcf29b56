# ============================================================================
# eco.py : the hold ECO on a routed level, one OpenROAD session a step
# ============================================================================
# Runs eco.tcl in new sessions until its state file says done. Each session
# ends after at most one detailed route, since the router keeps its own copy
# of the design when it is called again in a session (eco.tcl). The stage's
# make rule runs this file, with the level's environment, in place of a Tcl
# script.
import os
import subprocess
import sys

SESSIONS = 16


def main():
    results = os.environ["RESULTS"]
    output = os.environ.get("ECO_OUTPUT", "6_3_eco")
    state = os.path.join(results, f"{output}.eco_state")
    for stale in (state, os.path.join(results, f"{output}_work.odb")):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["openroad", "-no_init", "-threads", os.environ["THREADS"], "-exit",
               "flow/partition/eco.tcl"]
    for session in range(1, SESSIONS + 1):
        print(f"eco: session {session}", flush=True)
        status = subprocess.call(command)
        if status != 0:
            print(f"Error: eco session {session} ended with status {status}", flush=True)
            sys.exit(1)
        if not os.path.exists(state):
            print(f"Error: eco session {session} wrote no state file {state}", flush=True)
            sys.exit(1)
        with open(state) as stream:
            words = stream.read().split()
        step = words[words.index("step") + 1] if "step" in words else None
        if step == "done":
            os.remove(state)
            return
        if step not in ("repair", "route"):
            print(f"Error: eco session {session} left the step {step}", flush=True)
            sys.exit(1)
    print(f"Error: the ECO did not end in {SESSIONS} sessions", flush=True)
    sys.exit(1)


if __name__ == "__main__":
    main()
