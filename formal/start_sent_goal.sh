#!/bin/sh
cell=${1#start_sent_unit/}
name=goal_$(printf '%s' "$cell" | tr -c 'A-Za-z0-9_' '_')

# the target takes the helpers from its own cycle, every helper takes the others from the cycle before
helper=''
if [ "$cell" = first_kept ]; then
  helper='# '
fi

sed -e "s|@GOAL@|$cell|" -e "s|@HELPER@|$helper|" start_sent.sby > $name.sby
sby -f $name.sby > $name.log 2>&1
# a name that selects nothing would leave no assertion and pass
asserts=$(grep -c 'yosys-smt2-assert ' $name/model/design_smt2.smt2)
if [ "$asserts" = 1 ] && grep -q 'DONE (PASS' $name.log; then
  rm -rf $name
  echo "$cell pass $(grep -o 'Elapsed clock time.*' $name.log)"
else
  echo "$cell FAIL $(tail -n 1 $name.log)"
fi
