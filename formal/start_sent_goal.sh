#!/bin/sh
cell=${1#start_sent_unit/}
name=goal_$(printf '%s' "$cell" | tr -c 'A-Za-z0-9_' '_')

# the target takes the helpers from its own cycle, every helper takes the others from the cycle before
helper=''
if [ "$cell" = first_kept ]; then
  helper='# '
fi

# the installed yices can pass a false property on wide sums, so a goal counts only where z3 agrees
verdict=pass
times=''
for solver in yices z3; do
  run=${name}_$solver
  sed -e "s|@GOAL@|$cell|" -e "s|@HELPER@|$helper|" -e "s|@ENGINE@|smtbmc $solver|" start_sent.sby > $run.sby
  sby -f $run.sby > $run.log 2>&1
  # a name that selects nothing would leave no assertion and pass
  asserts=$(grep -c 'yosys-smt2-assert ' $run/model/design_smt2.smt2)
  if [ "$asserts" = 1 ] && grep -q 'DONE (PASS' $run.log; then
    rm -rf $run
    times="$times $solver $(grep -o 'Elapsed clock time.*(\([0-9]*\))' $run.log | grep -o '([0-9]*)$')"
  else
    verdict=FAIL
    times="$times $solver: $(tail -n 1 $run.log)"
  fi
done
echo "$cell $verdict$times"
