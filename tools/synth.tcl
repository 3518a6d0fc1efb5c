# Synthesis of the core

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

# Read the slow-corner cell libraries, then the macros
foreach vt {LVT RVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_64x256 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef

# Bar the cells that the platform bars, and every flop without a scan twin
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4_* DFFLQ* DFFLQN* DHL* DLL*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count $::env(NUM_CORES)
flow_source $platform/setRC.tcl

# Keep every register under its RTL name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameters {}
if {$::env(SITES) ne ""} {
  set parameters [list -parameter SITES=$::env(SITES)]
}
read_rtl -top pectolite_sde {*}$parameters -ignore_assertions $::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the instantiated clock gates, enabled or not
set_dont_touch [get_cells -hier -filter {ref_name =~ ICG*}]

synthesize
report_results
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_checks -path_count 20 -format end > $reports/synth_paths.txt
write_netlist $::env(SYNTH_OUT)
