#!/bin/bash
# Protocol model run

set -u -o pipefail

model=$(cd "$(dirname "$1")" 2> /dev/null && pwd)/$(basename "$1")
variant=$2
# The expected result is pass, or the property that the failure must name.
expect=$3
outdir=$4
threads=$5
limit=${MODEL_TIME_LIMIT:-300}
here=$(cd "$(dirname "$0")" && pwd)

name=$(basename "$model" .m)
if [ "$variant" != FIXED ]; then
  name=$name.$(echo "$variant" | tr 'A-Z' 'a-z')
fi

# check the tools
for tool in rumur gcc timeout python3; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL $name: $tool not found"
    exit 1
  fi
done
if [ ! -f "$model" ]; then
  echo "FAIL $name: $model not found"
  exit 1
fi

mkdir -p "$outdir"
cd "$outdir" || exit 1
rm -f $name.m $name.c $name $name.log

# select the variant
cp "$model" $name.m
if [ "$variant" != FIXED ]; then
  number=$(sed -n "s/^  $variant : \([0-9][0-9]*\);/\1/p" $name.m)
  if [ -z "$number" ]; then
    echo "FAIL $name: no variant $variant in $model"
    exit 1
  fi
  sed -i "s/^  VARIANT : 0;/  VARIANT : $number;/" $name.m
  if ! grep -q "^  VARIANT : $number;" $name.m; then
    echo "FAIL $name: VARIANT not set"
    exit 1
  fi
fi

# generate and compile the verifier
echo "model $name: generating"
if ! rumur --threads $threads --output $name.c $name.m > $name.rumur.log 2>&1; then
  cat $name.rumur.log
  echo "FAIL $name: rumur"
  exit 1
fi
if ! gcc -std=c11 -O2 -mcx16 -o $name $name.c -lpthread > $name.gcc.log 2>&1; then
  tail -20 $name.gcc.log
  echo "FAIL $name: compile"
  exit 1
fi

# explore the states
echo "model $name: exploring with $threads threads, limit ${limit} s"
start=$(date +%s)
timeout $limit ./$name > $name.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -eq 124 ]; then
  echo "FAIL $name: no result within $limit s"
  exit 1
fi
summary=$(grep -E "^[[:space:]]+[0-9]+ states, [0-9]+ rules fired" $name.log | tail -1 | sed 's/^[[:space:]]*//')
failure=$(grep -A2 "error trace for the error" $name.log | sed -n '3p' | sed 's/^[[:space:]]*//')

# judge the result
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" $name.log && [ -n "$summary" ]; then
    echo "PASS $name: $summary (${seconds} s)"
    exit 0
  fi
  echo "FAIL $name: ${failure:-verifier exit $status}"
  python3 "$here/trace.py" $name.log
  exit 1
fi
# Match the property prefix, or the verifier's own deadlock line
if [ $status -eq 1 ] && [[ "$failure" == *"$expect:"* || "$failure" == "$expect" ]]; then
  echo "PASS $name fails as expected: $failure (${summary}, ${seconds} s)"
  python3 "$here/trace.py" $name.log | sed 's/^/  /'
  exit 0
fi
echo "FAIL $name: expected a failure with '$expect', got: ${failure:-verifier exit $status}"
exit 1
