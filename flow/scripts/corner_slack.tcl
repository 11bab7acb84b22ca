# Worst slack and TNS at each corner

foreach corner $::env(CORNERS) {
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -scenes $corner] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    set total 0.0
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [get_property $path slack]}]
    }
    puts [format "corner slack: %s %s worst %.1f ps, total %.1f ps" $corner $check $worst $total]
  }
}
