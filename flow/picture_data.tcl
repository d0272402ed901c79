# Macros by role and lane, and the signal pins, as lines of the picture data

proc write_macros_and_pins {out} {
  foreach {role master} {map fakeram_256x64 bank fakeregfile_128x64} {
    dict for {lane inst} [macros_by_lane $master] {
      puts $out [join [list macro $role $lane {*}[box_of $inst]]]
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      puts $out [join [list pin [$bterm getName] [to_microns [$box xMin]] [to_microns [$box yMin]] \
                   [to_microns [$box xMax]] [to_microns [$box yMax]]]]
    }
  }
}
