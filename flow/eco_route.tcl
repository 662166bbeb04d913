# Ironwork-ECT ECO detailed route

# Take the wires off every trunk net, the clock nets that carry the
# clock_trunk rule, so that the router routes them again with a clock net
# that lost its wires. Routed beside kept trunk wires, a new clock wire is
# held only to a minimum-width wire's spacing: in run fresh-16 the latest-
# sink step routed the nets of 31 trims that it took off so, and sign-off
# found 12 M6 Metal Spacing markers, each between such a net and a kept
# trunk wire, where the router had reported none. The ECO rounds route the
# trunk again with the signal nets for the same reason (flow/eco.tcl).
# Returns the number of nets that lost their wires.
proc clear_trunk_wires {} {
  set cleared 0
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

# Route in detail and return the number of violations in the report. The
# router can stop with DRT-1231 (a pin without an access point) on a net
# that kept its wires, even one that the edit never touched. The nets of
# that pin's cell then lose their wires and the route starts again, as the
# router's own log advises. A clock net keeps its wires unless the pin
# itself is its load, since a new clock wire moves the arrivals; when one
# loses them, the trunk nets lose theirs too (clear_trunk_wires).
proc eco_detailed_route {drc_report} {
  for {set attempt 1} {1} {incr attempt} {
    progress "detailed route, attempt $attempt"
    file delete $drc_report
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {$attempt >= 4 || [llength $pins] == 0} {
      error "eco: detailed route stopped on attempt $attempt: $message"
    }
    foreach {line name} $pins {
      set iterm [$::block findITerm $name]
      if {$iterm eq "NULL"} {
        set iterm [$::block findITerm [string map {\\ {}} $name]]
      }
      if {$iterm eq "NULL"} {
        error "eco: no pin $name after DRT-1231"
      }
      set inst [$iterm getInst]
      set cleared 0
      set clocks 0
      foreach other [$inst getITerms] {
        set net [$other getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" &&
            ([$net getSigType] ne "CLOCK" || $other eq $iterm)} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
          if {[$net getSigType] eq "CLOCK"} {
            incr clocks
          }
        }
      }
      if {$cleared == 0} {
        error "eco: DRT-1231 at $name, and no net of [$inst getName] has wires to take off"
      }
      progress "DRT-1231 at $name: $cleared nets of [$inst getName] lose their wires"
      if {$clocks > 0} {
        progress "DRT-1231 at $name: a clock net lost its wires, and [clear_trunk_wires] trunk nets lose theirs"
      }
    }
  }
  if {![file exists $drc_report]} {
    error "eco: the detailed router wrote no report $drc_report"
  }
  set report [open $drc_report]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  progress "$violations violations after detailed route, attempt $attempt"
  return $violations
}

# Remove the wires of the nets that a detailed route report names. Clock
# nets keep theirs unless a violation names no other net, since a new clock
# wire moves the arrivals (run eco-03 rerouted two tap roots so). When a
# clock net loses its wires, the trunk nets lose theirs too
# (clear_trunk_wires).
proc clear_reported_nets {report_file} {
  set file [open $report_file]
  set text [read $file]
  close $file
  set names {}
  foreach violation [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $violation] {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [$::block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "eco: no net $name from $report_file"
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
    set signals [lmap net $nets {expr {[$net getSigType] eq "CLOCK" ? [continue] : $net}}]
    foreach net [expr {[llength $signals] ? $signals : $nets}] {
      dict set names $net 1
    }
  }
  set cleared 0
  set clocks 0
  foreach net [dict keys $names] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
      if {[$net getSigType] eq "CLOCK"} {
        incr clocks
      }
    }
  }
  if {$clocks > 0} {
    incr cleared [clear_trunk_wires]
  }
  return $cleared
}

# Route in detail until the report is clean. The violations that a route
# leaves are taken up as the resume mode takes them up: the nets that the
# report names lose their wires and the router routes again, at most
# eco_resumes times, each report kept beside the first with the number of
# its route. Returns the number of violations of the last route.
set ::eco_resumes 3
proc eco_route_clean {drc_report} {
  set violations [eco_detailed_route $drc_report]
  for {set resume 1} {$violations > 0 && $resume <= $::eco_resumes} {incr resume} {
    set kept "[file rootname $drc_report]_$resume.rpt"
    file copy -force $drc_report $kept
    progress "$violations violations left; [clear_reported_nets $kept] nets that $kept names lose their wires, route again ($resume of $::eco_resumes)"
    set violations [eco_detailed_route $drc_report]
  }
  return $violations
}
