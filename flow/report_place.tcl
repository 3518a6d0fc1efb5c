# Setup timing of the placed design at the slow corner

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                  OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_64x256 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Write the placed layout for the early sign-off run
write_def $::env(DEF)

set report [open $::env(REPORT) w]
puts $report "Setup at SS after placement, func_high"
puts $report [format "WNS %.1f ps, TNS %.1f ps, failing endpoints %d" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::endpoint_violation_count max]]

# Group the worst paths by the units at their start and end
proc unit_of {pin} {
  set name [string map {\\ ""} [get_full_name $pin]]
  if {[regexp {^(g_lane\[\d+\]\.u_lane|u_\w+)} $name unit]} {
    return [regsub {\[\d+\]} $unit {[*]}]
  }
  return "top"
}
array set worst {}
array set count {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1] {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![info exists worst($key)] || $slack < $worst($key)} {
    set worst($key) $slack
    set example($key) "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
  incr count($key)
}
puts $report "\nWorst paths by start and end unit (2000 worst endpoints of each clock)"
foreach key [lsort -command {apply {{a b} {expr {$::worst($a) < $::worst($b) ? -1 : 1}}}} [array names worst]] {
  puts $report [format "%9.1f ps %5d  %s\n                  %s" $worst($key) $count($key) $key $example($key)]
}
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  >> $::env(REPORT)
