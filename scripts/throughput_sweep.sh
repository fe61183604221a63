#!/bin/sh
# -----------------------------------------------------------------------------
# throughput_sweep.sh  Throughput table sweep of bench test line_rate
# -----------------------------------------------------------------------------
# Usage: scripts/throughput_sweep.sh BENCH OUT
# Runs one bench job for each request order, queue count and queue set, and
# prints the lowest figures of each table row with the load that gave them.
set -u

bench=${1:-}
out=${2:-}
queues=${THROUGHPUT_QUEUES:-16 32 64 128 256}
orders=${THROUGHPUT_ORDERS:-oldest aged}
sets=${THROUGHPUT_SETS:-16}
jobs=${THROUGHPUT_JOBS:-3}
args=${THROUGHPUT_ARGS:-+line_window=20000 +line_request_shift=300 +line_request_step=100 +line_start_shift=300}

fail() {
  echo "THROUGHPUT FAIL: $*"
  exit 1
}

[ -n "$bench" ] && [ -n "$out" ] || fail "usage: $0 BENCH OUT"
[ -x "$bench" ] || fail "no bench binary at $bench"
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/line-*.log "$out"/table.txt

# Jobs
list=""
for order in $orders; do
  for n in $queues; do
    k=0
    while [ "$k" -le "$sets" ]; do
      list="$list$order $n $k
"
      k=$((k + 1))
    done
  done
done
started=$(date +%s)
printf '%s' "$list" | xargs -P "$jobs" -n 3 sh -c \
  '"$0" +verilator+seed+1 +test=line_rate +line_order=$1 +line_queues=$2 +line_set=$3 '"$args"' +period_ns=1.176 \
     > "'"$out"'/line-$1-$2-$3.log" 2>&1' "$bench"
ended=$(date +%s)

# Verdict of each job
status=0
passed=0
count=0
for job in $(printf '%s' "$list" | tr ' ' '-'); do
  log="$out/line-$job.log"
  count=$((count + 1))
  if [ ! -f "$log" ]; then
    echo "$job: no log"
    status=1
    continue
  fi
  last=$(grep -v '^- \|^$' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ]; then
    passed=$((passed + 1))
  else
    status=1
    grep '^error' "$log" | sort -u | sed "s/^/$job: /"
    [ -n "$(grep -m1 '^error' "$log")" ] || echo "$job: $(grep -m1 'BENCH FAIL\|%Error' "$log" || echo 'no verdict')"
  fi
done

# Lowest of each row
cat "$out"/line-*.log 2> /dev/null | grep '^line load ' | awk '
  {
    row = $5 " " $4
    window = $12 + 0
    deq = $14 + 0
    pf = $18 + 0
    wb = $22 + 0
    load = "set " $7 " " $8 " request " $10
    loads[row]++
    windows[row] = window
    if (!(row in low_deq) || deq < low_deq[row]) { low_deq[row] = deq; at_deq[row] = load " window " ($16 + 0) }
    if (!(row in low_pf) || pf < low_pf[row]) { low_pf[row] = pf; at_pf[row] = load " window " ($20 + 0) }
    if (!(row in low_wb) || wb < low_wb[row]) { low_wb[row] = wb; at_wb[row] = load " window " ($24 + 0) }
  }
  END {
    for (row in loads) {
      w = windows[row]
      printf "row %s: %d loads, dequeue %d (%.3f) at %s, prefetch %d (%.3f) at %s, writeback %d (%.3f) at %s\n",
        row, loads[row], low_deq[row], int(low_deq[row] * 1000 / w) / 1000, at_deq[row],
        low_pf[row], int(low_pf[row] * 1000 / w) / 1000, at_pf[row],
        low_wb[row], int(low_wb[row] * 1000 / w) / 1000, at_wb[row]
    }
  }' | sort -k2,2 -k3,3n | tee "$out/table.txt"

stated=$(cat "$out"/line-*.log | grep '^error' | sort -u | grep -c 'below the stated')
floor=$(cat "$out"/line-*.log | grep '^error' | sort -u | grep -c 'below one every two cycles')
echo "$passed of $count jobs passed, $(grep -c . "$out/table.txt") rows, $((ended - started)) s at $jobs jobs"
echo "failures below the stated figures: $stated, below one block every two cycles less 4: $floor"
[ -s "$out/table.txt" ] || fail "no load lines in $out"
[ "$status" -eq 0 ] || fail "$((count - passed)) of $count jobs failed"
echo "THROUGHPUT PASS"
