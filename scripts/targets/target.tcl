# PASS or FAIL line, and the exit status that goes with it
proc verdict {target passed figure} {
  if {$passed} {
    puts "PASS $target $figure"
  } else {
    puts "FAIL $target $figure"
  }
  return $passed
}

proc give_up {target reason} {
  puts "FAIL $target $reason"
  exit 1
}

# An input named by an environment variable, which must exist
proc input_file {target name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up $target "$name is not set"
  }
  foreach path $::env($name) {
    if {![file readable $path]} {
      give_up $target "$name names $path, which does not exist"
    }
  }
  return $::env($name)
}

# Placed standard cells that carry logic: macros and physical-only cells
# (taps, end caps, fillers, decaps, antenna diodes) are left out. Tie cells
# drive constants into the logic, so they count.
proc logic_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    if {[string match ENDCAP* [$master getType]] ||
        [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# The SAIF reader takes no '/' inside a name, and the flat database keeps
# the synthesis hierarchy in its names, so every '/' becomes '__' in the
# simulated netlist and in the database that reads its activity.
proc plain_names {target block} {
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first / $name] < 0} {
      continue
    }
    # The narrowed database keeps its slashes escaped ("u_lcm\/u_macro"),
    # which must go with the slash, or the simulated netlist's names lose
    # the backslash and no activity reaches those cells.
    if {![$object rename [string map {\\/ __ / __} $name]]} {
      give_up $target "$name cannot be renamed, its plain name is taken"
    }
  }
}
