#!/usr/bin/env bash
# Run each CI step, report it, and count the results
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

# Run one named step and keep its log
step() {
  local name="$1"
  shift
  echo "ci: $name: $*"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name: PASS in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name: FAIL in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

for entry in "$@"; do
  step "${entry%%=*}" bash -c "${entry#*=}"
done

if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
