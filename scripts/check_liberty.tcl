# Timing models of the block

# The models share one cell name, so the timer pairs them as corners of one
# cell and warns of every arc that differs between the modes
suppress_msg 1111

set failed 0
set counts {}
foreach path $::env(LIBERTY) {
  read_liberty $path
  set library [file rootname [file tail $path]]
  set cell [get_lib_cells -quiet $library/pectolite_sde]
  if {[llength $cell] == 0} {
    puts "check_liberty: FAIL, no cell pectolite_sde in $path"
    set failed 1
    continue
  }
  set pins [llength [get_lib_pins -of_objects $cell]]
  lappend counts $pins
  puts "check_liberty: library $library, $pins pins"
}

# Every model must have the same pins
if {[llength [lsort -unique $counts]] > 1} {
  puts "check_liberty: FAIL, the models differ in their pins ([lsort -unique $counts])"
  set failed 1
}
puts "check_liberty: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
