#!/usr/bin/env bash
# ============================================================================
# node_rate.sh
# Node rate of the workload averaged over many pools
# ============================================================================

set -eo pipefail
cd "$(dirname "$0")/.."

# Single pools of 40,000 cycles spread from about 112 to 133 per kcycle, so
# 200 of them are needed for a standard error near 0.25.
WORK=${NODE_RATE_DIR:-build/node_rate}
JOBS=${NODE_RATE_JOBS:-3}
FIRST_SEED=${NODE_RATE_FIRST_SEED:-1}
POOLS=${NODE_RATE_POOLS:-200}
SETTLE_CYCLES=${NODE_RATE_SETTLE:-3000}
COUNT_CYCLES=${NODE_RATE_COUNT:-40000}
LIMIT=${NODE_RATE_LIMIT:-127}
BENCH=${NODE_RATE_BENCH:-}
FIGURE=${NODE_RATE_FIGURE:-$WORK/node_rate.figure}
PERIOD_NS=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

mkdir -p "$WORK" "$(dirname "$FIGURE")"
rm -f "$WORK"/seed_*.log "$FIGURE"

# ----------------------------------------------------------------------------
# Bench build
# ----------------------------------------------------------------------------

if [ -z "$BENCH" ]; then
    bash scripts/bench_build.sh "$WORK" "$JOBS"
    BENCH=$WORK/obj/bench
fi
echo "bench $BENCH"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

start=$(date +%s)
seq "$FIRST_SEED" $((FIRST_SEED + POOLS - 1)) | xargs -P "$JOBS" -I{} sh -c \
    "'$BENCH' +test=workload +seed={} +settle_cycles=$SETTLE_CYCLES +count_cycles=$COUNT_CYCLES \
     +period_ns=$PERIOD_NS > '$WORK/seed_{}.log' 2>&1 || true"
echo "$POOLS pools in $(( $(date +%s) - start )) s, $JOBS at a time"

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

for seed in $(seq "$FIRST_SEED" $((FIRST_SEED + POOLS - 1))); do
    log=$WORK/seed_$seed.log
    pass=$(grep -c '^BENCH PASS' "$log" || true)
    count=$(awk '/^nodes fetched and written back/ { print $6, $8 }' "$log")
    echo "$seed ${pass:-0} ${count:-none none}"
done | awk -v limit="$LIMIT" -v count_cycles="$COUNT_CYCLES" -v figure="$FIGURE" '
    function figure_line(value, verdict) {
        printf "%-24s %-30s %-16s %s\n", "node_rate", value, "min " limit, verdict > figure
    }

    BEGIN { printf "%-6s %-10s %s\n", "pool", "per kcycle", "run" }

    {
        run = ($2 == 1) ? "pass" : "FAIL"
        if (run != "pass") failed++
        if ($3 == "none" || $4 != count_cycles) {
            printf "%-6s %-10s %s\n", $1, "missing", run
            missing++
            next
        }
        rate = $3 * 1000 / $4
        printf "%-6s %-10.2f %s\n", $1, rate, run
        n++
        sum += rate
        squares += rate * rate
    }

    END {
        value = "no mean"
        if (n > 1) {
            mean = sum / n
            error = sqrt((squares - n * mean * mean) / (n - 1) / n)
            value = sprintf("%.2f per kcycle, error %.2f", mean, error)
            printf "node rate %.2f per kcycle, standard error %.2f, over %d pools of %d cycles\n",
                   mean, error, n, count_cycles
        }
        if (failed + missing > 0 || n < 2) {
            printf "FAIL: %d runs failed and %d figures missing\n", failed, missing
            figure_line(value, "FAIL")
            exit 1
        }
        if (mean < limit) {
            printf "FAIL: node rate %.2f per kcycle below %d\n", mean, limit
            figure_line(value, "FAIL")
            exit 1
        }
        printf "PASS: node rate at least %d per kcycle\n", limit
        figure_line(value, "PASS")
    }'
