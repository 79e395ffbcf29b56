# ============================================================================
# steps.sh : step runner shared by the CI and sign-off drivers
# ============================================================================
# Sourced with LOGS set. Each step's output goes to LOGS/NAME.log, and a
# failed step does not stop the caller.
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$(date +%s)
    if "$@" > "$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($(( $(date +%s) - start )) s), log $LOGS/$name.log"
        tail -n 15 "$LOGS/$name.log" | sed 's/^/    /'
    fi
}
