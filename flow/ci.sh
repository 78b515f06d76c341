#!/usr/bin/env bash
# Usage: flow/ci.sh BUILD JOBS CHANGE...
set -u
cd "$(dirname "$0")/.."

build=$1
jobs=$2
shift 2
changes=("$@")
steps=$build/steps
logs=$build/logs
rm -rf "$steps" "$logs"
mkdir -p "$steps" "$logs"
root=$PWD
started=$(date +%s)

# A step passes on exit code 0 alone. Its result goes to steps/NAME, so that
# steps run side by side in subshells still reach the summary.
step() {
    local name=$1
    shift
    local begin=$(date +%s)
    "$@" > "$logs/$name.log" 2>&1
    local code=$?
    local seconds=$(( $(date +%s) - begin ))
    if [ $code -eq 0 ]; then
        printf 'pass\t%s\t%d\n' "$name" "$seconds" > "$steps/$name"
        printf 'pass  %-28s %4d s\n' "$name" "$seconds"
    else
        printf 'FAIL\t%s\t%d\texit code %d\n' "$name" "$seconds" $code > "$steps/$name"
        printf 'FAIL  %-28s %4d s  exit code %d, see %s\n' "$name" "$seconds" $code "$logs/$name.log"
        tail -5 "$logs/$name.log" | sed 's/^/      /'
    fi
    return $code
}

# A step whose input was never made fails too, so that the count stays whole.
blocked() {
    printf 'FAIL\t%s\t0\tnot run, %s failed\n' "$1" "$2" > "$steps/$1"
    printf 'FAIL  %-28s        not run, %s failed\n' "$1" "$2"
}

# ENGINE
engine=ok
step engine make --no-print-directory engine BUILD="$build/cmake" JOBS="$jobs" || engine=failed

# UNIT TESTS
# They run beside the stock flow and are counted apart from the end-to-end steps.
if [ $engine = ok ]; then
    (cd "$build/cmake" && ctest --output-on-failure -j 4 > "$root/$logs/unit.log" 2>&1; echo $? > unit.code) &
    unit_job=$!
fi
export PENKNIFE_ENGINE=$PWD/$build/cmake/src/engine/penknife-engine
export PKTBUF_BUILD=$build/pktbuf
export PKTBUF_START_SIGNOFF=$build/start-signoff
export PENKNIFE_THREADS=4

# STOCK FLOW AND SIGN-OFF EXTRACTION
start=$PKTBUF_BUILD/reduced/results/ihp-sg13g2/pktbuf/base
ready=ok
step start make --no-print-directory pktbuf-reduced-start PKTBUF_BUILD="$PKTBUF_BUILD" || ready=start
if [ $ready = ok ]; then
    step extraction signoff run signoff/pktbuf-eco.toml -j 2 \
        -D config=reduced -D change=start -D synth=$start/1_2_yosys.v -D layout=$start/6_final \
        --only parasitics --out "$PKTBUF_START_SIGNOFF" || ready=extraction
else
    blocked extraction start
fi

