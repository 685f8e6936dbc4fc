#!/usr/bin/env bash
# ECO route round faults

set -uo pipefail

build=$1
threads=$2
source_tree=$(pwd)
eco=$build/wdec_top_eco1
work=$build/eco1_round_faults
passed=0
failed=0

# Copy what a round reads from the edited layout, with the first round's empty release list
prepare() {
    rm -rf "$work/$1"
    mkdir -p "$work/$1"
    cp "$eco/eco1_edit.odb" "$eco/eco1_nets.txt" "$work/$1/"
    : > "$work/$1/eco1_release.txt"
}

# Run one round and compare its end with the expected one: pass, or fail with the given text
run_round() {
    local name=$1 tree=$2 expect=$3
    shift 3
    echo "Round $name: expected to $([ "$expect" = pass ] && echo pass || echo "fail with '$expect'")"
    ${MAKE:-make} -C "$tree" --no-print-directory eco1-route-round BUILD="$build" ECO1="$work/$name" \
        THREADS="$threads" "$@" > "$work/$name.log" 2>&1
    local status=$?
    awk '/^(Round end|ECO round): /{print "    " $0; listing = /FAIL/; next}
         listing && /^    [^ ]/{print "    " $0; next} {listing = 0}' "$work/$name.log"
    if [ "$expect" = pass ] && [ $status -eq 0 ]; then
        echo "PASS $name: the round passed"
        passed=$((passed + 1))
    elif [ "$expect" != pass ] && [ $status -ne 0 ] && grep -qF "$expect" "$work/$name.log"; then
        echo "PASS $name: the round failed (make status $status)"
        passed=$((passed + 1))
    else
        echo "FAIL $name: make status $status, see $work/$name.log"
        failed=$((failed + 1))
    fi
}

mkdir -p "$work"

# The first round as built
prepare expected
run_round expected "$source_tree" pass

# A round cut short by a deadline of one second
prepare deadline
run_round deadline "$source_tree" "exited with 5, not 1" STAGE_DEADLINE=1

# A round whose step holds the first net that it should route. The step runs from a copy of the
# sources with the fault put into the copy of its hold test.
prepare held
held_net=$(head -n 1 "$work/held/eco1_nets.txt")
rm -rf "$work/tree"
mkdir -p "$work/tree"
tar -C "$source_tree" --exclude=./build --exclude=./.git -cf - . | tar -C "$work/tree" -xf -
sed -i "s/|| \[dict exists \$touched \$name\] ||/|| ([dict exists \$touched \$name] \&\& \$name ne \"$held_net\") ||/" \
    "$work/tree/flow/eco1.tcl"
if grep -qF "\$name ne \"$held_net\"" "$work/tree/flow/eco1.tcl"; then
    run_round held "$work/tree" "net that the round routes is left bare: $held_net"
else
    echo "FAIL held: the hold test was not found in flow/eco1.tcl, so no fault was put in"
    failed=$((failed + 1))
fi

echo "eco1 round faults: $passed passed, $failed failed"
[ $failed -eq 0 ]
