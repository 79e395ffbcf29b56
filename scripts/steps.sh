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

# ----------------------------------------------------------------------------
# Steps beside others
# ----------------------------------------------------------------------------
# step_beside runs a step in the background. Its result line is kept in
# LOGS/NAME.result, and join_steps prints and counts the results once every
# background step has ended.
beside=()

step_beside() {
    local name=$1
    beside+=("$name")
    ( passed=0; failed=0; failures=(); step "$@" > "$LOGS/$name.result" ) &
}

join_steps() {
    wait
    local name
    for name in "${beside[@]}"; do
        if [ ! -s "$LOGS/$name.result" ]; then
            echo "FAIL $name (no result)"
            failed=$((failed + 1))
            failures+=("$name")
            continue
        fi
        cat "$LOGS/$name.result"
        if grep -q "^PASS $name " "$LOGS/$name.result"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures+=("$name")
        fi
    done
    beside=()
}
