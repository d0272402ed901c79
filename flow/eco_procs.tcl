# Procedures of the ECO change scripts, shared by the placement ECO stage (flow/eco.tcl) and
# the metal-only stage (flow/metal_eco.tcl)

set eco_cells {}
set eco_flops {}
set eco_nets {}

proc eco_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name in the start database"
  }
  return $inst
}

proc eco_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc touch {net} {
  dict set ::eco_nets [$net getName] $net
}

# A register by its RTL name. Synthesis keeps every register's name and
# polarity, and marks plain and enabled flops by a suffix.
proc eco_register {register} {
  foreach suffix {$_DFF_P_ $_DFFE_PP_} {
    set inst [$::block findInst "$register$suffix"]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  fail "no register $register in the start database"
}

# Net on the QN pin of a register: the register's value inverted
proc eco_register_output {register} {
  set net [[eco_pin [eco_register $register] QN] getNet]
  if {$net eq "NULL"} {
    fail "QN of $register drives no net"
  }
  return $net
}

# Net on the D pin of a register: its next value, not inverted
proc eco_register_input {register} {
  set net [[eco_pin [eco_register $register] D] getNet]
  if {$net eq "NULL"} {
    fail "D of $register is not connected"
  }
  return $net
}

# Of a net and the buffers that copy it, the copy whose driver is nearest
# to an instance. A new load on a wide tree (a reset, say) hangs there.
proc eco_copy_near {net inst} {
  lassign [$inst getLocation] x y
  set best $net
  set best_distance -1
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        lassign [$cell getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $current
          set best_distance $distance
        }
      } elseif {[string match BUF* [[$cell getMaster] getName]]} {
        set out [[eco_pin $cell Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return $best
}

# Moves one input pin from its net to another
proc eco_replace_input {register pin net} {
  eco_reconnect [eco_register $register] $pin $net
}

# A flat hierarchical name as the netlist reader stores it: a bracket of a
# generate index is escaped, since a bare one marks a bus bit. Sign-off's
# extraction writes every name escaped, and an instance stored with bare
# brackets is then not found when the parasitics are read back.
proc db_name {name} {
  if {[string first "\\" $name] >= 0} {
    fail "name $name is escaped already"
  }
  return [string map {\[ \\\[ \] \\\]} $name]
}

# New nets take a suffix, so that no net shares a name with a new cell
proc eco_net {name} {
  set name [db_name ${name}_net]
  if {[$::block findNet $name] ne "NULL"} {
    fail "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

proc eco_reconnect {inst pin net} {
  set iterm [eco_pin $inst $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# True for a load that only passes the scan path on: a scan input, a
# lockup latch, or a buffer whose loads are all of that kind.
proc scan_only {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SI" || $master eq $::lockup_master} {
    return 1
  }
  if {![string match BUF* $master]} {
    return 0
  }
  set out [[eco_pin $inst Y] getNet]
  if {$out eq "NULL"} {
    return 0
  }
  foreach load [$out getITerms] {
    if {[$load isInputSignal] && ![scan_only $load]} {
      return 0
    }
  }
  return 1
}

# Moves every functional load of a net to another net. The scan path and
# the new cells stay on the old one.
proc eco_move_loads {from to} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal] || [lsearch -exact $::eco_cells [$iterm getInst]] >= 0 || [scan_only $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [eco_pin $inst $pin] connect $to
    incr moved
  }
  if {$moved == 0} {
    fail "no functional load on [$from getName]"
  }
  touch $from
  touch $to
}
