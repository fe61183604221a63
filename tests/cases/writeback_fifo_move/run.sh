#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  Proves the writeback FIFO's paired move unreachable
# -----------------------------------------------------------------------------
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/writeback_fifo_move}
mkdir -p "$out"

status=0
while IFS='|' read -r task expected; do
  (cd "$here" && timeout 1800 sby -f -d "$out/$task" move.sby "$task") > "$out/$task.log" 2>&1
  if grep -q -F -- "$expected" "$out/$task.log"; then
    echo "ok    $task: $expected"
  else
    echo "FAIL  $task: expected \"$expected\", see $out/$task.log"
    status=1
  fi
done <<'TASKS'
paced|DONE (PASS
unpaced|Assert failed in move_env: no_pair_move
TASKS
exit $status
