#!/usr/bin/env bash
# The hand-off check on faulty views: each fault must fail it
# Run: scripts/handoff_faults.sh [VIEWS] [GOOD_OUT] [OUT], after make handoff-check has passed on VIEWS with its
# output in GOOD_OUT. The timing faults reuse the block's own slacks from GOOD_OUT, since the netlist, SPEF and
# constraints are those of the good views; the layout fault runs the layout step.
set -uo pipefail

views=${1:-build/irb/views}
good=${2:-build/irb/handoff}
out=${3:-build/irb/handoff_faults}
openroad=${OPENROAD:-openroad}
python=${PYTHON:-python3}

for mode in func shift; do
  for corner in ss ff; do
    if [ ! -s "$good/block_${mode}_$corner.txt" ]; then
      echo "handoff_faults: $good/block_${mode}_$corner.txt is missing; run make handoff-check first"
      exit 1
    fi
  done
done

# The models of release 1.0 come from the commit that released them
rm -rf "$out"
mkdir -p "$out/release_1.0"
for corner in ss ff; do
  if ! git show "fdd1109:views/irb_top_$corner.lib" > "$out/release_1.0/irb_top_$corner.lib" 2> /dev/null; then
    echo "handoff_faults: cannot read views/irb_top_$corner.lib of commit fdd1109 (release 1.0) from git"
    exit 1
  fi
done
$python scripts/handoff_bad_views.py "$views" "$out" --release-views "$out/release_1.0" || exit 1

status=0
# A fault is caught when its check step exits non-zero and its log names a failed item
caught() {
  local fault=$1 log=$2 code=$3
  if [ "$code" -ne 0 ] && grep -q '^FAIL handoff' "$log"; then
    echo "handoff_faults: $fault caught:"
    grep -h '^FAIL handoff' "$log" | sed 's/^/  /'
  else
    echo "handoff_faults: $fault NOT caught (exit $code, see $log)"
    status=1
  fi
}

HANDOFF_STEP=layout HANDOFF_VIEWS="$out/north_pin" HANDOFF_OUT="$out/north_pin.out" \
  $openroad -no_init -exit -threads 4 -log "$out/north_pin.log" scripts/handoff_check.tcl > /dev/null 2>&1
caught north_pin "$out/north_pin.log" $?

for fault in late_setup pessimistic_port missing_arcs no_variation; do
  mkdir -p "$out/$fault.out"
  cp "$good"/block_*.txt "$out/$fault.out/"
  code=0
  : > "$out/$fault.log"
  for mode in func shift; do
    for corner in ss ff; do
      HANDOFF_STEP=model HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_VIEWS="$out/$fault" HANDOFF_OUT="$out/$fault.out" \
        $openroad -no_init -exit -threads 4 -log "$out/$fault.out/model_${mode}_$corner.log" scripts/handoff_check.tcl > /dev/null 2>&1 || code=1
      cat "$out/$fault.out/model_${mode}_$corner.log" >> "$out/$fault.log"
    done
  done
  caught "$fault" "$out/$fault.log" $code
done

if [ $status = 0 ]; then echo "HANDOFF FAULTS CAUGHT: every fault failed the hand-off check"; else echo "HANDOFF FAULTS MISSED"; fi
exit $status
