#!/bin/sh
# ----------------------------------------------------------------------
# check.sh
# Run one built model check and print its verdict
# ----------------------------------------------------------------------

# The script exits 0 whatever the verdict, so that every check runs, and
# the Makefile counts the verdicts.
name=$1
expect=$2
build=$3

limit=300
model=${name%%--*}
variant=${name#"$model"}
variant=${variant#--}
log=$build/$name.log

verdict() {
    line=$(printf '%-12s %-26s %-6s %s' "$model" "$variant" "$1" "$2")
    echo "$line"
    echo "$line" > "$build/$name.verdict"
    exit 0
}

# run
if [ ! -x "$build/$name" ]; then
    verdict BROKEN "checker $build/$name was not built"
fi
start=$(date +%s)
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# result
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log")
grep '^Rule .* fired\.$' "$log" | sed 's/^Rule //; s/ fired\.$//' \
    > "$build/$name.trace"
steps=$(wc -l < "$build/$name.trace")
error=$(sed -n '/^The following is the error trace/{n;n;p;}' "$log" \
        | sed 's/^[[:space:]]*//; s/^Assertion failed: .*: //')

if [ "$status" -eq 124 ]; then
    verdict BROKEN "still running after $limit s"
fi

# a model must pass, a variant with a fix removed must fail
case $expect in
pass)
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
        verdict pass "$states states in $seconds s"
    fi
    verdict BROKEN "${error:-exit status $status}, see $log"
    ;;
fail)
    if [ "$status" -eq 1 ] && [ -n "$error" ] && [ "$steps" -gt 0 ]; then
        verdict fails "$error after $steps steps, as expected"
    fi
    verdict BROKEN "no counterexample (exit status $status), see $log"
    ;;
esac
verdict BROKEN "unknown expectation $expect"
