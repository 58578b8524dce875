# Lane OCV at the lane pins
# The view's setup and hold checks fold in the lane's input paths and clock insertion, which the top's
# derates never reach. For each input, the 5% that the view leaves out is its slack without derates less its
# slack with them. The top's SDC adds a margin at the lane clock pins that must cover the worst of these:
# setup in the functional mode at the slow corner, and hold in both modes at the slow and fast corners, since
# an uncertainty holds at every corner.
proc port_slacks {delay} {
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
    if {[llength $paths]} {
      dict set slacks [get_full_name $port] [get_property [lindex $paths 0] slack]
    }
  }
  return $slacks
}

proc lane_constraints {mode derated} {
  unset -nocomplain ::pfs_scan_free
  if {$derated} {
    rename set_timing_derate {}
    proc set_timing_derate {args} {
      set_timing_derate_in_sdc {*}$args
    }
  } else {
    rename set_timing_derate {}
    proc set_timing_derate {args} {}
    unset_timing_derate
  }
  source constraints/pfs_lane.$mode.sdc
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
}

set top_sdc [read [open constraints/pfs_engine.common.sdc]]
set corner $::env(CORNERS)
set checks [dict create slow {{setup max func} {hold min {func shift}}} fast {{hold min {func shift}}}]
foreach entry [expr {[dict exists $checks $corner] ? [dict get $checks $corner] : {}}] {
  lassign $entry check delay modes
  if {![regexp "set lane_ocv_$check (\[0-9.\]+)" $top_sdc -> margin]} {
    utl::error FLW 960 "constraints/pfs_engine.common.sdc sets no lane_ocv_$check."
  }
  set losses {}
  foreach mode $modes {
    lane_constraints $mode 0
    set plain [port_slacks $delay]
    lane_constraints $mode 1
    set derated [port_slacks $delay]
    dict for {port slack} $plain {
      if {![dict exists $derated $port]} {
        utl::error FLW 961 "$port has a $check path in $mode mode without derates and none with them."
      }
      lappend losses [list [expr {$slack - [dict get $derated $port]}] $port $mode]
    }
  }
  set losses [lsort -real -decreasing -index 0 $losses]
  foreach entry [lrange $losses 0 9] {
    utl::info FLW 962 [format "Lane OCV left out of the view's %s check at %s: %.1f ps (%s mode)." $check \
      [lindex $entry 1] [lindex $entry 0] [lindex $entry 2]]
  }
  lassign [lindex $losses 0] worst worst_port worst_mode
  utl::info FLW 964 [format "Lane OCV left out of the view's %s checks at the %s corner: %.1f ps at most over %d inputs; the top's margin is %s ps." \
    $check $corner $worst [llength $losses] $margin]
  if {$worst > $margin} {
    utl::error FLW 963 [format "The top's lane_ocv_%s of %s ps is short of the %.1f ps that the view leaves out at %s." \
      $check $margin $worst $worst_port]
  }
}
