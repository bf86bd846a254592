# HOLD MENDING
# repair_timing -hold leaves some endpoints that it can't mend however many buffers it adds
# elsewhere: the first scan input of a chain behind its port buffer, whose input delay counts
# from a reference register's clock (release-r12: -15.2 ps on one such pin after 400 of its
# iterations). Each endpoint still under zero gets a hold buffer right in front of its pin, in
# up to four passes, unless that would cost the endpoint its setup margin. The platform keeps
# the HB cells from the resizer, so they are inserted by name.
proc mend_hold {tag} {
  set mended 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
      set pin [$path_end pin]
      if {[lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      break
    }
    set inserted 0
    foreach pin $pins {
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$hold >= 0 || $setup < 60.0} {
        continue
      }
      set cell [expr {$hold < -12.0 ? "HB2xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R"}]
      incr mended
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -buffer_name "hold_mend_${tag}_$mended" -net_name "hold_mend_${tag}_net_$mended"
      incr inserted
    }
    utl::info FLW 1105 "hold mending pass $pass: $inserted delay cells for [llength $pins] endpoints under zero"
    if {!$inserted} {
      break
    }
  }
  return $mended
}
