#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci_step.sh
# One CI step with its log and verdict
# ----------------------------------------------------------------------

set -u

folder=$1
name=$2
shift 2

needs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  needs+=("$1")
  shift
done
shift

mkdir -p "$folder"
rm -f "$folder/$name.pass" "$folder/$name.fail"
log=$folder/$name.log
start=$(date +%s)

# A step whose inputs failed is not run, and fails too
missing=()
for step in "${needs[@]}"; do
  [ -e "$folder/$step.pass" ] || missing+=("$step")
done

if [ ${#missing[@]} -gt 0 ]; then
  echo "not run: ${missing[*]} failed" > "$log"
  verdict=FAIL
elif "$@" > "$log" 2>&1; then
  verdict=PASS
else
  verdict=FAIL
fi

if [ $verdict = PASS ]; then
  touch "$folder/$name.pass"
else
  touch "$folder/$name.fail"
fi
printf '%-4s  %-26s %5d s  %s\n' $verdict "$name" $(( $(date +%s) - start )) "$log"
