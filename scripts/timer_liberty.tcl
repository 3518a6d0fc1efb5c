# Cell and macro Liberty of one corner, for the project's own OpenROAD and
# OpenSTA sessions that resolve, check or measure the hand-off constraints
#
# The kit's SEQ Liberty gives each ICG clock gate three arcs from CLK to
# GCLK: a falling-only arc under the condition "(ENA) + (!ENA * SE)",
# another under "(!ENA * !SE)", and one without a condition that carries
# both edges. The timer turns the arc without a condition off wherever a
# conditional arc between the same pins evaluates to 1. So a gate whose ENA
# or SE is held at 1 passes only the falling edge: the scan leg of the clock
# mux, whose enable is scan_mode, and in scan_shift every gate whose test
# enable is scan_en. No rising-edge register behind such a gate then has a
# scan_clk arrival, and the scan port budgets count from the 326 registers
# behind the test clock muxes alone. A held-open gate passes both edges, and
# the sign-off command times them (signoff help closing, asap7). The
# sessions here read a run-time copy of each SEQ file with the first
# condition taken off its falling-only arcs. The second condition is then
# 0 wherever the gate is held open, so the arc without a condition carries
# both edges. Where neither pin is held the timer sees what it saw before,
# and where both are held at 0 the gate passes the falling edge as before,
# by two arcs in place of one. The copies go to TIMER_LIBERTY_DIR, outside
# the repository.
#
# TIMER_LIBERTY=kit reads the kit's files as they are. Only the failing case
# of the constraint check uses it, to write constraints against the old
# reference.

proc timer_liberty_seq {path} {
  if {[info exists ::env(TIMER_LIBERTY)] && $::env(TIMER_LIBERTY) eq "kit"} {
    return $path
  }
  if {![info exists ::env(TIMER_LIBERTY_DIR)] || $::env(TIMER_LIBERTY_DIR) eq ""} {
    error "timer_liberty: set TIMER_LIBERTY_DIR to a folder for the run-time copies"
  }
  file mkdir $::env(TIMER_LIBERTY_DIR)
  set copy [file join $::env(TIMER_LIBERTY_DIR) [file tail $path]]
  set stream [open $path]
  set text [read $stream]
  close $stream
  set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    error "timer_liberty: no held-open clock gate arc found in $path"
  }
  # Sessions run side by side, so each writes its own file and renames it
  set temporary $copy.[pid]
  set stream [open $temporary w]
  puts -nonewline $stream $text
  close $stream
  file rename -force $temporary $copy
  puts "timer_liberty: [file tail $path] with the condition taken off $count clock gate arcs"
  return $copy
}

# Read the cell libraries of every threshold and the macros' views at one
# corner (slow, typical or fast)
proc timer_liberty_read {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                    SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      set path $lib_dir/asap7sc7p5t_$file
      if {[string match SEQ_* $file]} {
        set path [timer_liberty_seq $path]
      }
      read_liberty $path
    }
  }
  foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_64x256 fakeram_256x128} {
    read_liberty $lib_dir/$macro.lib
  }
}
