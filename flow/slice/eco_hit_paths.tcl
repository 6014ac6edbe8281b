# ----------------------------------------------------------------------
# eco_hit_paths.tcl    Slack at the hit registers per corner
# ----------------------------------------------------------------------

# Two search channels of eight compares
set channels 2
set columns  8

proc hit_register {channel column} {
  return "u_row_store.g_channel\[$channel\].u_channel/hit\[$column\]\$_SDFF_PP0_"
}

# Worst slack at one pin for each corner, in ps
proc pin_slacks {pin_name delay} {
  set slacks {}
  foreach corner $::corners {
    set slack 1.0
    foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -to [get_pins $pin_name] \
                        -group_path_count 1 -endpoint_path_count 1] {
      set slack [expr {min($slack, [$path_end slack])}]
    }
    lappend slacks [format %.1f [expr {$slack * 1e12}]]
  }
  return $slacks
}

proc hit_report {file_name} {
  set file [open $file_name w]
  puts $file [format "%-8s %-7s %-24s %-24s" channel column "setup $::corners" "hold $::corners"]
  for {set channel 0} {$channel < $::channels} {incr channel} {
    for {set column 0} {$column < $::columns} {incr column} {
      set pin_name "[hit_register $channel $column]/D"
      puts $file [format "%-8d %-7d %-24s %-24s" $channel $column \
        [pin_slacks $pin_name max] [pin_slacks $pin_name min]]
    }
  }
  close $file
}
