#!/usr/bin/env bash
# ============================================================================
# steps.sh : run named CI steps side by side and count the results
# ============================================================================
# Each argument is "NAME [after STEP ...] [threads N]=COMMAND". A step starts
# once every step it comes after has passed and its threads fit within
# CI_THREADS (default 1, which runs the steps one by one in order). A step
# whose earlier step failed does not run and counts as failed. Every other
# step runs, even after a failure, and the last line is the plain pass/fail
# count.
set -uo pipefail

log_dir="${CI_LOG_DIR:-build/ci}"
budget="${CI_THREADS:-1}"
mkdir -p "$log_dir"

fail() {
    echo "steps: $1" >&2
    exit 1
}

# ---------------------------------------------------------------- step list
# A step may only come after steps listed before it, so the order has no loop.
names=()
commands=()
waits=()
threads=()
declare -A position=()

for step in "$@"; do
    [[ "$step" == *=* ]] || fail "no command in '$step'"
    read -r -a words <<< "${step%%=*}"
    name="${words[0]:-}"
    [ -n "$name" ] || fail "no name in '$step'"
    [ -z "${position[$name]:-}" ] || fail "step $name is given twice"
    after=""
    count=1
    field=""
    for word in "${words[@]:1}"; do
        case "$word" in
            after | threads) field="$word" ;;
            *)
                case "$field" in
                    after)
                        [ -n "${position[$word]:-}" ] || fail "step $name comes after $word, which is not listed before it"
                        after="$after $word"
                        ;;
                    threads)
                        [[ "$word" =~ ^[1-9][0-9]*$ ]] || fail "step $name has threads '$word'"
                        count="$word"
                        ;;
                    *) fail "step $name has the stray word '$word'" ;;
                esac
                ;;
        esac
    done
    [ "$count" -le "$budget" ] || count="$budget"

    position[$name]=$(( ${#names[@]} + 1 ))
    names+=("$name")
    commands+=("${step#*=}")
    waits+=("$after")
    threads+=("$count")
done

# ---------------------------------------------------------------- run
states=()
starts=()
walls=()
for index in "${!names[@]}"; do
    states[index]=waiting
    starts[index]=""
    walls[index]=""
done
declare -A running=()
used=0
left=${#names[@]}
passed=0
failed=0
failures=()
begin=$(date +%s)

launch() {
    local index=$1
    states[index]=running
    starts[index]=$(date +%s)
    used=$(( used + threads[index] ))
    echo "== ${names[index]}: started at $(( starts[index] - begin )) s: ${commands[index]}"
    bash -o pipefail -c "${commands[index]}" > "$log_dir/${names[index]}.log" 2>&1 &
    running[$!]=$index
}

record() {
    local index=$1 result=$2
    states[index]=$result
    left=$(( left - 1 ))
    if [ "$result" = PASS ]; then
        passed=$(( passed + 1 ))
    else
        failed=$(( failed + 1 ))
        failures+=("${names[index]}")
    fi
}

while [ "$left" -gt 0 ]; do

    # Start what is ready, in the order given
    for index in "${!names[@]}"; do
        [ "${states[index]}" = waiting ] || continue
        ready=1
        for earlier in ${waits[index]}; do
            case "${states[${position[$earlier]} - 1]}" in
                PASS) ;;
                FAIL | "NOT RUN")
                    ready=0
                    record "$index" "NOT RUN"
                    echo "== ${names[index]}: NOT RUN, because $earlier failed"
                    break
                    ;;
                *) ready=0 ;;
            esac
        done
        if [ "$ready" -eq 1 ] && [ $(( used + threads[index] )) -le "$budget" ]; then
            launch "$index"
        fi
    done

    [ "${#running[@]}" -gt 0 ] || continue

    # Collect the next step to end
    wait -n -p finished "${!running[@]}"
    status=$?
    index=${running[$finished]}
    unset "running[$finished]"
    used=$(( used - threads[index] ))
    walls[index]=$(( $(date +%s) - starts[index] ))
    if [ "$status" -eq 0 ]; then
        record "$index" PASS
    else
        record "$index" FAIL
        tail -n 40 "$log_dir/${names[index]}.log"
    fi
    echo "== ${names[index]}: ${states[index]} in ${walls[index]} s"
done
total=$(( $(date +%s) - begin ))

# ---------------------------------------------------------------- summary
echo
printf "%-16s %-8s %8s %8s %8s\n" step result threads start wall
for index in "${!names[@]}"; do
    if [ -n "${starts[index]}" ]; then
        printf "%-16s %-8s %8s %6s s %6s s\n" "${names[index]}" "${states[index]}" "${threads[index]}" \
            "$(( starts[index] - begin ))" "${walls[index]}"
    else
        printf "%-16s %-8s %8s %8s %8s\n" "${names[index]}" "${states[index]}" "${threads[index]}" - -
    fi
done
printf "%-16s %-8s %8s %8s %6s s\n" total "" "$budget" "" "$total"
echo

for name in "${failures[@]}"; do
    if [ "${states[${position[$name]} - 1]}" = FAIL ]; then
        echo "failed step: $name (log in $log_dir/$name.log)"
    else
        echo "failed step: $name (not run)"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
