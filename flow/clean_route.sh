#!/bin/sh
# route check of a held route's result, with the nets of new markers routed
# again, up to CLEAN_PASSES times
#
# usage: clean_route.sh FOLDER DB BASE_REPORT OUT
# Each pass checks DB against BASE_REPORT into FOLDER/reports/route_check.rpt
# (flow/route_check.tcl). With no new marker DB is copied to OUT. Otherwise
# the nets of the new markers lose their wires (flow/marked_nets.tcl), the
# held route routes them in FOLDER/clean_N (flow/held_route.py, its access
# step, then its route step while it ends with 3, up to HOLD_TRIES tries),
# and the splice makes the next DB (flow/splice_route.py).
# Environment: OPENROAD_RUN, CLEAN_PASSES, HOLD_TRIES, CHECK_LAYERS, and the
# held route's settings that do not name a file of the folder (HOLD_LEFS,
# HOLD_NEAR, HOLD_LAYERS, DROUTE_END_ITER, HOLD_THREADS, TECH_LEF, CELL_LEFS).
folder=$1
db=$2
base=$3
out=$4
if [ -z "$out" ] || [ -z "$CLEAN_PASSES" ] || [ -z "$HOLD_TRIES" ]; then
  echo "clean route: usage: clean_route.sh FOLDER DB BASE_REPORT OUT, with CLEAN_PASSES and HOLD_TRIES set"
  exit 1
fi

pass=0
while :; do
  if CHECK_DB=$db CHECK_DRC=$folder/reports/route_check.rpt CHECK_BASE_DRC=$base \
     $OPENROAD_RUN -log $folder/route_check_$pass.log flow/route_check.tcl; then
    cp "$db" "$out" || exit 1
    echo "clean route: $db has no new marker after $pass passes"
    exit 0
  fi
  if [ $pass -ge "$CLEAN_PASSES" ]; then
    echo "clean route: new markers in $db after $pass passes, see $folder/reports/route_check.rpt"
    exit 1
  fi

  pass=$((pass + 1))
  dir=$folder/clean_$pass
  rm -rf "$dir"
  mkdir -p "$dir" || exit 1
  MARKED_DB=$db MARKED_DRC=$folder/reports/route_check.rpt MARKED_BASE=$base MARKED_DIR=$dir \
    $OPENROAD_RUN -log $dir/marked.log flow/marked_nets.tcl || exit 1

  export HOLD_DEF=$dir/route_in.def HOLD_GUIDES=$dir/route_in.guide HOLD_NETS=$dir/route_nets.txt \
    HOLD_NEAR_OUT=$dir/route_kept.txt HOLD_DEF_FIXED=$dir/route_fixed.def HOLD_DB_MID=$dir/route_hold.odb \
    HOLD_DRC=$dir/drc.rpt HOLD_DB_OUT=$dir/route_held.odb
  HOLD_STEP=access $OPENROAD_RUN -log $dir/route_access.log -python flow/held_route.py \
    || { echo "clean route: the held route's access step failed in $dir"; exit 1; }
  status=3
  try=0
  while [ $status -eq 3 ] && [ $try -lt "$HOLD_TRIES" ]; do
    try=$((try + 1))
    HOLD_STEP=route $OPENROAD_RUN -log $dir/route_$try.log -python flow/held_route.py
    status=$?
  done
  [ $status -eq 0 ] || { echo "clean route: the held route's route step ended with $status after $try tries in $dir"; exit 1; }

  SPLICE_DB_IN=$dir/route_in.odb SPLICE_ROUTED=$dir/route_held.odb SPLICE_NETS=$dir/route_nets.txt \
    SPLICE_KEPT=$dir/route_kept.txt SPLICE_DB_OUT=$dir/spliced.odb \
    $OPENROAD_RUN -log $dir/splice.log -python flow/splice_route.py || exit 1
  db=$dir/spliced.odb
done
