#!/bin/bash
# Ironwork-ECT ECO round result
set -euo pipefail
build=$1
round=$2
stem=$build/6_eco_func${round}_routed
openroad=(openroad -exit -no_init)

# Extract the round's route
ECT_EXTRACT_DB=$build/6_eco_func$round.odb ECT_EXTRACT_SPEF=$stem.spef "${openroad[@]}" flow/eco_extract.tcl \
  > ${stem}_extract.log 2>&1 || { tail -20 ${stem}_extract.log; exit 1; }
echo "eco round $round: extracted $stem.spef"

# Time func and shift and measure clock-pin slew side by side
threads=$(( ECT_THREADS / 3 > 0 ? ECT_THREADS / 3 : 1 ))
pids=()
for mode in func shift; do
  ECT_THREADS=$threads ECT_JUDGE_DB=$build/6_eco_func$round.odb ECT_JUDGE_SPEF=$stem.spef ECT_JUDGE_MODE=$mode \
    ECT_JUDGE_OUT=${stem}_$mode.result "${openroad[@]}" flow/eco_judge.tcl > ${stem}_$mode.log 2>&1 &
  pids+=($!)
done
ECT_THREADS=$threads ECT_EXTRACT_DB=$build/6_eco_func$round.odb ECT_EXTRACT_SPEF=$stem.spef \
  ECT_CLOCK_SLEW_OUT=${stem}_slew.txt ECT_CLOCK_SLEW_TARGET=56 "${openroad[@]}" flow/eco_clock_slew.tcl \
  > ${stem}_slew.log 2>&1 &
pids+=($!)
failed=0
for pid in "${pids[@]}"; do
  wait $pid || failed=1
done
grep -h "^eco judge:\|^clock slew: typical" ${stem}_func.log ${stem}_shift.log ${stem}_slew.log || true
if (( failed )); then
  tail -5 ${stem}_func.log ${stem}_shift.log ${stem}_slew.log
  echo "eco round $round: a result session failed"
  exit 1
fi

# Keep the better of this round and its input
python3 flow/eco_pick.py --build $build --round $round

# Try the threshold step on a choice that misses setup alone
if [[ $(<$build/6_eco_pick$round.met) == setup ]]; then
  trial=$build/6_eco_pick${round}_threshold.log
  ECT_VT_MODE=find ECT_VT_INPUT=6_eco_pick$round.odb ECT_VT_SPEF=6_eco_pick$round.spef \
    ECT_VT_SWAPS=6_eco_pick${round}_threshold.swaps "${openroad[@]}" flow/eco_vt.tcl > $trial 2>&1 ||
    { tail -20 $trial; echo "eco round $round: the threshold trial failed"; exit 1; }
  grep -h "^eco vt find: \(before\|after\)" $trial
  python3 flow/eco_pick.py --build $build --round $round --threshold-log $trial
fi
