#!/usr/bin/env bash
# Scan shift check of a netlist in Icarus
# usage: scripts/scan_shift.sh NETLIST
set -euo pipefail
netlist=${1:?usage: scripts/scan_shift.sh NETLIST}
out=build/scan_shift
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p $out

# fail on a missing netlist or tool
[ -s "$netlist" ] || { echo "scan_shift: netlist $netlist is missing"; echo "SCAN_SHIFT FAIL"; exit 1; }
command -v iverilog >/dev/null || { echo "scan_shift: iverilog not found"; echo "SCAN_SHIFT FAIL"; exit 1; }

# count the scan flops the chains must hold
flops=$(grep -cE '^\s*SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' "$netlist" || true)
plain=$(grep -cE '^\s*DFF[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' "$netlist" || true)
echo "scan_shift: $flops scan flops and $plain plain flops in $netlist"
[ "$flops" -gt 0 ] || { echo "scan_shift: no scan flops"; echo "SCAN_SHIFT FAIL"; exit 1; }

# write cell models from Liberty for every flavour in the netlist, clock gates aside
flavours=$(grep -o '_ASAP7_75t_[A-Z]*\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//')
reads=""
for flavour in $flavours; do
  tag=$(case $flavour in L) echo LVT;; R) echo RVT;; SL) echo SLVT;; *) echo UNKNOWN;; esac)
  [ "$tag" != UNKNOWN ] || { echo "scan_shift: unknown flavour $flavour"; echo "SCAN_SHIFT FAIL"; exit 1; }
  python3 scripts/strip_liberty_cells.py $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib $out/seq_$flavour.lib '^ICG'
  reads="$reads read_liberty $out/seq_$flavour.lib;"
  for group in AO INVBUF OA SIMPLE; do
    reads="$reads read_liberty $(ls $lib_dir/asap7sc7p5t_${group}_${tag}_SS_nldm_2*.lib* | head -1);"
  done
done
yosys -q -p "$reads write_verilog -noattr $out/cells.v"
for flavour in $flavours; do
  sed "s/ICGx1_ASAP7_75t_L/ICGx1_ASAP7_75t_$flavour/" sim/ICGx1_ASAP7_75t_L.v
done | awk '!seen[$0]++ || !/^module/' > $out/icg.v

# give the physical-only cells (taps, fill, decap) empty models
{ grep -oE '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' "$netlist" || true; } | sort -u | awk '{print "module " $1 "(); endmodule"}' > $out/physical.v

# build and run
echo "scan_shift: compiling"
iverilog -g2012 -o $out/sim -s scan_shift_tb scripts/scan_shift_tb.sv "$netlist" $out/cells.v $out/icg.v $out/physical.v sim/fakeram_256x128.v sim/fakeram_256x64.v
echo "scan_shift: running"
vvp -n $out/sim | tee $out/run.log
on_chains=$(sed -n 's/^SCAN_FLOPS_ON_CHAINS //p' $out/run.log)
if [ "$on_chains" != "$flops" ]; then
  echo "scan_shift: $on_chains flops on chains, $flops scan flops in the netlist"
  echo "SCAN_SHIFT FAIL"
  exit 1
fi
grep -q "^SCAN_SHIFT PASS" $out/run.log
