#!/bin/sh
# Build one Murphi model with rumur, run it and check its outcome.
# Usage: check.sh NAME SOURCE EXPECTED [CONSTANT=VALUE ...]
# EXPECTED is "pass", or the text of the property that must fail.

set -u
name=$1
source=$2
expected=$3
shift 3
out=${MODEL_DIR:-build/model}
threads=${MODEL_THREADS:-4}
mkdir -p "$out"

# constants of this run
model=$out/$name.m
cp "$source" "$model"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$model"; then
    echo "$name: $source has no constant $constant"
    exit 1
  fi
  sed -i "s/^  $constant: .*/  $constant: $value;/" "$model"
done

rumur --threads "$threads" --deadlock-detection off --output "$out/$name.c" "$model" || exit 1
cc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || exit 1

# A run past five minutes counts as a failure.
start=$(date +%s)
timeout 300 "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)

if [ "$expected" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    result="passes"
  else
    result="FAILS"
  fi
elif [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && grep -qF "$expected" "$out/$name.log"; then
  result="fails as required"
else
  result="DOES NOT FAIL"
fi

printf '%-40s %-18s %10s states %4s s\n' "$name" "$result" "${states:-no}" "$seconds" | tee -a "$out/summary.txt"
case $result in
  passes|"fails as required") exit 0 ;;
  *) echo "$name: see $out/$name.log"; exit 1 ;;
esac
