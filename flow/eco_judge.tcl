# Ironwork-ECT ECO round result

set db $::env(ECT_JUDGE_DB)
set spef $::env(ECT_JUDGE_SPEF)
set mode $::env(ECT_JUDGE_MODE)
set out $::env(ECT_JUDGE_OUT)
source flow/corners.tcl
read_db $db
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {![file exists $spef]} {
  error "eco judge: no parasitics $spef"
}
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Leave scan_en free in shift, as every shift session of the stage does,
# since a clock gate whose SE is held at 1 passes no edge in OpenSTA
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -corner fast -digits 1

# Write the figures in ps
set setup [sta::format_time [sta::worst_slack_cmd max] 1]
set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
set hold [sta::format_time [sta::worst_slack_cmd min] 1]
foreach value [list $setup $tns $hold] {
  if {![string is double -strict $value]} {
    error "eco judge: $mode timing of $db gave '$value'"
  }
}
set file [open $out.part w]
puts $file "mode $mode setup $setup tns $tns hold $hold"
close $file
file rename -force $out.part $out
puts "eco judge: $mode setup $setup ps, tns $tns ps, hold $hold ps, from $db"
