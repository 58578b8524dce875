#!/bin/bash
# Rate workloads of the bench over many seeds
# Usage: tests/rate/seeds.sh BENCH LOGS [FIRST_SEED] [SEEDS] [JOBS]
bench=$1
logs=$2
first=${3:-15}
count=${4:-24}
jobs=${5:-4}
bound=2.001

if [ ! -x "$bench" ]; then
  echo "FAIL: no bench binary at $bench"
  exit 1
fi
rm -rf "$logs"
mkdir -p "$logs"

# Each run joins the two workloads, as the sign-off bench does, so the random one runs with the next seed.
# A run that hangs is stopped after 300 seconds and fails.
seq "$first" $((first + count - 1)) | xargs -P "$jobs" -I SEED sh -c \
  'timeout 300 "$1" +verilator+seed+1 +test=rate_rising+rate_random +seed=SEED +period_ns=0.943 > "$2/SEED.log" 2>&1; echo $? > "$2/SEED.status"' \
  run "$bench" "$logs"

failed=0
for seed in $(seq "$first" $((first + count - 1))); do
  log=$logs/$seed.log
  status=$(cat "$logs/$seed.status" 2>/dev/null)
  verdict=pass
  if [ "$status" != 0 ]; then
    verdict="run ended with status ${status:-unknown}"
  elif grep -q -e '%Error' -e 'Assertion failed' "$log" || ! grep -q -e '^BENCH PASS$' -e '^BENCH FAIL: [0-9]* errors$' "$log"; then
    verdict="run failed"
  elif grep '^BENCH FAIL' "$log" | grep -v -q -e 'above the bound of 2.001$' -e '^BENCH FAIL: [0-9]* errors$'; then
    verdict="run failed on another check"
  fi
  for workload in rising random; do
    own_seed=$seed
    [ $workload = random ] && own_seed=$((seed + 1))
    rate=$(sed -n "s/^RATE $workload [0-9.]* cycles per distance, \([0-9.]*\) without .*/\1/p" "$log")
    counts=$(sed -n "s/^RATE $workload \([0-9]*\) cycles with a return refused, \([0-9]*\) of them .*, \([0-9]*\) cycles with no return due$/\1 \2 \3/p" "$log")
    line="seed $own_seed $workload"
    if [ -z "$rate" ] || [ -z "$counts" ]; then
      echo "$line: no rate line: FAIL ($verdict)"
      failed=$((failed + 1))
      continue
    fi
    set -- $counts
    line="$line: $rate cycles per distance without the query beats, $1 cycles refused, $2 with another lane's row due, $3 with no return due"
    if awk -v rate="$rate" -v bound=$bound 'BEGIN { exit !(rate > bound) }'; then
      echo "$line: FAIL, above $bound"
      failed=$((failed + 1))
    elif [ "$verdict" != pass ]; then
      echo "$line: FAIL, $verdict"
      failed=$((failed + 1))
    else
      echo "$line: pass"
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "FAIL: $failed of $((2 * count)) rate workloads failed (logs in $logs)"
  exit 1
fi
echo "All $((2 * count)) rate workloads at or below $bound cycles per distance"
