#!/usr/bin/env bash
# Four-state reset check of a netlist in Icarus
# usage: scripts/fourstate.sh NETLIST [+skip_reset]
set -euo pipefail
netlist=${1:?usage: scripts/fourstate.sh NETLIST [+skip_reset]}
shift
out=build/fourstate
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p $out

# fail on a missing netlist or tool
[ -s "$netlist" ] || { echo "fourstate: netlist $netlist is missing"; echo "FOURSTATE FAIL"; exit 1; }
command -v iverilog >/dev/null || { echo "fourstate: iverilog not found"; echo "FOURSTATE FAIL"; exit 1; }

# write cell models from Liberty for every flavour in the netlist, clock gates aside
flavours=$(grep -o '_ASAP7_75t_[A-Z]*\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//')
echo "fourstate: flavours in the netlist: $(echo $flavours)"
reads=""
for flavour in $flavours; do
  tag=$(case $flavour in L) echo LVT;; R) echo RVT;; SL) echo SLVT;; *) echo UNKNOWN;; esac)
  [ "$tag" != UNKNOWN ] || { echo "fourstate: unknown flavour $flavour"; echo "FOURSTATE FAIL"; exit 1; }
  python3 scripts/strip_liberty_cells.py $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib $out/seq_$flavour.lib '^ICG'
  reads="$reads read_liberty $out/seq_$flavour.lib;"
  for group in AO INVBUF OA SIMPLE; do
    reads="$reads read_liberty $(ls $lib_dir/asap7sc7p5t_${group}_${tag}_SS_nldm_2*.lib* | head -1);"
  done
done
yosys -q -p "$reads write_verilog -noattr $out/cells.v"

# the clock gates of every flavour from one behavioural model
for flavour in $flavours; do
  sed "s/ICGx1_ASAP7_75t_L/ICGx1_ASAP7_75t_$flavour/" sim/ICGx1_ASAP7_75t_L.v
done | awk '!seen[$0]++ || !/^module/' > $out/icg.v

# build and run
echo "fourstate: compiling $netlist"
iverilog -g2012 -o $out/sim -s fourstate_tb scripts/fourstate_tb.sv "$netlist" $out/cells.v $out/icg.v sim/fakeram_256x128.v sim/fakeram_256x64.v
echo "fourstate: running"
vvp -n $out/sim "$@" | tee $out/run.log
grep -q "^FOURSTATE PASS" $out/run.log
