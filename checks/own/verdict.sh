#!/bin/sh
log=$1
key=$2
status=$3
results=$4

line=$(grep -E "^FAIL $key: " "$log" 2>/dev/null | head -1)
if [ -z "$line" ]; then
  line=$(grep -E "^PASS $key: " "$log" 2>/dev/null | tail -1)
fi
verdict=FAIL
if [ -z "$line" ]; then
  line="FAIL $key: no verdict in $log (exit status $status)"
elif [ "$status" -eq 0 ] && ! grep -qE "^FAIL $key: " "$log"; then
  verdict=PASS
else
  line="FAIL ${line#* }"
fi
if [ "$verdict" = FAIL ] && [ "$status" -ne 0 ] && ! echo "$line" | grep -q 'exit status'; then
  line="$line (exit status $status)"
fi
echo "$line"

if [ -n "$results" ]; then
  mkdir -p "$(dirname "$results")"
  touch "$results"
  grep -v "^$key " "$results" > "$results.new"
  echo "$key $verdict ${line#*: }" >> "$results.new"
  sort "$results.new" > "$results"
  rm "$results.new"
fi
[ "$verdict" = PASS ]
