# The ASAP7 kit's Liberty files of one corner (SS, TT or FF), standard cells of the three thresholds and
# the SRAM macros, for the project's own timing checks
proc kit_liberty_files {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libraries {}
  foreach vt {L R SL} {
    lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram_256x128} {
    lappend libraries $lib_dir/$macro.lib
  }
  return $libraries
}
