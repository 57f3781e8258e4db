# Quick synthesis of pe_code alone for the ASAP7 SS corner (RVT), for cell count and timing.
# Usage: yosys -c tests/unit/loop/synth.tcl   (from the repository root; libraries in build/loop/lib)
yosys -import
set lib build/loop/lib
set out build/loop2/synth
file mkdir $out

read_liberty -lib $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_slang rtl/dsc_pkg.sv flow/cells/clock_gate.v rtl/port_engine/pe_csc.sv rtl/port_engine/pe_above.sv \
  rtl/port_engine/pe_predict.sv rtl/port_engine/pe_code_path.sv rtl/port_engine/pe_quant.sv \
  rtl/port_engine/pe_history.sv rtl/port_engine/pe_ratectl.sv rtl/port_engine/pe_code.sv rtl/port_engine/pe_code_select.sv \
  --top pe_code --keep-hierarchy
hierarchy -check -top pe_code
synth -top pe_code -extra-map /opt/orfs/flow/platforms/common/lcu_kogge_stone.v
opt -purge
renames -wire
dfflibmap -liberty $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
opt
abc -script /opt/orfs/flow/scripts/abc_speed.script -D 1111 \
  -liberty $lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib -liberty $lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib \
  -liberty $lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib -liberty $lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib \
  -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
setundef -zero
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
tee -o $out/stat.txt stat
write_verilog -noattr $out/pe_code.v
