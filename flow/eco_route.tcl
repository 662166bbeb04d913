# Ironwork-ECT ECO detailed route

# Route in detail and return the number of violations in the report. The
# router can stop with DRT-1231 (a pin without an access point) on a net
# that kept its wires, even one that the edit never touched. The nets of
# that pin's cell then lose their wires and the route starts again, as the
# router's own log advises. A clock net keeps its wires unless the pin
# itself is its load, since a new clock wire moves the arrivals.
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
      foreach other [$inst getITerms] {
        set net [$other getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" &&
            ([$net getSigType] ne "CLOCK" || $other eq $iterm)} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
      if {$cleared == 0} {
        error "eco: DRT-1231 at $name, and no net of [$inst getName] has wires to take off"
      }
      progress "DRT-1231 at $name: $cleared nets of [$inst getName] lose their wires"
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
