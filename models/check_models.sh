#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_models.sh : run both protocol models and their fault variants
# ----------------------------------------------------------------------------
set -euo pipefail

source_dir=$(cd "$(dirname "$0")" && pwd)
out=${1:-build/model}
threads=${2:-4}
time_limit=300

if ! command -v rumur >/dev/null 2>&1; then
  echo "model: rumur is not installed (Debian package rumur)" >&2
  exit 1
fi
mkdir -p "$out"

# a segment of two, where the full event ring stops the engine
small_segment=NUMBER_HOLD=1,EVENT_SLOTS=2,EVENT_MOD=4,EVENT_WINDOW=1

# model, fault switch, constants set apart from the committed values ("-" for
# none), then "pass" or the error the variant must stop on
cases=(
  "messages        0   -                    pass"
  "messages        0   NUMBER_HOLD=0        no event is posted before its fence completes"
  "messages        0   $small_segment       pass"
  "messages        1   NUMBER_HOLD=1        transfer event visible before its data"
  "messages        2   NUMBER_HOLD=1        no event is posted before its fence completes"
  "messages        3   NUMBER_HOLD=1        a busy debug tag has exactly one read in the fabric"
  "messages        4   NUMBER_HOLD=1        liveness property \"every transfer, read and tag completes\" violated"
  "messages        5   NUMBER_HOLD=1        every debug beat returns its completion credit"
  "messages        6   NUMBER_HOLD=1        DCST.ER means the event is in memory"
  "messages        7   NUMBER_HOLD=1        software wrote a Link TRB the engine owns"
  "messages        8   NUMBER_HOLD=1        DCST.ER means the event is in memory"
  "messages        9   NUMBER_HOLD=1        no unowned TRB is kept in the cache"
  "messages        10  NUMBER_HOLD=1        no unowned TRB is kept in the cache"
  "messages        11  NUMBER_HOLD=1        a fenced event that software has not read raises DCST.ER"
  "messages        12  NUMBER_HOLD=1        a fenced event that software has not read raises DCST.ER"
  "merge_pipeline  0   -                    pass"
  "merge_pipeline  1   -                    debug request in more than one slot in four"
  "merge_pipeline  2   -                    debug request taken but not placed"
  "merge_pipeline  3   -                    debug completion credits are conserved"
  "merge_pipeline  4   -                    debug request credits are conserved"
)

summary="$out/summary.txt"
printf '%-16s %-5s %-52s %-8s %12s %8s  %s\n' model fault settings result states seconds "first error" > "$summary"
misses=0

for entry in "${cases[@]}"; do
  read -r model fault settings expect <<< "$entry"
  name="${model}_fault${fault}"
  [ "$settings" = - ] || name="${name}_$(echo "$settings" | tr ',=' '__' | tr 'A-Z' 'a-z')"

  # the fault switch is the constant FAULT, 0 in the committed model
  if ! grep -q '^  FAULT  *: 0;$' "$source_dir/$model.m"; then
    echo "model: $model.m has no FAULT switch" >&2
    exit 1
  fi
  sed "s/^\(  FAULT  *: \)0;$/\1$fault;/" "$source_dir/$model.m" > "$out/$name.m"

  if [ "$settings" != - ]; then
    for setting in ${settings//,/ }; do
      constant=${setting%%=*}
      value=${setting#*=}
      if ! grep -q "^  $constant  *: [0-9]*;" "$out/$name.m"; then
        echo "model: $model.m has no constant $constant" >&2
        exit 1
      fi
      sed -i "s/^\(  $constant  *: \)[0-9]*;/\1$value;/" "$out/$name.m"
    done
  fi

  rumur --quiet --threads "$threads" --output "$out/$name.c" "$out/$name.m"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  start=$(date +%s)
  set +e
  timeout "$time_limit" "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  set -e
  seconds=$(( $(date +%s) - start ))

  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)
  first_error=$(grep -m 1 -A 2 -E 'error trace for the error|liveness property .* violated' "$out/$name.log" \
                | grep -v -E '^\s*$|error trace for the error' | head -n 1 | sed 's/^[[:space:]]*//' || true)

  if [ "$status" -eq 124 ]; then
    result=TIMEOUT
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
      result=pass
    else
      result=FAIL
    fi
  elif [ "$status" -ne 0 ] && grep -qF -- "$expect" "$out/$name.log"; then
    result=fails
  else
    result=MISS
  fi

  [ "$result" = pass ] || [ "$result" = fails ] || misses=$((misses + 1))
  printf '%-16s %-5s %-52s %-8s %12s %8s  %s\n' "$model" "$fault" "$settings" "$result" "${states:-none}" "$seconds" \
    "${first_error:--}" | tee -a "$summary"
done

echo "model: summary in $summary"
if [ "$misses" -ne 0 ]; then
  echo "model: $misses case(s) did not behave as expected" >&2
  exit 1
fi
