# Leaf splitting after the tree (sourced by post_cts.tcl, before the SRAM
# clock pins are hung and before balancing).
#
# The tree builder stops its H-tree where a region holds few sinks, so the
# sparse registers that clk reaches without a gate came out on eight leaves
# whose clock pins spread over up to 98 x 70 um, and one clk_ce leaf over
# 129 um. After routing, those pins had 130 ps of clock slew at the typical
# corner against the 60 ps limit (run signoff-2). On the global route of the
# same layout, every leaf whose clock pins and driver span less than 45 um
# (half perimeter) stayed under 25 ps, and every leaf over 30 ps spanned
# 63 um or more (run skew-grt-1).
#
# A leaf net whose clock pins and driver span more than max_span is cut into
# clusters by halving along the longer side until each spans at most
# cluster_span. The cluster nearest the leaf driver stays on it, if the two
# together span at most max_span; every other cluster gets a driver of its
# own, of the leaf driver's type, at the cluster's centre, driven from the
# leaf driver's input net, so that it sits at the same depth of the tree. A
# driver left without loads is removed. Balancing (clock_balance.tcl) then
# sets each leaf's arrival. New instances and nets are named clock_split_*.

namespace eval ::clock_split {
  variable max_span 40.0
  variable cluster_span 30.0
  variable count 0
}

# Clock pins of registers, clock gates and SRAMs on a net: {iterm x y}, in
# database units, at each pin's instance origin.
proc ::clock_split::clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set name [[$iterm getMTerm] getName]
    if {([$master isSequential] && $name eq "CLK") ||
        ([string match fakeram* [$master getName]] && $name eq "clk")} {
      lassign [[$iterm getInst] getLocation] x y
      lappend pins [list $iterm $x $y]
    }
  }
  return $pins
}

# Half perimeter of the pins' bounding box, in database units.
proc ::clock_split::span {pins} {
  set xs [lsort -integer [lmap p $pins {lindex $p 1}]]
  set ys [lsort -integer [lmap p $pins {lindex $p 2}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Halves along the longer side, at the median, until every cluster spans at
# most limit database units.
proc ::clock_split::clusters {pins limit} {
  if {[llength $pins] < 2 || [span $pins] <= $limit} {
    return [list $pins]
  }
  set xs [lsort -integer [lmap p $pins {lindex $p 1}]]
  set ys [lsort -integer [lmap p $pins {lindex $p 2}]]
  set index [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $index $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [clusters [lrange $sorted $half end] $limit]]
}

proc ::clock_split::centre {pins} {
  set n [llength $pins]
  set sx 0
  set sy 0
  foreach p $pins {
    incr sx [lindex $p 1]
    incr sy [lindex $p 2]
  }
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc ::clock_split::run {report_file} {
  variable max_span
  variable cluster_span
  variable count
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $report_file w]
  puts $report "Leaf splitting: leaves whose clock pins span more than $max_span um (half perimeter)"
  puts $report "are cut into clusters of at most $cluster_span um, each with a driver of its own."
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set pins [clock_pins $net]
    if {[llength $pins] == 0} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set with_driver [concat $pins [list [list "" $dx $dy]]]
    if {[span $with_driver] <= $max_span * $dbu} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} {
      utl::error FLW 841 "clock_split: [$driver getName] has no input net"
    }
    set groups [clusters $pins [expr {$cluster_span * $dbu}]]
    # The cluster nearest the leaf driver stays on it, where the two together
    # keep within max_span.
    set keep -1
    set best -1
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [centre [lindex $groups $i]] cx cy
      set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set keep $i
      }
    }
    set kept [concat [lindex $groups $keep] [list [list "" $dx $dy]]]
    if {[span $kept] > $max_span * $dbu} {
      set keep -1
    }
    puts $report [format "%-40s %3d clock pins over %6.1f um with the driver: %d clusters" \
      [$net getName] [llength $pins] [expr {[span $with_driver] / double($dbu)}] [llength $groups]]
    set master [$driver getMaster]
    for {set i 0} {$i < [llength $groups]} {incr i} {
      set group [lindex $groups $i]
      if {$i == $keep} {
        puts $report [format "  kept on %-30s %3d pins over %5.1f um" [$driver getName] \
          [llength $group] [expr {[span $group] / double($dbu)}]]
        continue
      }
      incr count
      set buffer [odb::dbInst_create $block $master "clock_split_$count"]
      $buffer setLocation {*}[centre $group]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $input
      set new_net [odb::dbNet_create $block "clock_split_net_$count"]
      $new_net setSigType CLOCK
      [$buffer findITerm Y] connect $new_net
      foreach p $group {
        set iterm [lindex $p 0]
        $iterm disconnect
        $iterm connect $new_net
      }
      lassign [centre $group] cx cy
      puts $report [format "  clock_split_%-22d %3d pins over %5.1f um at (%.1f, %.1f)" $count \
        [llength $group] [expr {[span $group] / double($dbu)}] [expr {$cx / double($dbu)}] \
        [expr {$cy / double($dbu)}]]
    }
    # A leaf driver left without loads goes.
    if {[llength [$net getITerms]] == 1} {
      puts $report "  [$driver getName] left without loads, removed"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
    incr split
  }
  puts $report "$split leaves split, $count drivers added"
  close $report
  puts "clock_split: $split leaves split, $count drivers added"
}
