#!/usr/bin/env bash
# ============================================================================
# run_models.sh -- build and run the re-copy protocol models
# ============================================================================
#
# Usage: model/run_models.sh [models|mutants|all|large]   (default all)

set -u
cd "$(dirname "$0")/.."

what=${1:-all}
case $what in
  all|models|mutants|large) ;;
  *) echo "run_models: unknown set $what" >&2; exit 2 ;;
esac

threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-600}
out=build/model
mkdir -p "$out"
summary=$out/summary-$what.txt
: > "$summary"
passed=0
failed=0

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_models: $tool not found (Debian package rumur, gcc, coreutils)" >&2
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# run NAME MODEL EXPECT [CONST=VALUE ...]
# EXPECT is "pass" or the text of the property that must fail.
run() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source=$out/$name.m
  cp "model/$model.m" "$source"
  for setting in "$@"; do
    local const=${setting%%=*} value=${setting#*=}
    if ! grep -q "^  $const: *[0-9]*;" "$source"; then
      echo "run_models: $model has no constant $const" >&2
      failed=$((failed + 1))
      return
    fi
    sed -i "s/^\(  $const: *\)[0-9]*;/\1$value;/" "$source"
  done

  local log=$out/$name.log
  local start=$SECONDS
  if ! rumur --threads "$threads" --pack-state off --deadlock-detection stuck \
         --colour off --output "$out/$name.c" "$source" > "$log" 2>&1 ||
     ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >> "$log" 2>&1; then
    echo "FAIL  $name  (generation or build, see $log)" | tee -a "$summary"
    failed=$((failed + 1))
    return
  fi
  timeout "$limit" "$out/$name" >> "$log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | awk '{print $1}')

  local verdict=FAIL note
  if [ "$status" -eq 124 ]; then
    note="timed out after ${limit} s"
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      verdict=PASS
      note="no error"
    else
      note="error: $(grep -m1 -A2 'error trace for' "$log" | tail -1 | sed 's/^[[:space:]]*//')"
    fi
  else
    if [ "$status" -ne 0 ] && grep -qF "$expect" "$log"; then
      verdict=PASS
      note="failed as intended: $expect"
    else
      note="expected failure \"$expect\" not seen"
    fi
  fi
  printf '%-5s %-24s %10s states %5d s  %s\n' "$verdict" "$name" "${states:-?}" "$seconds" "$note" | tee -a "$summary"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# ============================================================================
# Models
# ============================================================================

if [ "$what" = all ] || [ "$what" = models ]; then
  run messages           recopy_messages pass
  run messages_flush     recopy_messages pass WRITES=2 FLUSHES=1
  run pipeline           slot_pipeline   pass
fi

# Larger message model, about six minutes, so kept out of the default set
if [ "$what" = large ]; then
  run messages_large     recopy_messages pass OUT_DEPTH=3 FLUSHES=1
fi

# ============================================================================
# Broken variants
# ============================================================================

data="data:"
order="order:"
owner="ownership:"
unexpected="unexpected:"
deadlock="deadlock"
small="WRITES=2 FLUSHES=1"

if [ "$what" = all ] || [ "$what" = mutants ]; then
  run messages_no_first_guard    recopy_messages "$data"       $small MUTANT=1
  run messages_mark_buffered     recopy_messages "$data"       $small MUTANT=2
  run messages_mark_no_restart   recopy_messages "$data"       $small MUTANT=3
  run messages_abort_undrained   recopy_messages "$owner"      $small MUTANT=4
  run messages_grant_writeback   recopy_messages "$data"       $small MUTANT=5
  run messages_flush_no_abort    recopy_messages "$data"       $small MUTANT=6
  run messages_abort_unanswered  recopy_messages "$unexpected" $small MUTANT=7
  run messages_done_unaccepted   recopy_messages "$owner"      $small MUTANT=8
  run messages_done_marked       recopy_messages "$data"       $small MUTANT=9
  run messages_notice_ahead      recopy_messages "$order"      $small MUTANT=10
  run messages_abort_stuck       recopy_messages "$deadlock"   $small MUTANT=11

  run pipeline_guard_short       slot_pipeline   "$data"       GUARD=1
  run pipeline_no_cancel         slot_pipeline   "$data"       MUTANT=2
  run pipeline_no_mask           slot_pipeline   "$order"      MUTANT=3
  run pipeline_mark_no_restart   slot_pipeline   "$data"       MUTANT=4
  run pipeline_clear_wins        slot_pipeline   "$data"       MARK_LIMIT=2 MUTANT=5
  run pipeline_abort_stuck       slot_pipeline   "$deadlock"   MUTANT=6
  run pipeline_abort_undrained   slot_pipeline   "$owner"      MUTANT=7
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
