#!/bin/sh
# ============================================================================
# run.sh : generate, compile and check the Murphi models
# ============================================================================
set -u

cd "$(dirname "$0")/../.." || exit 1
source_dir=model/murphi
work_dir=build/murphi
mkdir -p "$work_dir" || exit 1

# Tools
for tool in rumur gcc timeout nproc; do
  command -v "$tool" >/dev/null 2>&1 || { echo "model: $tool not found"; exit 1; }
done
threads=$(nproc)
limit=300
echo "$(rumur --version), $threads threads, $limit s per run"

failed=0
summary="$work_dir/summary.txt"
printf '%-24s %12s %14s %8s  %s\n' run states rules seconds result > "$summary"

# One run: base model, then constants to override as NAME=VALUE
check() {
  name=$1
  base=$2
  shift 2
  model="$work_dir/$name.m"
  log="$work_dir/$name.log"
  result=pass

  cp "$source_dir/$base" "$model"
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant *: [0-9]*;" "$model"; then
      echo "model: $name: no constant $constant in $base"
      result=error
    fi
    sed -i "s/^\(  $constant *: \)[0-9]*;/\1$value;/" "$model"
  done

  if [ $result = pass ]; then
    rumur --quiet --threads "$threads" --output "$work_dir/$name.c" "$model" \
      && gcc -O2 -mcx16 -o "$work_dir/$name" "$work_dir/$name.c" -lpthread \
      || result=error
  fi

  states=-
  rules=-
  seconds=-
  if [ $result = pass ]; then
    timeout "$limit" "$work_dir/$name" > "$log" 2>&1
    status=$?
    counts=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$' "$log" | tail -n 1)
    if [ -n "$counts" ]; then
      states=$(echo "$counts" | awk '{print $1}')
      rules=$(echo "$counts" | awk '{print $3}')
      seconds=$(echo "$counts" | awk '{print $7}' | tr -d 's.')
    fi
    if [ $status -eq 124 ]; then
      result=timeout
    elif [ $status -ne 0 ] || ! grep -q 'No error found' "$log" || [ -z "$counts" ]; then
      result=fail
    fi
  fi

  printf '%-24s %12s %14s %8s  %s\n' "$name" "$states" "$rules" "$seconds" "$result" >> "$summary"
  if [ $result != pass ]; then
    echo "model: $name: $result, see $log"
    failed=1
  fi
}

# Host link
check hostlink            hostlink.m
check hostlink_soc_resets hostlink.m DEVICE_RESETS=1 SOC_RESETS=2
check hostlink_both_ways  hostlink.m DEVICE_WRITES=1 SOC_WRITES=1 DEVICE_RESETS=0 SOC_RESETS=0 RX_SLOTS=1
check hostlink_retrain    hostlink.m DEVICE_WRITES=3 DEVICE_RESETS=0 SOC_RESETS=0 REPLAY_LIMIT=4 LINK_DROPS=2

# Context pipeline
check ctx_pipeline        ctx_pipeline.m
check ctx_pipeline_miss1  ctx_pipeline.m MISS_DEPTH=1

cat "$summary"
exit $failed
