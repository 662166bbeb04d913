# Ironwork-ECT probe: clock-pin slew of one clock driver's loads, and the
# same after sizing the driver up
#
# A read-only probe for the clock-pin slew limit of the specification's clock
# section. It reads the cells of one corner (PROBE_CORNER: TT, SS or FF), a
# routed database and its extracted SPEF with the func constraints, and
# prints the block's worst register clock pin with the slew and clock
# arrival of every load of PROBE_DRIVER's output net. It then swaps the
# driver to each cell in PROBE_SIZES in turn, with the routed wires
# unchanged and the cell left where it is (not legalized), and prints the
# same. Nothing is written.
#
#   PROBE_CORNER=TT PROBE_DB=build/ect/6_final.odb PROBE_SPEF=build/ect/6_final.spef \
#   PROBE_DRIVER=clock_entry_13_gate_8_1_cell \
#   PROBE_SIZES="ICGx5_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL" \
#   openroad -exit -no_init scripts/probe_clock_slew.tcl

foreach name {PROBE_CORNER PROBE_DB PROBE_SPEF PROBE_DRIVER PROBE_SIZES} {
  if {![info exists ::env($name)]} {
    error "probe: $name is not set"
  }
}
set corner $::env(PROBE_CORNER)
set_thread_count 1
suppress_message STA 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${release}.lib*]
    if {[llength $files] == 0} {
      error "probe: no $group $flavor cells for corner $corner"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_db $::env(PROBE_DB)
read_spef $::env(PROBE_SPEF)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set driver $::env(PROBE_DRIVER)
set inst [[ord::get_db_block] findInst $driver]
if {$inst eq "NULL"} {
  error "probe: no cell $driver"
}
set output ""
foreach pin [get_pins -of_objects [get_cells $driver]] {
  if {[get_property $pin direction] eq "output"} {
    set output $pin
  }
}
if {$output eq ""} {
  error "probe: $driver has no output"
}

proc show {label} {
  set worst 0.0
  set where ""
  foreach pin [all_registers -clock_pins] {
    # Macro clock pins are left out, as in the sign-off's clock slew item
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  if {$where eq ""} {
    error "probe: no clock pins"
  }
  puts [format "probe %s %s: worst clock pin %.1f ps at %s" $::corner $label $worst $where]
  foreach pin [get_pins -of_objects [get_nets -of_objects $::output]] {
    puts [format "probe %s %s:   %s slew %.1f ps, arrival %.1f ps" $::corner $label \
      [get_full_name $pin] [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
  }
}

show [[$inst getMaster] getName]
foreach size $::env(PROBE_SIZES) {
  replace_cell $driver $size
  show $size
}
