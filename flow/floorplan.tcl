# Ironwork-ECT floorplan

set build $::env(ECT_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Read the kit and the macros
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
source flow/corners.tcl

# Read the netlist
read_verilog $::env(ECT_NETLIST)
link_design ect
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap the flops for scan flops before sizing the die
source flow/scan_swap.tcl

# Sum cell and macro areas
set cell_area 0.0
set macro_footprint 0.0
set halo 2.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master isBlock]} {
    set macro_footprint [expr {$macro_footprint + ($width + 2 * $halo) * ($height + 2 * $halo)}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# Report the starting utilization of the fixed core. The outline was set at
# RTL freeze from 50% utilization outside the macros and their halos, at 5:1,
# and stays fixed so that closure changes to the netlist raise utilization
# and leave the outline to chip integration unchanged.
set row_height 0.27
set site_width 0.054
set margin [expr {4 * $row_height}]
set core_width 351.216
set core_height 70.74
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set free_area [expr {$core_width * $core_height - $macro_footprint}]
puts [format "floorplan: cells %.1f um2, macros with halos %.1f um2, core %.3f x %.2f um, starting utilization %.1f%%" \
  $cell_area $macro_footprint $core_width $core_height [expr {100.0 * $cell_area / $free_area}]]

# Leave a margin of four rows for the pins
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Cut the strip into the log column and nine slices
set column_width 14.0
set slice_count 9
set slice_width [expr {($core_width - $column_width) / $slice_count}]
set slices_left [expr {$margin + $column_width}]
set core_middle [expr {$margin + $core_height / 2}]
puts [format "floorplan: log column %.1f um, slices %.2f um" $column_width $slice_width]

# Collect the buffer macros in slice order
set buffer_macros {}
set log_macros {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fakeregfile_128x64"} {
    regexp {ram\\?\[([0-9]+)\\?\]} [$inst getName] -> index
    lappend buffer_macros [list $index $inst]
  } elseif {$master_name eq "fakeram7_256x32"} {
    lappend log_macros $inst
  }
}
set buffer_macros [lsort -integer -index 0 $buffer_macros]
if {[llength $buffer_macros] != $slice_count || [llength $log_macros] != 1} {
  error "floorplan: expected $slice_count buffer macros and one log macro"
}

# Centre one buffer macro in each slice. Pins face the middle of the strip,
# where the pointers and the locate units sit: MY (pins east) in the west half
# and R0 (pins west) from the check slice eastwards.
foreach entry $buffer_macros {
  lassign $entry index inst
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set orientation [expr {$index < 4 ? "MY" : "R0"}]
  set x [expr {$slices_left + ($index + 0.5) * $slice_width - $width / 2}]
  set y [expr {$core_middle - $height / 2}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Stand the log macro against the west core edge, behind its halo, pins east
set log_macro [lindex $log_macros 0]
set height [expr {double([[$log_macro getMaster] getHeight]) / $dbu}]
place_macro -macro_name [$log_macro getName] \
  -location [list [expr {$margin + $halo}] [expr {$core_middle - $height / 2}]] -orientation MY

# Fix the macros and give each its halo
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [concat $log_macros [lmap entry $buffer_macros {lindex $entry 1}]] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# Spread pins evenly over a stretch of one edge, alternating layers, on track
proc place_edge_pins {names edge low high layers} {
  global die_height
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $names]
  if {!$count} {
    return
  }
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set width [expr {double([$layer getWidth]) / $dbu}]
    set position [expr {$low + ($index + 0.5) * $step}]
    if {$edge eq "west"} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    set origin [expr {double([lindex $tracks 0]) / $dbu}]
    set pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
    set position [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
    set depth 0.192
    switch $edge {
      north {
        set location [list $position [expr {$die_height - $depth / 2}]]
        set size [list $width $depth]
      }
      south {
        set location [list $position [expr {$depth / 2}]]
        set size [list $width $depth]
      }
      west {
        set location [list [expr {$depth / 2}] $position]
        set size [list $depth $width]
      }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

# Map each controller bit to its slice: data symbols over their host word,
# check symbols over the check slice
proc controller_slice {bit} {
  set codeword [expr {$bit / 288}]
  set symbol [expr {($bit % 288) / 8}]
  if {$symbol >= 32} {
    return 4
  }
  set word [expr {(32 * $codeword + $symbol) / 8}]
  return [expr {$word < 4 ? $word : $word + 1}]
}

# Sort controller and adapter data bits into slices, read and write interleaved
for {set slice 0} {$slice < $slice_count} {incr slice} {
  set north($slice) {}
  set south($slice) {}
}
for {set bit 0} {$bit < 576} {incr bit} {
  lappend north([controller_slice $bit]) "mc_rd_data\[$bit\]" "mc_wr_data\[$bit\]"
}
for {set bit 0} {$bit < 512} {incr bit} {
  set word [expr {$bit / 64}]
  set slice [expr {$word < 4 ? $word : $word + 1}]
  lappend south($slice) "d2d_rd_data\[$bit\]" "d2d_wr_data\[$bit\]"
}

# Collect the control pins of each interface by query
proc ports_matching {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}
set controller_control {}
foreach pattern {mc_rd_notice mc_rd_valid mc_rd_tag* mc_rd_credit mc_wr_valid mc_wr_tag* mc_wr_credit} {
  lappend controller_control {*}[ports_matching $pattern]
}
set adapter_check {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend adapter_check "d2d_rd_check\[$bit\]" "d2d_wr_check\[$bit\]"
}
set adapter_control {}
foreach pattern {d2d_rd_crc* d2d_wr_crc* d2d_rd_poison d2d_wr_poison d2d_rd_tag* d2d_wr_tag* \
    d2d_rd_valid d2d_wr_valid d2d_rd_credit d2d_wr_credit} {
  lappend adapter_control {*}[ports_matching $pattern]
}

# Place the north and south pins slice by slice
set pin_keepout 1.0
for {set slice 0} {$slice < $slice_count} {incr slice} {
  set low [expr {$slices_left + $slice * $slice_width}]
  set high [expr {$low + $slice_width}]
  if {$slice != 4} {
    place_edge_pins $north($slice) north $low $high {M3 M5}
  }
  place_edge_pins [concat $south($slice) [expr {$slice == 4 ? "$adapter_check $adapter_control" : ""}]] \
    south $low $high {M3 M5}
}

# Put core_clk and core_rst_n at the middle of the north edge, with the check
# symbols and the controller's control pins of the check slice either side
set middle [expr {$die_width / 2}]
set low [expr {$slices_left + 4 * $slice_width}]
set high [expr {$low + $slice_width}]
set check_pins [concat $north(4) $controller_control]
set split [expr {[llength $check_pins] / 2}]
place_edge_pins [lrange $check_pins 0 [expr {$split - 1}]] north $low [expr {$middle - $pin_keepout}] {M3 M5}
place_edge_pins {core_clk core_rst_n} north [expr {$middle - $pin_keepout}] [expr {$middle + $pin_keepout}] {M5}
place_edge_pins [lrange $check_pins $split end] north [expr {$middle + $pin_keepout}] $high {M3 M5}

# Keep the west pins clear of the log macro: register requests above it,
# replies and test ports below it
set log_box [$log_macro getBBox]
set log_low [expr {double([$log_box yMin]) / $dbu - $halo}]
set log_high [expr {double([$log_box yMax]) / $dbu + $halo}]
set west_north {mgmt_clk mgmt_rst_n}
foreach pattern {reg_req reg_write reg_addr* reg_wdata*} {
  lappend west_north {*}[ports_matching $pattern]
}
set west_south {}
foreach pattern {reg_ack reg_err reg_rdata* scan_clk scan_mode scan_en scan_in* scan_out*} {
  lappend west_south {*}[ports_matching $pattern]
}
place_edge_pins [lreverse $west_north] west $log_high [expr {$margin + $core_height - $pin_keepout}] {M4 M6}
place_edge_pins $west_south west [expr {$margin + $pin_keepout}] $log_low {M4 M6}

# Stop on any pin left unplaced
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "floorplan: pin [$bterm getName] has no place"
  }
}

# Give every tie load its own tie cell. One TIEHI drove 581 pins across
# the die, the reset synchronizers' RESETN among them, at 15.8 ns of slew.
foreach master [lsort -unique [lmap inst [$block getInsts] {
    expr {[string match TIE* [[$inst getMaster] getName]] ? [[$inst getMaster] getName] : ""}}]] {
  if {$master ne ""} {
    repair_tie_fanout -separation 0.5 $master/[expr {[string match TIEHI* $master] ? "H" : "L"}]
  }
}

# Insert taps and end caps by the kit's rule, cutting rows around the macros
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails on M1 and M2, straps on M5, M6 and M7, pins on M7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6-M7 cuts to 78 nm, since pdngen's default 34 nm breaks the
# deck's V6 spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Join the macros' M4 rails to the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeram7_256x32} -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# Save the floorplan
write_db $build/2_floorplan.odb
set picture_stage 2_floorplan
source flow/picture.tcl
