#!/usr/bin/env bash
# ==========================================================================
# equiv_wrong_copy.sh
# Equivalence job on a copy with a known fault
# ==========================================================================

set -u

BUILD=${1:?usage: equiv_wrong_copy.sh BUILD PATCH}
PATCH=$(realpath "${2:?usage: equiv_wrong_copy.sh BUILD PATCH}")
REPO=$(realpath "$(dirname "$(realpath "$0")")/../..")
FAST=$BUILD/fast
LOG=$BUILD/wrong_copy.log

fail() {
    echo "equiv_wrong_copy: FAIL: $*" >&2
    exit 1
}

case $(realpath -m "$BUILD") in
    "$REPO"/build|"$REPO"/build/*) fail "refusing the repository's own build folder" ;;
esac
[ -f "$PATCH" ] || fail "no patch $PATCH"
mkdir -p "$BUILD"
: > "$LOG"

# Clean sources with the fault
# The marker is removed first and again at exit, because the sources stamp
# does not see the patched copy and would otherwise keep it as the grade's.
trap 'rm -f "$FAST/src/patched"' EXIT
rm -f "$FAST/src/patched"
make -C "$REPO" BUILD="$BUILD" fast-sources >> "$LOG" 2>&1 || fail "fast-sources, see $LOG"
patch -p1 -d "$FAST/src" < "$PATCH" >> "$LOG" 2>&1 || fail "patch did not apply, see $LOG"

# Synthesis
make -C "$REPO" BUILD="$BUILD" fast-synth >> "$LOG" 2>&1 || fail "fast-synth, see $LOG"

# Equivalence against release 1.1
start=$(date +%s)
make -C "$REPO" BUILD="$BUILD" fast-equiv-rtl >> "$LOG" 2>&1
status=$?
echo "fast-equiv-rtl: make exit $status after $(( $(date +%s) - start )) s"

job_line=$(grep -E '^equiv_rtl\.yaml: exit [0-9]+$' "$LOG" | tail -1)
verdict=$(grep -h 'Verdict:' "$FAST/equiv_rtl/rtl.out" 2>/dev/null | tail -1)
echo "${job_line:-no exit line from the job}"
echo "${verdict:-no verdict line}" | cut -c1-400

[ "$status" -ne 0 ] || fail "the job passed on the wrong copy"
[ "$job_line" = "equiv_rtl.yaml: exit 1" ] || fail "the job did not end as not equivalent"

# Counterexample in the report
differences=$(python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
print(len(report["comparison"]["differences"]))
' "$FAST/equiv_rtl/rtl.json" 2>> "$LOG") || fail "unreadable report $FAST/equiv_rtl/rtl.json"
[ "$differences" -gt 0 ] || fail "not equivalent, but no counterexample in the report"
grep -h -i -E 'counterexample|difference' "$FAST/equiv_rtl/rtl.out" | head -20

echo "equiv_wrong_copy: PASS: refuted with $differences difference(s)"
exit 0
