#!/bin/sh
# Builds and runs one variant of a Murphi model with rumur, or sums up the runs
set -u

timeout_seconds=${TIMEOUT:-300}
threads=${THREADS:-2}
compiler=${CC:-cc}
rumur=${RUMUR:-rumur}

run() {
    out=$1 name=$2 expect=$3 model=$4
    shift 4
    base=$out/$name
    seconds=
    rm -f "$base.result" "$base.m" "$base.c" "$base" "$base.log"

    # every edit must change the model, or the variant is not what it claims
    cp "$model" "$base.m" || { record ERROR; return; }
    for edit in "$@"; do
        sed -e "$edit" "$base.m" > "$base.edit" || { record ERROR; return; }
        if cmp -s "$base.m" "$base.edit"; then
            echo "$name: edit did not apply: $edit" >&2
            rm -f "$base.edit"
            record ERROR
            return
        fi
        mv "$base.edit" "$base.m"
    done

    if ! "$rumur" --threads "$threads" --deadlock-detection stuck \
            --output "$base.c" "$base.m" > "$base.rumur.log" 2>&1; then
        cat "$base.rumur.log" >&2
        record ERROR
        return
    fi
    if ! "$compiler" -O2 -mcx16 -o "$base" "$base.c" -lpthread 2> "$base.cc.log"; then
        cat "$base.cc.log" >&2
        record ERROR
        return
    fi

    start=$(date +%s%N)
    timeout "$timeout_seconds" "$base" > "$base.log" 2>&1
    status=$?
    elapsed=$(( ($(date +%s%N) - start) / 100000000 ))
    seconds=$((elapsed / 10)).$((elapsed % 10))

    if [ "$status" -eq 124 ]; then
        record TIMEOUT
    elif [ "$expect" = pass ]; then
        if [ "$status" -eq 0 ] && grep -q "No error found" "$base.log"; then
            record PASS
        else
            record FAIL
        fi
    elif [ "$status" -eq 0 ]; then
        record "PASS, MUST FAIL"
    elif grep -E -q "$expect" "$base.log"; then
        record "FAILS AS EXPECTED"
    else
        record "FAILS OTHERWISE"
    fi
}

# Outcome line: name, expectation, outcome, states, rules fired, seconds.
record() {
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1/p' "$base.log" 2>/dev/null | tail -n 1)
    rules=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\2/p' "$base.log" 2>/dev/null | tail -n 1)
    message=$(sed -n '/error trace for the error/{n;n;p;q}' "$base.log" 2>/dev/null \
              | sed 's/^[[:space:]]*//; s/^Assertion failed: [^ ]*: //')
    printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$name" "$expect" "$1" "${states:--}" "${rules:--}" \
        "${seconds:--}" "${message:-}" > "$base.result"
    echo "$name: $1${message:+ ($message)}"
    case $1 in
        PASS|"FAILS AS EXPECTED") return 0 ;;
        *) return 1 ;;
    esac
}

summary() {
    out=$1
    shift
    bad=0
    printf '%-42s %-20s %10s %12s %8s\n' check outcome states rules seconds
    for name in "$@"; do
        if [ ! -f "$out/$name.result" ]; then
            printf '%-42s %-20s\n' "$name" "NOT RUN"
            bad=1
            continue
        fi
        IFS=$(printf '\t') read -r n expect outcome states rules seconds message < "$out/$name.result"
        printf '%-42s %-20s %10s %12s %8s\n' "$n" "$outcome" "$states" "$rules" "$seconds"
        case $outcome in
            PASS|"FAILS AS EXPECTED") ;;
            *) bad=1 ;;
        esac
        [ -n "$message" ] && [ "$outcome" != PASS ] && printf '    %s\n' "$message"
    done
    return $bad
}

case ${1:-} in
    run)     shift; [ $# -ge 4 ] || exit 2; run "$@" ;;
    summary) shift; [ $# -ge 2 ] || exit 2; summary "$@" ;;
    *)       echo "usage: $0 run OUT NAME pass|MESSAGE MODEL [SED-EXPRESSION...]" >&2
             echo "       $0 summary OUT NAME..." >&2
             exit 2 ;;
esac
