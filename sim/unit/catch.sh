# Sourced by the unit run scripts. catch_check LABEL EXPECT LOG judges a
# run that must fail: EXPECT is fail:MESSAGE, where MESSAGE (an extended
# regex) starts the failing check's own report. A time-out, another check's
# failure or a PASS line is no catch. Returns 1 when the run is not caught.
catch_check() {
  local label=$1 expect=$2 log=$3
  local catch=${expect#fail:}
  if [ "$catch" = "$expect" ] || [ -z "$catch" ]; then
    echo "FAIL $label names no check to fail"; return 1
  fi
  if grep -Eq "^([0-9]+( ps)? )?(FAIL|ERROR) (crossing [^:]*: )?$catch" "$log" && ! grep -q '^PASS ' "$log"; then
    echo "pass $label (fails on its check: $catch)"
  else
    echo "FAIL $label did not fail on its check ($catch), see $log"; return 1
  fi
}
