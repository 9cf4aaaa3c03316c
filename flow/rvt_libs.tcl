# RVT views, for databases after the leakage recovery
# Sourced after flow/setup.tcl and before the database is read. A
# database that holds no RVT cell times as before. The kit also ships a
# later SIMPLE RVT view at FF (250407); the platform's lists, and these,
# name the releases 211120, 220122 and 220123.

foreach {corner tag} $::stage_corners {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_${tag}_nldm_{211120,220122,220123}.lib*]] {
    if {[info exists ::stage_seq_dir] && [string match *_SEQ_* [file tail $lib]]} {
      set lib $::stage_seq_dir/[file tail $lib]
    }
    read_liberty -corner $corner $lib
  }
}

# RVT masters into a database that lacks them
proc read_rvt_lef {} {
  if {[[ord::get_db] findMaster INVx1_ASAP7_75t_R] eq "NULL"} {
    read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
  }
}
