# ----------------------------------------------------------------------
# extract.tcl    Wire extraction with the kit's via resistance
# ----------------------------------------------------------------------

# The technology LEF gives the cut layers no resistance, so the
# extraction would count every via as a short. The kit's RC settings give
# each via's resistance (kohm), which goes onto the cut layers first. The
# extraction reaches the timer only through a SPEF file.
proc extract_layout {spef_file} {
  set tech [ord::get_db_tech]
  set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
      set layer [$tech findLayer $via]
      if {$layer eq "NULL"} {
        error "extract_layout: no cut layer $via"
      }
      $layer setResistance [expr {$kohm * 1000.0}]
    }
  }
  close $channel
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file

  # The top's port budgets count from the mean clock arrival, which needs
  # the wires, so its constraints are read again on them. The views'
  # sessions read constraints of their own (VIEW_SDC) and are left alone.
  if {[info exists ::env(SDC_ON_WIRES)] && $::env(SDC_ON_WIRES) && [info exists ::env(SDC_FILE)]} {
    read_sdc $::env(SDC_FILE)
  }
}
