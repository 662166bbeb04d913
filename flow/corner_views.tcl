# Ironwork-ECT parasitics and timing views

set build $::env(ECT_BUILD)
set corner $::env(ECT_CORNER)
set views $build/views
file mkdir $views
set_thread_count $::env(ECT_THREADS)
suppress_message STA 1212
read_db $build/6_final.odb

# Load this corner alone. With both loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
set process [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${process}_nldm_${release}.lib*] 0]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# Write one mode's constraints and stop. The main session below starts this
# once for each mode with ECT_MODE set, on the parasitics it has written.
if {[info exists ::env(ECT_MODE)]} {
  set mode $::env(ECT_MODE)
  puts "views: $mode constraints $corner"
  read_spef $views/ect_$corner.spef
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_sdc -no_timestamp $views/ect_${mode}_$corner.sdc
  exit
}

# Extract parasitics
puts "views: extract $corner"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $views/ect_$corner.spef
read_spef $views/ect_$corner.spef

# Drop set_driving_cell from the constraints, because write_timing_model
# counts the clock port's driver into every arc
set constraints [open constraints/func.sdc]
set copy [open $build/views_$corner.sdc w]
foreach line [split [read $constraints] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $constraints
close $copy
set ::clock_tree_built 1
read_sdc $build/views_$corner.sdc

# Report the extracted timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Count the ports whose paths start or end at a macro. Their arcs in the model
# rest on the macros' typical-only Liberty and are estimates. Each search is
# walked before the next one, which frees the path ends of the last.
set macros [get_cells -filter "ref_name =~ fake*" *]
set estimated {}
foreach {from to} [list [all_inputs] $macros $macros [all_outputs]] {
  foreach path_end [find_timing_paths -from $from -to $to -group_path_count 100000 -endpoint_path_count 1] {
    foreach side {startpoint endpoint} {
      set pin [get_property $path_end $side]
      if {[$pin is_top_level_port]} {
        dict set estimated [get_full_name $pin] 1
      }
    }
  }
}
puts "views: [dict size $estimated] ports time against a macro: [lsort -dictionary [dict keys $estimated]]"

# Write the timing view without source latency, which the model would include
puts "views: timing model $corner"
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ect_$corner $views/ect_$corner.lib

# Declare VDD and VSS as supplies. write_timing_model lists them as signal
# inputs, which a top level would look for in the netlist.
set model_file [open $views/ect_$corner.lib]
set model [read $model_file]
close $model_file
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $model -> voltage]} {
  error "views: no nom_voltage in ect_$corner.lib"
}
set voltage_maps ""
foreach {supply type level} [list VDD primary_power $voltage VSS primary_ground 0] {
  set pin_group "pin(\"$supply\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}"
  set pg_group "pg_pin(\"$supply\") \{\n      voltage_name : $supply;\n      pg_type : $type;\n    \}"
  if {[string first $pin_group $model] < 0} {
    error "views: ect_$corner.lib has no signal pin $supply to declare as a supply"
  }
  set model [string map [list $pin_group $pg_group] $model]
  append voltage_maps "\n  voltage_map ($supply, $level);"
}
regsub {\n\s*nom_voltage[^\n]*} $model "&$voltage_maps" model
set model_file [open $views/ect_$corner.lib w]
puts -nonewline $model_file $model
close $model_file

# Write each mode's constraints from a session of its own, as sign-off reads
# them. OpenSTA can't replace a port's input delay that has a reference pin,
# so one session can't hold both modes, and this one lacks the driving cells.
foreach mode {func shift} {
  set ::env(ECT_MODE) $mode
  exec openroad -exit -no_init [info script] >@ stdout 2>@ stderr
}
puts "views: done $corner"
