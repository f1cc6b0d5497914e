# Step runner shared by the CI and sign-off scripts: every step runs, and
# finish prints the count and fails if any step failed.
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    echo "=== $name: passed"
    passed=$((passed + 1))
  else
    echo "=== $name: FAILED"
    failed=$((failed + 1))
    failures="$failures $name"
  fi
}

finish() {
  [ -n "$failures" ] && echo "failed steps:$failures"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
