#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build="$root/build/murphi"
threads=${MODEL_THREADS:-2}
limit=${MODEL_SECONDS:-300}
seeded=0
if [ "${1:-}" = "--seeded" ]; then
  seeded=1
  shift
fi
models=("$@")
if [ ${#models[@]} -eq 0 ]; then
  models=("$here"/crx_messages.m "$here"/crx_pipeline.m)
fi

command -v rumur >/dev/null || { echo "rumur not found (apt package rumur)"; exit 2; }
mkdir -p "$build"
status=0

for model in "${models[@]}"; do
  name=$(basename "$model" .m)
  source="$model"

  # the seeded copy compares raw ring indices across lanes and must fail
  if [ $seeded -eq 1 ]; then
    name="${name}_seeded"
    source="$build/$name.m"
    sed 's/^  SEEDED_FAULT: 0;/  SEEDED_FAULT: 1;/' "$model" > "$source"
    grep -q '^  SEEDED_FAULT: 1;' "$source" || { echo "$name: no SEEDED_FAULT constant"; status=1; continue; }
  fi

  rumur --threads "$threads" --deadlock-detection stuck --colour off --output "$build/$name.c" "$source" || { status=1; continue; }
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || { status=1; continue; }

  start=$(date +%s)
  ( ulimit -v 8000000; timeout "$limit" stdbuf -oL "$build/$name" ) > "$build/$name.log" 2>&1
  result=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1)

  if [ $result -eq 124 ]; then
    echo "$name: FAIL, still running after $limit s"
    status=1
  elif [ $seeded -eq 1 ]; then
    if [ $result -ne 0 ] && grep -q 'error trace' "$build/$name.log"; then
      echo "$name: seeded fault found ($states, $seconds s)"
    else
      echo "$name: FAIL, seeded fault not found ($states, $seconds s)"
      status=1
    fi
  elif [ $result -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "$name: pass ($states, $seconds s)"
  else
    echo "$name: FAIL, see $build/$name.log"
    grep -A2 'error trace for' "$build/$name.log" | tail -1
    status=1
  fi
done

exit $status
