# Ironwork-ECT clock-pin slew at the typical corner
#
# The clock-pin slew limit of the specification's clock section is set at the
# typical corner, which the flow's sessions (slow and fast) do not load. This
# session reads the typical cells, the database and its extracted SPEF with
# the func constraints, and writes each clock net driver whose loads include
# a clock pin over the target, with that pin's slew in ps.

set db $::env(ECT_EXTRACT_DB)
set spef $::env(ECT_EXTRACT_SPEF)
set out $::env(ECT_CLOCK_SLEW_OUT)
set target $::env(ECT_CLOCK_SLEW_TARGET)
set_thread_count $::env(ECT_THREADS)
suppress_message STA 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_TT_nldm_${release}.lib*] 0]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_db $db
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
report_worst_slack -max -digits 1

# Every register clock pin, with the driver of its net
set drivers {}
set pins 0
set over 0
set worst 0.0
# Macro clock pins are left out, as in the sign-off's clock slew item, which
# counted 12,713 of the tree's 12,723 clock pins in run signoff-02
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  incr pins
  # In the SDC's units, ps
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew <= $target} {
    continue
  }
  incr over
  set net [get_nets -of_objects $pin]
  set driver ""
  foreach load [get_pins -of_objects $net] {
    if {[get_property $load direction] eq "output"} {
      set driver [get_property [get_cells -of_objects $load] full_name]
    }
  }
  if {$driver eq ""} {
    error "clock slew: no driver for [get_full_name $pin]"
  }
  if {![dict exists $drivers $driver] || [dict get $drivers $driver] < $slew} {
    dict set drivers $driver $slew
  }
}
if {$pins == 0} {
  error "clock slew: no clock pins found"
}
set file [open $out.part w]
dict for {driver slew} $drivers {
  puts $file [format "%s %.1f" $driver $slew]
}
close $file
file rename -force $out.part $out
puts [format "clock slew: typical corner, %d clock pins, worst %.1f ps, %d over %.1f ps behind %d drivers" \
  $pins $worst $over $target [dict size $drivers]]
