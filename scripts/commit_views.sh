#!/usr/bin/env bash
# Committed hand-off views
# Run: scripts/commit_views.sh RUN [FROM] [TO], after make views of that run
set -euo pipefail

run=${1:?usage: scripts/commit_views.sh RUN [FROM] [TO]}
from=${2:-build/irb/views}
to=${3:-views}
origin="make views (flow/views.tcl) from the final database of run $run"

# Refuse a LEF whose outline is not the locked one
lef=$from/irb_top.lef
if [ ! -s "$lef" ]; then
  echo "commit_views: $lef is missing or empty"
  exit 1
fi
read -r width height < <(sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;.*/\1 \2/p' "$lef") || true
read -r low high < <(awk '/figure = "die_area_um2"/ {found = 1} found && /^min/ {low = $3} found && /^max/ {print low, $3; exit}' signoff/irb.limits.toml) || true
if [ -z "${width:-}" ] || [ -z "${low:-}" ]; then
  echo "commit_views: cannot read the SIZE of $lef or the die_area_um2 goal"
  exit 1
fi
if ! awk -v w="$width" -v h="$height" -v low="$low" -v high="$high" 'BEGIN { exit !(w * h >= low && w * h <= high) }'; then
  echo "commit_views: $lef is $width x $height um, outside the locked $low to $high um2; not copied"
  exit 1
fi

# Copy each view; flow/views.tcl and flow/models.tcl write each file's first line, which names the generator
# and must name this run
mkdir -p "$to"
files="irb_top.lef"
for view in func_ss func_ff shift_ss shift_ff; do
  files="$files irb_top_${view}_late.lib irb_top_${view}_early.lib irb_top_${view}_clock.rpt"
done
for file in $files; do
  source_file=$from/$file
  if [ ! -s "$source_file" ]; then
    echo "commit_views: $source_file is missing or empty"
    exit 1
  fi
  first=$(head -n 1 "$source_file")
  if [[ $first != *"written by make views (flow/"*") from the final database of run $run"* ]]; then
    echo "commit_views: $source_file says '$first', not that make views wrote it from run $run"
    exit 1
  fi
  cp "$source_file" "$to/$file"
  echo "commit_views: $to/$file from $source_file, run $run"
done

# Views of earlier releases that this one replaces
for file in irb_top_ss.lib irb_top_ff.lib; do
  if [ -e "$to/$file" ]; then
    rm "$to/$file"
    echo "commit_views: removed $to/$file, which the models of each mode replace"
  fi
done
