#!/bin/bash
# Build and run the protocol models; see model/README.rst
set -e

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_OUT:-$here/../build/model}
threads=4
limit=300

if ! command -v rumur > /dev/null; then
  echo "model: rumur is not installed (Debian package rumur)" >&2
  exit 1
fi
mkdir -p "$out"
failures=0

# check NAME MODEL DEADLOCK EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or a text that the failure message must contain
check() {
  local name=$1 model=$2 deadlock=$3 expect=$4
  shift 4
  local src=$out/$name.m log=$out/$name.log status=0 verdict

  cp "$here/$model.m" "$src"
  for setting in "$@"; do
    local key=${setting%%=*} value=${setting#*=}
    if ! grep -q "^  $key: " "$src"; then
      echo "$name: $model.m has no constant $key" >&2
      return 1
    fi
    sed -i "s/^  $key: .*;/  $key: $value;/" "$src"
  done

  rumur --quiet --threads $threads --deadlock-detection "$deadlock" \
    --output "$out/$name.c" "$src"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  local start=$SECONDS
  timeout $limit "$out/$name" > "$log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | awk '{print $1}')
  local message
  message=$(grep -E -A2 'error trace for the error' "$log" | tail -1 | sed 's/^[[:space:]]*//')
  # a cover that no state reached fails the run without a trace
  if [ -z "$message" ]; then
    message=$(grep -E '^[[:space:]]*cover .* not hit' "$log" | head -1 | sed 's/^[[:space:]]*//')
  fi

  if [ $status -eq 124 ]; then
    verdict="FAIL (no result within $limit s)"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ $status -eq 0 ]; then
      verdict="pass"
    else
      verdict="FAIL ($message)"
      failures=$((failures + 1))
    fi
  elif [ $status -ne 0 ] && [[ "$message" == *"$expect"* ]]; then
    verdict="fails as intended ($message)"
  else
    verdict="FAIL (expected: $expect; got status $status $message)"
    failures=$((failures + 1))
  fi
  printf '%-28s %10s states %4d s  %s\n' "$name" "${states:-?}" "$seconds" "$verdict"
}

# message model, three budgets
check messages_errors        dpe_messages stuck pass
check messages_invalidations dpe_messages stuck pass TOTAL=3 MAXINV=2 MAXERR=0
check messages_programming   dpe_messages stuck pass MAXERR=0 MAXPROG=1

# pipeline model
check pipeline               dpe_pipeline stuttering pass

# each checker fails on a broken rule
check broken_stale_translation dpe_messages stuck "window holds a retired translation" BREAK_STALE=true
check broken_tag_release       dpe_messages stuck "beat for a tag with no read" BREAK_TAG=true
check broken_queue_depth       dpe_messages stuck "deadlock" TOTAL=3 MAXINV=2 MAXERR=0 IQDEPTH=1
check broken_in_flight_mask    dpe_pipeline stuttering "picked twice" MASK_IN_FLIGHT=false
check broken_fill_wakeup       dpe_pipeline stuttering "stranded" FILL_WAKES=false
check broken_pick_reservation  dpe_pipeline stuttering "deadlock" RESERVE_AT_PICK=false
check broken_walk_go_back      dpe_pipeline stuttering "window holds an invalidated translation" WALK_GOES_BACK=false

if [ $failures -ne 0 ]; then
  echo "model: $failures check(s) failed, logs in $out" >&2
  exit 1
fi
echo "model: all checks as expected, logs in $out"
