#!/bin/sh
# Runs each own check as a make target and prints one line for it

passed=0
failed=0
skipped=0
for check in "$@"; do
    log="$CHECKS_DIR/$check.out"
    start=$(date +%s)
    $MAKE --no-print-directory "$check" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))

    # A check's verdict is its last verdict line, and its exit code must agree with it.
    verdict=$(grep -E '^[a-z ]+: (PASS|FAIL|REPORT),' "$log" | tail -n 1)
    detail=${verdict#*: *, }
    case "$status:$verdict" in
        0:*": PASS,"*) result=PASS; passed=$((passed + 1)) ;;
        0:*": REPORT,"*) result=REPORT; skipped=$((skipped + 1)) ;;
        *)
            result=FAIL
            failed=$((failed + 1))
            if [ -z "$verdict" ]; then
                detail="no verdict, exit $status, output in $log"
            elif [ "$status" -eq 0 ]; then
                detail="exit 0 against a failing verdict: $detail"
            fi
            ;;
    esac
    printf '%-6s %-18s %5ss  %s\n' "$result" "$check" "$seconds" "$detail"
done

# A report-only check is counted apart, so that it never reads as a pass.
if [ "$skipped" -gt 0 ]; then
    echo "$passed passed, $failed failed, $skipped skipped"
else
    echo "$passed passed, $failed failed"
fi
[ "$failed" -eq 0 ]
