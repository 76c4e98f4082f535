#!/bin/sh
# Usage: model/run.sh BUILD_DIR
set -u

out=${1:?usage: model/run.sh BUILD_DIR}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out" || exit 1
out=$(cd "$out" && pwd)
limit=300
status=0

for tool in rumur gcc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done

results="$out/results.txt"
printf '%-18s %-6s %-6s %12s %12s %8s\n' run expect result states rules seconds > "$results"

# One run: name, model, expected outcome (pass, or the message of the
# property that must fail), whether liveness is checked, then constant
# settings such as NKEY=2.
check() {
    name=$1 model=$2 expect=$3 live=$4
    shift 4

    src="$out/$name.m"
    cp "$here/$model.m" "$src" || { status=1; return; }
    for setting in "$@"; do
        key=${setting%%=*} value=${setting#*=}
        if ! grep -q "^  $key: " "$src"; then
            echo "FAIL: $name: no constant $key in $model.m"
            status=1
            return
        fi
        sed -i "s/^  $key: [^;]*;/  $key: $value;/" "$src"
    done
    if [ "$live" = no ]; then
        sed -i 's/^liveness/-- liveness/' "$src"
    fi

    if ! rumur --quiet --deadlock-detection stuck --pack-state off \
            --set-capacity 4000000000 --colour off "$src" -o "$out/$name.c" \
        || ! gcc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
        echo "FAIL: $name: does not build"
        status=1
        return
    fi

    start=$(date +%s)
    timeout "$limit" "$out/$name" > "$out/$name.out" 2>&1
    rc=$?
    seconds=$(( $(date +%s) - start ))

    line=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/$name.out" | tail -n 1)
    states=$(echo "$line" | awk '{print $1}')
    rules=$(echo "$line" | awk '{print $3}')

    if [ "$rc" -eq 124 ]; then
        result=timeout
    elif [ "$rc" -eq 0 ] && grep -q 'No error found' "$out/$name.out"; then
        result=pass
    elif grep -q 'The following is the error trace' "$out/$name.out"; then
        result=fail
    else
        result=crash
    fi

    if [ "$expect" = pass ]; then
        want=pass
        [ "$result" = pass ] || status=1
    else
        want=fail
        if [ "$result" != fail ] || ! grep -qF "$expect" "$out/$name.out"; then
            status=1
        fi
    fi
    printf '%-18s %-6s %-6s %12s %12s %8s\n' "$name" "$want" "$result" \
        "${states:--}" "${rules:--}" "$seconds" >> "$results"
    echo "$name: expected $want, got $result (${states:-?} states, ${seconds} s)"
}

# STORE
check store-ship       store pass no  NKEY=3 NLEVEL=1 NQTY=1 SNAPSHOT=false
check store-upgrade    store pass no  NKEY=2 NLEVEL=1 NQTY=1 EAGER_EVICT=true MOVE_LISTED=false
check store-levels     store pass no  NKEY=2 NLEVEL=2 NQTY=1 SNAPSHOT=false
check store-quantity   store pass no  NKEY=2 NLEVEL=1 NQTY=2 SNAPSHOT=false
check store-live       store pass yes NKEY=2 NLEVEL=1 NQTY=1 SNAPSHOT=false

# PIPELINE
check pipeline         pipeline pass no

# PLANTED FAULTS
check bug-no-queue     store "joiner book differs" no  NKEY=2 NLEVEL=1 NQTY=1 EAGER_EVICT=true MOVE_LISTED=false BUG=1
check bug-no-relink    store "every list runs from head to tail" no  NKEY=2 NLEVEL=1 NQTY=1 SNAPSHOT=false BUG=2
check bug-delete-tail  store "every list runs from head to tail" no  NKEY=2 NLEVEL=1 NQTY=1 SNAPSHOT=false BUG=3
check queue-copy       store "joiner book differs" no  NKEY=2 NLEVEL=1 NQTY=1 EAGER_EVICT=true MOVE_LISTED=false BUG=4
check bug-short-fwd    pipeline "read misses an earlier write" no BUG=1
check bug-no-snoop     pipeline "read-modify-write loses a write" no BUG=2

cat "$results"
exit $status
