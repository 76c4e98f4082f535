#!/bin/sh
# Usage: model/run.sh BUILD_DIR [RUN...]
# With RUN names only those runs are made. THREADS sets the checker's threads
# for the runs that must pass; a run that must fail uses one thread, because
# with several the search can reach another failed property first, and the
# run must name the planted fault's own property (record murphi-05). A run
# that must fail a liveness property keeps THREADS, because liveness is
# proved only once the whole space has been searched.
# Not set, rumur picks the count. LIMIT is the time limit in seconds (300
# unless given).
set -u

out=${1:?usage: model/run.sh BUILD_DIR [RUN...]}
shift
only=" $* "
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out" || exit 1
out=$(cd "$out" && pwd)
limit=${LIMIT:-300}
status=0

for tool in rumur gcc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done

results="$out/results.txt"
printf '%-20s %-6s %-6s %12s %12s %8s\n' run expect result states rules seconds > "$results"

# One run: name, model, expected outcome (pass, or the message of the
# property that must fail), whether liveness is checked, then constant
# settings such as NKEY=2.
check() {
    name=$1 model=$2 expect=$3 live=$4
    shift 4
    if [ "$only" != "  " ] && [ "${only#* $name }" = "$only" ]; then
        return
    fi

    # The pipeline's clock rule is always enabled, so a deadlock there is a
    # state that every rule leaves unchanged.
    deadlock=stuck
    [ "$model" = pipeline ] && deadlock=stuttering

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

    threads=${THREADS:-}
    [ "$expect" = pass ] || [ "$live" = yes ] || threads=1
    if ! rumur --quiet --deadlock-detection "$deadlock" --pack-state off ${threads:+--threads "$threads"} \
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

    # A cover that is never reached fails a run without a trace, and a
    # liveness property gives its trace under its own line.
    if [ "$rc" -eq 124 ]; then
        result=timeout
    elif [ "$rc" -eq 0 ] && grep -q 'No error found' "$out/$name.out"; then
        result=pass
    elif grep -q 'The following is the error trace' "$out/$name.out" \
        || grep -q '^[[:space:]]*liveness property ".*" violated' "$out/$name.out" \
        || grep -q '^[[:space:]]*cover ".*" not hit' "$out/$name.out"; then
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
    printf '%-20s %-6s %-6s %12s %12s %8s\n' "$name" "$want" "$result" \
        "${states:--}" "${rules:--}" "$seconds" >> "$results"
    echo "$name: expected $want, got $result (${states:-?} states, ${seconds} s)"
}

# STORE
check store-ship       store pass no  NKEY=3 NLEVEL=1 NQTY=1 SNAPSHOT=false
check store-upgrade    store pass no  NKEY=2 NLEVEL=1 NQTY=1 EAGER_EVICT=true MOVE_LISTED=false
check store-levels     store pass no  NKEY=2 NLEVEL=2 NQTY=1 SNAPSHOT=false
check store-quantity   store pass no  NKEY=2 NLEVEL=1 NQTY=2 SNAPSHOT=false
check store-live       store pass yes NKEY=2 NLEVEL=1 NQTY=1 SNAPSHOT=false
check store-look       store pass no  NKEY=2 NLEVEL=1 NQTY=1 SNAPSHOT=false EAGER_EVICT=true LOOKAHEAD=true

# Two buckets of one way and a stash of one fill up with three IDs, so a
# message on the stash order finds only clean orders and a full stash.
give="NBUCKET=2 NWAY=1 NKEY=3 NLEVEL=1 NQTY=1"
check store-give       store pass yes $give SNAPSHOT=false
check store-give-snap  store pass no  $give

# Three buckets of one way give the IDs different pairs, so an add can
# stall while a free slot lies outside its pair.
drain="NBUCKET=3 NWAY=1 NKEY=4 NLEVEL=1 NQTY=1 SNAPSHOT=false CHAIN=true AMEND=false MOVE_LISTED=false TRIED=true"
check store-drain      store pass yes $drain

# PIPELINE
check pipeline          pipeline pass no NLOOK=0 PREFETCH=false
check pipeline-window   pipeline pass no FLUSH=false NLOOK=2 KEEP=true
check pipeline-pops     pipeline pass no WALK=false STASH=false PREFETCH=false
check pipeline-prefetch pipeline pass no NLOOK=0 WALK=false STASH=false

# Three IDs fill the table with entries that only the flush frees, so a
# message stalls for space and the pop lane must get past it. The run is
# cut further (pops asked for at once, read latency 1, seals between
# operations) to finish in the limit, and bug-no-lane still deadlocks with
# those cuts.
stall="NKEY=3 NLOOK=0 WALK=false STASH=false PREFETCH=false MOVE=false"
stall="$stall POP_AT_ONCE=true RD_LAT=1 SEAL_IDLE=true"
check pipeline-stall    pipeline pass no $stall

# PLANTED FAULTS
look="NKEY=2 NLEVEL=1 NQTY=1 SNAPSHOT=false EAGER_EVICT=true LOOKAHEAD=true"
check bug-no-queue     store "joiner book differs" no  NKEY=2 NLEVEL=1 NQTY=1 EAGER_EVICT=true MOVE_LISTED=false BUG=1
check bug-no-relink    store "every list runs from head to tail" no  NKEY=2 NLEVEL=1 NQTY=1 SNAPSHOT=false BUG=2
check bug-delete-tail  store "every list runs from head to tail" no  NKEY=2 NLEVEL=1 NQTY=1 SNAPSHOT=false BUG=3
check queue-copy       store "joiner book differs" no  NKEY=2 NLEVEL=1 NQTY=1 EAGER_EVICT=true MOVE_LISTED=false BUG=4
check bug-pop-unseen   store "sealed record and hidden entry wait for the flush" no $look BUG=5
check bug-stash-search store "lookup misses a live order" no $look BUG=6
check bug-drain-unseen store "lookup finds every live order exactly once" no $look BUG=7
check bug-no-give      store "stalled message is taken" yes $give SNAPSHOT=false BUG=8
check bug-drain-held   store "stalled message is taken" yes $drain BUG=9
check bug-give-seal    store "joiner book differs" no $give BUG=10
check bug-no-round     store "stalled message is taken" yes $drain BUG=11
check bug-give-late    store "every order is found exactly once or held by its message" no $give BUG=12

window="FLUSH=false NLOOK=2 KEEP=true"
check bug-no-mark      pipeline "execute uses a value that differs from the store" no $window BUG=1
check bug-early-reread pipeline "execute uses a value that differs from the store" no $window BUG=2
check bug-alloc-unmarked pipeline "execute uses a value that differs from the store" no $window BUG=3
check bug-no-hold      pipeline "every codeword is good" no $window BUG=4
check bug-forward      pipeline "execute uses a value that differs from the store" no $window BUG=5
check bug-patch-behind pipeline deadlock no $window BUG=6
check bug-ends-from-links pipeline "link patch to a slot that holds no listed entry" no BUG=7
check cover-one-key    pipeline "not hit" no $window NKEY=1
check bug-no-lane      pipeline deadlock no $stall BUG=8
check bug-head-unmarked pipeline "execute uses a value that differs from the store" no BUG=9

cat "$results"
exit $status
