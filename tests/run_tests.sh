#!/usr/bin/env bash
# Run every test and hold the failures to the known-miss list
#
# usage: tests/run_tests.sh BUILD_DIR [ctest options]
# A test listed in tests/known_misses.tsv still runs and its failure is printed; the run fails on
# any other failure, and on a listed test that now passes, so the list stays true.
set -uo pipefail
build=${1:?usage: tests/run_tests.sh BUILD_DIR [ctest options]}
shift
root=$(cd "$(dirname "$0")/.." && pwd)
misses=$root/tests/known_misses.tsv

# Clear the last run's list, so a list left behind is never read as this run's.
failed_log=$build/Testing/Temporary/LastTestsFailed.log
rm -f "$failed_log"
ctest --test-dir "$build" --output-on-failure "$@"
status=$?

# A failed ctest always lists its failed tests. Without the list no failure can be held to the
# known misses, so the run fails.
failed=()
if [ $status -ne 0 ]; then
    if [ ! -s "$failed_log" ]; then
        echo "tests: ctest exited $status and left no list of failed tests ($failed_log)"
        exit 1
    fi
    while IFS=: read -r _ name; do failed+=("$name"); done < "$failed_log"
fi
ran=$(ctest --test-dir "$build" -N "$@" | sed -n 's/^ *Test *#[0-9]*: //p')

known=()
[ -f "$misses" ] && while IFS=$'\t' read -r name reason; do
    case $name in ''|'#'*) continue ;; esac
    known+=("$name")
done < "$misses"

unexpected=0
for name in "${failed[@]}"; do
    if printf '%s\n' "${known[@]}" | grep -qx "$name"; then
        echo "tests: known miss $name: $(awk -F'\t' -v n="$name" '$1 == n {print $2}' "$misses")"
    else
        echo "tests: unexpected failure $name"
        unexpected=1
    fi
done
for name in "${known[@]}"; do
    if printf '%s\n' $ran | grep -qx "$name" && ! printf '%s\n' "${failed[@]}" | grep -qx "$name"; then
        echo "tests: $name passes but is listed as a known miss; take it off tests/known_misses.tsv"
        unexpected=1
    fi
done

total=$(printf '%s\n' $ran | grep -c .)
echo "tests: $((total - ${#failed[@]})) passed, ${#failed[@]} failed"
exit $unexpected
