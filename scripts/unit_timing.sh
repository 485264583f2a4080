#!/bin/bash
# ==============================================================================
# unit_timing.sh : standalone mapping and register-to-register timing
# ==============================================================================
# usage: scripts/unit_timing.sh TOP OUT FILE...   (from the project's root)
#
# Maps TOP as the top's synthesis does, each module on its own, and reports
# with OpenSTA the worst arrival of every register group, ideal clock and no
# wires. The figures are a measurement, not a sign-off check.

set -e
top=$1
out=$2
shift 2
mkdir -p "$out"

# ------------------------------------------------------------------------------
# Liberty, ASAP7 LVT at SS
# ------------------------------------------------------------------------------
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for group in AO OA SIMPLE INVBUF; do
  zcat "$nldm"/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib.gz > "$out/$group.lib"
  libs="$libs $out/$group.lib"
done
cp "$nldm"/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib "$out/SEQ.lib"
libs="$libs $out/SEQ.lib"

# the clock gate of ulrx_icg, an RVT cell read as a black box for mapping
cp "$nldm"/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib "$out/GATE.lib"

liberty=""
for lib in $libs; do
  liberty="$liberty -liberty $lib"
done

# the top's cells that synthesis may not use
dont_use=""
for cell in "*x1p*_ASAP7*" "*xp*_ASAP7*" "SDF*" "ICG*" "DFFHQx4*"; do
  dont_use="$dont_use -dont_use $cell"
done

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
printf "set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n" > "$out/abc.constr"

cat > "$out/synth.ys" <<YOSYS
read_liberty -lib $out/GATE.lib
read_slang --keep-hierarchy $*
hierarchy -top $top
synth -top $top -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
rename -wire -suffix _reg t:\$_*DFF*
dfflibmap -liberty $out/SEQ.lib $dont_use
abc -script $FLOW_HOME/scripts/abc_area.script -constr $out/abc.constr -D 1000 $liberty $dont_use
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
setundef -zero
stat $liberty
write_verilog -noattr $out/netlist.v
YOSYS

yosys -q -l "$out/yosys.log" -s "$out/synth.ys" > /dev/null

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
cat > "$out/sta.tcl" <<TCL
foreach lib {$libs $out/GATE.lib} { read_liberty \$lib }
read_verilog $out/netlist.v
link_design $top
create_clock -name clk -period 1000 [get_ports clk]
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \\
  -group_path_count 100000 -endpoint_path_count 1 -format end
TCL

sta -no_init -no_splash -exit "$out/sta.tcl" > "$out/sta.log" 2>&1

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
grep -E "^=== |cells$" "$out/yosys.log" | grep -v "design hierarchy" > "$out/cells.txt"
awk '/_reg\/D/ {
  name = $1
  sub(/\[[0-9]+\]_reg\/D/, "", name)
  sub(/_reg\/D/, "", name)
  if (!(name in worst) || $4 + 0 > worst[name]) worst[name] = $4 + 0
} END {
  for (name in worst) printf "%8.1f  %s\n", worst[name], name
}' "$out/sta.log" | sort -rn > "$out/groups.txt"

cat "$out/cells.txt"
head -n 20 "$out/groups.txt"