# REVISED NETLISTS
# The block's rule synthesises the unchanged RTL for a number with no patch,
# so each change must name exactly one.
revise() {
    local targets=()
    for change in "${changes[@]}"; do
        local patches=(tests/cases/pktbuf/changes/${change}_*.patch)
        if [ ${#patches[@]} -ne 1 ] || [ ! -f "${patches[0]}" ]; then
            echo "change $change names ${#patches[@]} patch files: ${patches[*]}"
            return 1
        fi
        targets+=("$PKTBUF_BUILD/reduced/revised/$change/done")
    done
    make --no-print-directory -j 2 PKTBUF_BUILD="$PKTBUF_BUILD" "${targets[@]}"
}
if [ $ready = ok ]; then
    step revised revise || ready=revised
else
    blocked revised $ready
fi
[ $engine = ok ] || ready=engine

# ECO OF EACH CHANGE
# run, route, count and the sign-off checks, one chain per change, side by side
eco() {
    local change=$1
    local work=$build/eco/$change
    rm -rf "$work"
    mkdir -p "$work"
    if [ $ready != ok ]; then
        for name in run route count signoff; do blocked $name-$change $ready; done
        return
    fi
    step run-$change bin/penknife run -setup tests/cases/pktbuf/setup_reduced.tcl \
        -revised "$PKTBUF_BUILD/reduced/revised/$change/pktbuf.v" -out "$work/run" || {
        for name in route count signoff; do blocked $name-$change run-$change; done
        return
    }
    # Code 3 leaves a routed result on which the guard found something unheld, so it is
    # still counted and judged.
    local options=()
    [[ " ${CI_NO_GUARD:-} " == *" $change "* ]] && options=(-no_guard)
    step route-$change bin/penknife route -setup tests/cases/pktbuf/setup_reduced.tcl \
        -db "$work/run/apply/applied.odb" -changes "$work/run/plan/changes.tcl" -export "$work/run/export" \
        "${options[@]}" -out "$work/route"
    local code=$?
    if [ $code -ne 0 ] && { [ $code -ne 3 ] || [ ! -f "$work/route/routed.odb" ]; }; then
        for name in count signoff; do blocked $name-$change route-$change; done
        return
    fi
    step count-$change bin/penknife count -start $start/6_final.odb \
        -patched "$work/route/routed.odb" -out "$work/count.txt"
    step signoff-$change signoff run signoff/pktbuf-eco.toml -j 2 \
        -D config=reduced -D change=$change -D block="$PKTBUF_BUILD/reduced" -D work="$build/eco" \
        --only equiv,placement,antenna --out "$work/signoff"
}
chains=()
for change in "${changes[@]}"; do
    eco "$change" &
    chains+=($!)
done
wait "${chains[@]}"

# PLANTED FAULTS
# Each committed row in a copy of the last commit, judged by its own check.
step faults make --no-print-directory faults FAULTS_OUT="$build/faults" FAULTS_JOBS=3

# SUMMARY
# A failure counts against CI unless tests/known_misses.tsv lists it with its reason.
# A listed miss stays in the count as a failure, so the closing line shows it.
if [ $engine = ok ]; then
    wait "$unit_job"
    sed -n 's/^[[:space:]]*[0-9][0-9]* - \([^ ]*\) (.*)$/\1/p' "$logs/unit.log" | while read -r name; do
        printf 'FAIL\tunit:%s\t0\tunit test\n' "$name" > "$steps/unit:$name"
    done
    total=$(sed -n 's/^.*tests passed, [0-9]* tests failed out of \([0-9]*\)$/\1/p' "$logs/unit.log")
    if [ -z "$total" ]; then
        printf 'FAIL\tunit\t0\tno ctest summary in %s\n' "$logs/unit.log" > "$steps/unit"
    else
        grep -E '^[0-9]+% tests passed' "$logs/unit.log"
    fi
else
    total=0
fi
listed=$(cut -f1 tests/known_misses.tsv | tail -n +2)
unlisted=0
misses=0
for file in "$steps"/*; do
    IFS=$'\t' read -r verdict name rest < "$file"
    [ "$verdict" = FAIL ] || continue
    if grep -qxF "$name" <<< "$listed"; then
        misses=$((misses + 1))
        echo "listed miss  $name"
    else
        unlisted=$((unlisted + 1))
        echo "FAILED       $name"
    fi
done
for name in $listed; do
    if [ ! -e "$steps/$name" ] && { [[ $name != unit:* ]] || [ "${total:-0}" -gt 0 ]; }; then
        echo "listed miss passes now, remove it from tests/known_misses.tsv: $name"
    fi
done
steps_passed=$(cut -f1 "$steps"/* | grep -c '^pass$')
failed=$(cut -f1 "$steps"/* | grep -c '^FAIL$')
unit_failed=$(ls "$steps" | grep -c '^unit:' || true)
passed=$((steps_passed + ${total:-0} - unit_failed))
echo "end to end and unit tests in $(( ($(date +%s) - started) / 60 )) min, $misses listed misses, $unlisted unlisted failures"
echo "ci: $passed passed, $failed failed"
[ $unlisted -eq 0 ]
