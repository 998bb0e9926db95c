#!/bin/bash
# ----------------------------------------------------------------------------
# run_models.sh    Generate, compile and run the protocol model checks
# ----------------------------------------------------------------------------
#
# Usage: run_models.sh OUT pass|fail|all|RUN...
# Each run of runs.txt gets its own copy of the model with the run's constants.
# The verifiers are compiled four at a time, because one compile takes up to a
# minute, and then run one after the other on THREADS threads each. A run that
# cannot be built or does not finish in LIMIT seconds fails.

set -u

out=$1
shift
here=$(cd "$(dirname "$0")" && pwd)
threads=${THREADS:-4}
limit=${LIMIT:-300}
jobs=4

if ! command -v rumur > /dev/null; then
    echo "rumur is not installed (Debian package rumur)"
    echo "model: 0 passed, 1 failed"
    exit 1
fi
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Run table
# ----------------------------------------------------------------------------
names=()
declare -A model expect settings

while read -r name kind rest; do
    case $name in
        ''|'#'*) continue ;;
    esac
    if [ "${rest:0:1}" = '"' ]; then
        text=${rest#\"}
        values=${text#*\"}
        text=${text%%\"*}
    else
        text=${rest%% *}
        values=${rest#"$text"}
    fi

    selected=0
    for pick in "$@"; do
        case $pick in
            all)     selected=1 ;;
            pass)    [ "$text" = pass ] && selected=1 ;;
            fail)    [ "$text" != pass ] && selected=1 ;;
            "$name") selected=1 ;;
        esac
    done
    [ "$selected" -eq 1 ] || continue

    names+=("$name")
    model[$name]=$kind
    expect[$name]=$text
    settings[$name]=$values
done < "$here/runs.txt"

if [ "${#names[@]}" -eq 0 ]; then
    echo "no run selected"
    exit 1
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
build() {
    local name=$1 kind=$2 values=$3
    local dir=$out/$name
    local key value

    rm -rf "$dir"
    mkdir -p "$dir"
    cp "$here/$kind.m" "$dir/$kind.m"

    for setting in $values; do
        key=${setting%%=*}
        value=${setting#*=}
        sed -i -E "s/^(  $key +: +)[0-9]+;/\1$value;/" "$dir/$kind.m"
        if ! grep -Eq "^  $key +: +$value;" "$dir/$kind.m"; then
            echo "no constant $key" > "$dir/build.status"
            return
        fi
    done

    if ! rumur --threads "$threads" --output "$dir/$kind.c" "$dir/$kind.m" > "$dir/rumur.log" 2>&1; then
        echo "rumur failed" > "$dir/build.status"
        return
    fi
    if ! cc -std=c11 -O2 -mcx16 -o "$dir/$kind" "$dir/$kind.c" -lpthread > "$dir/cc.log" 2>&1; then
        echo "compile failed" > "$dir/build.status"
        return
    fi
    echo built > "$dir/build.status"
}

for name in "${names[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    build "$name" "${model[$name]}" "${settings[$name]}" &
done
wait

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
passed=0
failed=0
: > "$out/results.txt"

for name in "${names[@]}"; do
    dir=$out/$name
    kind=${model[$name]}
    verdict=$(cat "$dir/build.status" 2>/dev/null || echo "build failed")
    start=$(date +%s)

    if [ "$verdict" = built ]; then
        timeout "$limit" "$dir/$kind" > "$dir/run.log" 2>&1
        rc=$?
        if [ "$rc" -eq 124 ]; then
            verdict="did not finish in $limit s"
        elif [ "${expect[$name]}" = pass ]; then
            if [ "$rc" -eq 0 ] && grep -q "No error found" "$dir/run.log"; then
                verdict=pass
            else
                verdict="error found"
            fi
        elif [ "$rc" -ne 0 ] && grep -qF -- "${expect[$name]}" "$dir/run.log"; then
            verdict="fails as expected"
        else
            verdict="expected failure not seen"
        fi
    fi

    seconds=$(( $(date +%s) - start ))
    states=$(sed -n -E 's/^\s*([0-9]+) states, .*/\1/p' "$dir/run.log" 2>/dev/null | tail -1)
    line=$(printf '%-22s %-9s %-28s %10s states %5d s' "$name" "$kind" "$verdict" "${states:-0}" "$seconds")
    echo "$line" | tee -a "$out/results.txt"

    if [ "$verdict" = pass ] || [ "$verdict" = "fails as expected" ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo "model: $passed passed, $failed failed" | tee -a "$out/results.txt"
[ "$failed" -eq 0 ]
