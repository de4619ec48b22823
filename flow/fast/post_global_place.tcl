# After global placement: the junction's partial blockage goes, then the chains

# A blockage that is both soft and partial is written to DEF in a form that
# the DEF reader rejects, and only the global placer needs it, so it is
# removed once placement has used it.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
source [file join [file dirname [info script]] scan_stitch.tcl]
