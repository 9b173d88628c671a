#!/bin/sh
# Usage: run.sh MODEL NAME EXPECTED [SWITCH=VALUE ...]
# EXPECTED is "pass", or a grep pattern for the assertion message that the run must report.
set -eu

model=$1
name=$2
expected=$3
shift 3
build=${MODEL_BUILD:-build/model}
mkdir -p "$build"

# VARIANT SOURCE
source="$build/$name.m"
cp "$model" "$source"
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $key: " "$source"; then
    echo "FAIL $name: no constant $key in $model"
    exit 1
  fi
  sed -i "s/^  $key: [A-Za-z0-9_]*;/  $key: $value;/" "$source"
done

# GENERATE AND COMPILE
rumur --threads 2 --deadlock-detection off --colour off --pack-state off \
  --set-capacity 268435456 --output "$build/$name.c" "$source"
gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# RUN
status=0
start=$(date +%s)
timeout 300 "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)

if [ "$status" -eq 124 ]; then
  verdict="FAIL (time-out after 300 s)"
elif [ "$expected" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    verdict="PASS (no error)"
  else
    verdict="FAIL (unexpected error, see $build/$name.log)"
  fi
elif [ "$status" -ne 0 ] && grep -q "error(s) found" "$build/$name.log" \
     && grep -q "$expected" "$build/$name.log"; then
  found=$(sed -n 's/.*failed: [^ ]*: //p' "$build/$name.log" | head -n 1)
  [ -n "$found" ] || found=$expected
  verdict="PASS (counterexample: $found)"
else
  verdict="FAIL (expected counterexample not found: $expected)"
fi

line=$(printf '%-40s %10s states %5s s  %s' "$name" "${states:-?}" "$seconds" "$verdict")
echo "$line"
echo "$line" >> "$build/summary.txt"
case $verdict in
  PASS*) exit 0 ;;
  *) exit 1 ;;
esac
