# Cell and macro libraries of the given corners

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                    SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty {*}$scope $lib_dir/asap7sc7p5t_$file
    }
  }
  foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_64x256 fakeram_256x128} {
    read_liberty {*}$scope $lib_dir/$macro.lib
  }
}
