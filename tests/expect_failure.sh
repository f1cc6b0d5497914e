# expect_failure NAME FIGURE_PATTERN COMMAND ...
# The check must end with exit 1, a FAIL line and a figure line that matches,
# so that a check stopped for some other reason does not count as caught.
expect_failure() {
  local name=$1 figure=$2
  shift 2
  local log=$scratch/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  local verdict figure_line
  verdict=$(tail -2 "$log" | head -1)
  figure_line=$(tail -1 "$log")
  if [ "$status" -eq 1 ] && [[ "$verdict" == *": FAIL, "* ]] && echo "$figure_line" | grep -Eq "$figure"; then
    echo "PASS  $name: caught, $figure_line"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: exit $status, expected a FAIL with $figure, see $log"
    echo "      $verdict"
    echo "      $figure_line"
    failed=$((failed + 1))
  fi
}
