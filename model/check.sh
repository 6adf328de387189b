#!/usr/bin/env bash
# Ordering model runs
set -euo pipefail

work=${1:?usage: model/check.sh WORK_DIR}
models=$(dirname "$0")
mkdir -p "$work"

for tool in rumur gcc; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (apt package rumur, and gcc)" >&2
    exit 1
  fi
done

# run name, model, deadlock mode, then the constants the run sets
runs=(
  "lsu_messages_data lsu_messages stuck CHECK_DATA=true"
  "lsu_messages_control lsu_messages stuck CHECK_DATA=false"
  "lsu_messages_one_slot lsu_messages stuck CHECK_DATA=false LB_DEPTH=1"
  "lsu_pipeline_data lsu_pipeline stuttering CHECK_DATA=true"
  "lsu_pipeline_control lsu_pipeline stuttering CHECK_DATA=false"
)

failed=0
for run in "${runs[@]}"; do
  read -r name model deadlock settings <<< "$run"
  source="$work/$name.m"

  # set the run's constants, and stop if the model lacks one
  cp "$models/$model.m" "$source"
  for setting in $settings; do
    constant=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
    if ! grep -q "^  $constant: $value;" "$source"; then
      echo "model: $model.m has no constant $constant" >&2
      exit 1
    fi
  done

  echo "model: $name: generating and compiling"
  rumur --quiet --deadlock-detection "$deadlock" --output "$work/$name.c" "$source"
  gcc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread

  echo "model: $name: running"
  start=$(date +%s)
  set +e
  "$work/$name" > "$work/$name.log" 2>&1
  status=$?
  set -e
  seconds=$(( $(date +%s) - start ))

  # take the verdict from the summary, never from the exit status alone
  explored=$(grep -E '^\s+[0-9]+ states, [0-9]+ rules fired' "$work/$name.log" | tail -1 | awk '{print $1}')
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$work/$name.log" && [ -n "$explored" ]; then
    echo "model: $name: passed, $explored states in $seconds s"
  else
    echo "model: $name: FAILED (exit $status after $seconds s), see $work/$name.log" >&2
    grep -E 'failed|error|not hit|deadlock' "$work/$name.log" | grep -v '^\s*thread' | head -5 >&2 || true
    failed=1
  fi
done

exit $failed
