# Ironwork-ECT layout views

set build $::env(ECT_BUILD)
set views $build/views
file mkdir $views
set_thread_count $::env(ECT_THREADS)
read_db $build/6_final.odb
set block [ord::get_db_block]

# Write the abstract
puts "final: abstract"
write_abstract_lef -bloat_occupied_layers $views/ect.lef

# Redraw every obstruction as the die outline and add any of M1 to M7 that is
# missing. write_abstract_lef stops them at the bounding box of the drawn
# shapes, which leaves the east margin open, since no pin lies on that edge.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [format "RECT  %.3f %.3f %.3f %.3f ;" \
  [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set lef_file [open $views/ect.lef]
set lef [read $lef_file]
close $lef_file
set obs_start [string first "\n  OBS\n" $lef]
set obs_end [string first "\n  END\n" $lef $obs_start]
if {$obs_start < 0 || $obs_end < 0} {
  error "final: write_abstract_lef wrote no obstructions"
}
set layers {}
foreach {line layer} [regexp -all -inline -line {^    LAYER (\S+) ;} [string range $lef $obs_start $obs_end]] {
  lappend layers $layer
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $layers} {
    lappend layers $layer
  }
}
set obs "\n  OBS"
foreach layer $layers {
  append obs "\n    LAYER $layer ;\n      $outline"
}
set lef_file [open $views/ect.lef w]
puts -nonewline $lef_file [string replace $lef $obs_start [expr {$obs_end - 1}] $obs]
close $lef_file
puts "final: obstructions on $layers, $outline"

# Write the netlists without and with the physical-only cells, which are the
# masters that have no signal pin (fillers, decaps, taps and end caps)
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical_only [$master getName]
    }
  }
}
puts "final: netlists, [llength $physical_only] physical-only masters"
write_verilog -remove_cells $physical_only $views/ect.v
write_verilog -include_pwr_gnd $views/ect_physical.v

# Write the KLayout technology beside the DEF. Its LEF paths are relative to the
# DEF's folder, and a GDS streamed with them wrong loses its vias with only a warning.
puts "final: stream GDS"
set platform $::env(FLOW_HOME)/platforms/asap7
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavor {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram7_256x32.lef
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $build/klayout.lyt \
  --lef-files {*}$lefs --reference-dir $build >@ stdout 2>@ stderr

# Stream the DEF and merge the cell GDS. The fake macros ship no GDS, so they
# stay empty cells, and GDS_ALLOW_EMPTY lets them through.
set gds_files {}
foreach flavor {L R SL} {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fake.*}
set stream_log [exec klayout -zz -rd design_name=ect -rd in_def=$build/6_final.def \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd layer_map= \
  -rd out_file=$build/6_final.gds -rd tech_file=$build/klayout.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py 2>@1]
puts $stream_log

# Stop if KLayout missed the LEFs, which happens when the DEF is a link to
# another folder. It then drops the DEF's vias and warns only.
if {[regexp -line {^Warning: (Cannot determine routing layers|Macro not found in LEF).*$} $stream_log problem]} {
  error "final: GDS streamed without its LEFs: $problem"
}
file copy -force $build/6_final.gds $views/ect.gds

# Draw the layout
exec $::env(PYTHON_EXE) flow/route_picture.py layout $build/6_final.gds $build/6_final_layout.png \
  >@ stdout 2>@ stderr
puts "final: done"
