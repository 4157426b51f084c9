#!/bin/sh
# usage: formal/run_models.sh BUILD_DIR
set -eu

if [ $# -ne 1 ]; then
  echo "usage: $0 BUILD_DIR" >&2
  exit 2
fi
build=$1
source_dir=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$build"

status=0
for model in cache_messages tag_stage; do
  log="$build/$model.log"
  rumur --threads 4 --deadlock-detection stuck --output "$build/$model.c" "$source_dir/$model.m"
  cc -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread
  if timeout 300 "$build/$model" > "$log" 2>&1 && grep -q "No error found" "$log"; then
    echo "$model: PASS, $(grep -E 'states, .* rules fired' "$log" | sed 's/^[[:space:]]*//')"
  else
    echo "$model: FAIL, see $log"
    status=1
  fi
done
exit $status
