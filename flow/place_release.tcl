# The keep-outs along the macro row only steer the global placement, so they go before legalization.

foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Spare cells go in now, so that legalization finds them sites.
source [file join [file dirname [info script]] spares.tcl]
