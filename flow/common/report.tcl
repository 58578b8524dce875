# After detailed placement: supplies of the added cells, then the constraint check, slack at the slow corner,
# worst paths and the cell mix

# Buffers added by repair since the grid was built
global_connect

set reports $::env(REPORTS_DIR)
estimate_parasitics -placement

# Constraints
# An unconstrained endpoint, an unclocked register or a loop stops the flow here.
check_setup -verbose > $reports/3_check_setup.rpt
if {[file size $reports/3_check_setup.rpt]} {
  utl::error FLW 940 "check_setup finds unconstrained or unclocked logic, see $reports/3_check_setup.rpt"
}

# Slack
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 40 -format end > $reports/3_worst_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $reports/3_worst_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end > $reports/3_hold_endpoints.rpt

# Area and cell mix
report_design_area
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    dict incr counts $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
  puts [format "Vt %-2s %6d cells, %4.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
