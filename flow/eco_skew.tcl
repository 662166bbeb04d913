# Ironwork-ECT useful skew at the capture side
#
# Sourced by flow/eco.tcl in a func round, after the slew repairs and before
# the setup repair. The setup paths that are left after routing cross from
# one region's clock branch to another's, where the 5% derate of the
# sign-off constraints takes about 45 ps from the 300 ps of clock path that
# launch and capture do not share: in run eco-06 the worst path launched
# from u_flow.head_read_address[1] at 315.5 ps and captured at
# u_table.head[0] at 269.5 ps, although both clock pins have a late arrival
# of about 315 ps. Its capture flop has hold slack to spare, and the flops
# that it launches to have more. A flop whose setup slack at D is short
# therefore gets a clock buffer of its own in front of its clock pin when
#   - the slack of the paths that it launches exceeds that at its D by at
#     least two steps, so that the delay helps the worse of the two;
#   - its hold slack at D, at the fast corner, covers a step and the
#     margin;
#   - its clock pin's late arrival plus a step stays below the latest
#     register's, so that insertion delay and skew do not grow, and below
#     the ceiling, so that a later route leaves room under the insertion
#     limit (in run clean-04 a delayed u_table.head flop became the latest
#     sink, at 339.2 ps against 350 ps);
#   - it is not a register of an mc_ or d2d_ port path, whose budgets count
#     from the tree's mean.
# Flops on one clock net share a buffer, eight at most. A pass is repeated
# on the new timing, so that a flop whose launch paths end at a flop that
# the pass before delayed can follow it, and a flop may take a second step.

# Delay of one step at the slow corner (one BUFx4f_ASAP7_75t_SL with a
# single load, as the clock stage's trims), and the allowance for a step at
# the fast corner
set ::skew_cell BUFx4f_ASAP7_75t_SL
set ::skew_step 18.0
set ::skew_fast_step 12.0
set ::skew_hold_margin 8.0
set ::skew_passes 3
set ::skew_ceiling 335.0
set ::skew_buffers 0

# A property of a pin in ps, or the given default where it has none
proc skew_property {pin property default} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    return $default
  }
  return $value
}

proc skew_captures {} {
  set dbu [$::block getDbUnitsPerMicron]

  # The registers of the mc_ and d2d_ port paths, found as the clock report
  # finds them
  set inputs [get_ports {mc_* d2d_*} -filter "direction == input"]
  set outputs [get_ports {mc_* d2d_*} -filter "direction == output"]
  set port_cells {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                 [get_fanin -to $outputs -startpoints_only -flat]] {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }

  for {set pass 1} {$pass <= $::skew_passes} {incr pass} {
    # The core_clk flops' clock pins and the latest late arrival among them
    set clock_pins {}
    set latest 0.0
    foreach pin [all_registers -clock core_clk -clock_pins] {
      set arrival [skew_property $pin arrival_max_rise 0.0]
      dict set clock_pins [get_full_name [get_cells -of_objects $pin]] [list $pin $arrival]
      set latest [expr {max($latest, $arrival)}]
    }

    # Pick the flops
    set groups {}
    set picked 0
    set seen {}
    # Take the endpoints' pins before any other query: a query that updates
    # the timing frees the path ends, and reading one then crashed
    set ends [lmap path_end [find_timing_paths -path_delay max -group_path_count 2000 \
                               -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
      [$path_end path] pin
    }]
    foreach pin $ends {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[get_property $pin lib_pin_name] ne "D" || ![dict exists $clock_pins $name] ||
          [dict exists $port_cells $name] || [dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      lassign [dict get $clock_pins $name] clock_pin arrival
      set capture [skew_property $pin slack_max 1e9]
      # Bound the step by the hold slack at SI as well, since the chains
      # link the flops of one leaf net (design review row E3)
      set hold [skew_property $pin slack_min -1e9]
      foreach scan_in [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SI"] {
        set hold [expr {min($hold, [skew_property $scan_in slack_min 1e9])}]
      }
      set launch 1e9
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set launch [expr {min($launch, [skew_property $output slack_max 1e9])}]
      }
      if {$launch - $capture < 2 * $::skew_step ||
          $hold < $::skew_fast_step + $::skew_hold_margin ||
          $arrival + 1.05 * $::skew_step > min($latest, $::skew_ceiling)} {
        continue
      }
      set net [get_full_name [get_nets -of_objects $clock_pin]]
      dict lappend groups $net [list $clock_pin [sta::sta_to_db_inst $cell]]
      incr picked
    }
    if {$picked == 0} {
      progress "skew pass $pass: no flop qualifies"
      break
    }

    # One buffer for each group of up to eight flops on one clock net, at
    # the group's centre
    set added 0
    dict for {net members} $groups {
      for {set first 0} {$first < [llength $members]} {incr first 8} {
        set chunk [lrange $members $first [expr {$first + 7}]]
        set xs {}
        set ys {}
        foreach member $chunk {
          lassign [[lindex $member 1] getLocation] x y
          lappend xs $x
          lappend ys $y
        }
        set cx [expr {([tcl::mathop::+ {*}$xs] / double([llength $xs])) / $dbu}]
        set cy [expr {([tcl::mathop::+ {*}$ys] / double([llength $ys])) / $dbu}]
        incr ::skew_buffers
        set old_net [[[lindex $chunk 0 1] findITerm CLK] getNet]
        insert_buffer -buffer_cell $::skew_cell -load_pins [lmap member $chunk {lindex $member 0}] \
          -location [list $cx $cy] -buffer_name eco_skew_$::skew_buffers -net_name eco_skew_net_$::skew_buffers
        # insert_buffer appends a number to the net name that it is given
        set net [[[lindex $chunk 0 1] findITerm CLK] getNet]
        if {$net eq $old_net} {
          error "eco: skew buffer $::skew_buffers left [[lindex $chunk 0 1] getName] on [$net getName]"
        }
        $net setSigType CLOCK
        incr added
      }
    }
    progress [format "skew pass %d: %d flops behind %d new clock buffers; setup %s ps, hold %s ps" \
      $pass $picked $added [sta::format_time [sta::worst_slack_cmd max] 1] \
      [sta::format_time [sta::worst_slack_cmd min] 1]]
  }
}
