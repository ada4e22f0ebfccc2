#!/bin/sh
workdir=$1
expect=$2
shift 2
log=$workdir/logfile.txt

if [ ! -f "$log" ]; then
  echo "FORMAL FAIL $workdir: no log"
  exit 1
fi

status=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$log" | tail -n 1)
elapsed=$(sed -n 's/.*summary: Elapsed clock time \[H:MM:SS (secs)\]: .* (\([0-9]*\))/\1/p' "$log" | tail -n 1)

# a run that neither proves nor gives a counterexample on a named assertion counts as failed
case $expect in
  pass)
    if [ "$status" = PASS ] && grep -q "successful proof by k-induction" "$log"; then
      echo "FORMAL PASS $workdir: proved by k-induction in ${elapsed} s"
      exit 0
    fi
    echo "FORMAL FAIL $workdir: status '${status:-none}', expected a proof"
    grep "failed assertion" "$log"
    exit 1
    ;;
  fail)
    if [ "$status" = FAIL ]; then
      for assertion in "$@"; do
        line=$(grep "summary: .*failed assertion [^ ]*\.$assertion " "$log" | head -n 1)
        if [ -n "$line" ] && ls "$workdir"/engine_*/trace*.vcd > /dev/null 2>&1; then
          echo "FORMAL PASS $workdir: counterexample as expected, ${line##*summary: }"
          exit 0
        fi
      done
    fi
    echo "FORMAL FAIL $workdir: status '${status:-none}', expected a counterexample on $*"
    grep "failed assertion" "$log"
    exit 1
    ;;
esac

echo "FORMAL FAIL $workdir: unknown expectation '$expect'"
exit 1
