# Timing views for the corners that the stage names

# The caller sets corners to one or more of slow, typical and fast.
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners {*}$corners

# standard cells in all three thresholds
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  }

  # The SRAMs have one typical view, used at every corner. The top reads the
  # partition's own view for the corner.
  if {$::env(LEVEL) eq "cdr_lane"} {
    read_liberty -corner $corner $liberty_dir/fakeregfile_64x64.lib
  } else {
    read_liberty -corner $corner $liberty_dir/fakeram_256x128.lib
    read_liberty -corner $corner partition/cdr_lane/cdr_lane_$corner.lib
  }
}
