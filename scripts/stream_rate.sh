#!/usr/bin/env bash
# ============================================================================
# stream_rate.sh
# Streaming-miss rate of the bench over several seeds
# ============================================================================

set -eo pipefail
cd "$(dirname "$0")/.."

WORK=${STREAM_RATE_DIR:-build/stream_rate}
JOBS=${STREAM_RATE_JOBS:-3}
SEEDS=${STREAM_RATE_SEEDS:-8}
BENCH=${STREAM_RATE_BENCH:-}
PERIOD_NS=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

mkdir -p "$WORK"
rm -f "$WORK"/seed_*.log

if [ -z "$BENCH" ]; then
    bash scripts/bench_build.sh "$WORK" "$JOBS"
    BENCH=$WORK/obj/bench
fi

# The test fails each seed below the rates that it states.
seq 1 "$SEEDS" | xargs -P "$JOBS" -I{} sh -c \
    "'$BENCH' +test=stream_rate +seed={} +period_ns=$PERIOD_NS > '$WORK/seed_{}.log' 2>&1 || true"

failed=0
for seed in $(seq 1 "$SEEDS"); do
    log=$WORK/seed_$seed.log
    figure=$(grep -h '^stream_rate:' "$log" || echo "stream_rate: no figure")
    if grep -q '^BENCH PASS' "$log"; then
        echo "seed $seed pass ${figure#stream_rate: }"
    else
        echo "seed $seed FAIL ${figure#stream_rate: }"
        failed=$((failed + 1))
    fi
done
if [ "$failed" -gt 0 ]; then
    echo "FAIL: $failed of $SEEDS seeds of the streaming-miss test failed"
    exit 1
fi
echo "PASS: $SEEDS seeds of the streaming-miss test"
