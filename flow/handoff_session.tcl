# Pieces shared by the hand-off timing sessions (flow/handoff_arrivals.tcl,
# flow/handoff_slack.tcl): a failure line, one corner's Liberty, and the
# routed block read as sign-off reads it for one mode.

source [file join [file dirname [info script]] settings.tcl]

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# The cells' Liberty of one corner and the macros'
proc read_corner_liberty {corner} {
  foreach lib [concat [lmap lib $::slow_libs {string map [list _SS_ _${corner}_] $lib}] $::macro_libs] {
    if {![file exists $lib]} {
      stop "no $corner Liberty $lib"
    }
    read_liberty $lib
  }
}

# The final layout with the mode's own constraints and the clock arrival
# helper. The extraction is read before and after the constraints, because
# the helper's arrival query keeps the nets' reduced models from before the
# loads.
proc read_layout {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  read_def $::results_dir/final/$::design.def
  read_spef $::results_dir/final/$::design.spef
}

proc read_mode_session {mode} {
  read_layout
  set ::clock_tree_built 1
  uplevel #0 [list source [file join $::mode_sdc_dir $mode.sdc]]
  set_propagated_clock [all_clocks]
  read_spef $::results_dir/final/$::design.spef
}

# The block's cell in its Liberty view of one corner, on a top whose ports are the cell's pins,
# declared as in the hand-off netlist
proc read_liberty_view {handoff_dir handoff_cell corner work_dir} {
  set view_file $handoff_dir/${handoff_cell}_$corner.lib
  if {![file exists $view_file]} {
    stop "no view $view_file"
  }
  read_liberty $view_file
  set ports {}
  set declarations {}
  set input [open $handoff_dir/$handoff_cell.v]
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([^\s;]+)\s*;} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range$name;"
    } elseif {[llength $ports] && [regexp {^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $input
  if {![llength $ports]} {
    stop "no port declarations in $handoff_dir/$handoff_cell.v"
  }
  set top_file $work_dir/liberty_top_$corner.v
  set top [open $top_file w]
  puts $top "module liberty_top ([join $ports {, }]);"
  puts $top [join $declarations "\n"]
  puts $top "  $handoff_cell u_block ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
  puts $top "endmodule"
  close $top
  read_verilog $top_file
  link_design liberty_top
}

# Port constraints that a Liberty view can take as well as the layout: each port against its
# own clock at the clock port, with the mode's loads and derates and no drivers, as the views
# are written. Both clocks get 10 ns, since only the arcs are compared. The macros' extra
# derate reaches no port path, because every port is registered.
proc plain_port_constraints {} {
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name pclk -period 10000 [get_ports pclk]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports scan_en]
  set_load 4 [get_ports {dec_rdata* dec_round_done dec_round_slot*}]
  set_load 10 [get_ports {prdata* pready pslverr scan_out*}]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_input_delay 0 -clock clk [get_ports {ro_* dec_ren dec_raddr*}]
  set_output_delay 0 -clock clk [get_ports {dec_rdata* dec_round_done dec_round_slot*}]
  set_input_delay 0 -clock pclk [get_ports {psel penable pwrite paddr* pwdata*}]
  set_output_delay 0 -clock pclk [get_ports {prdata* pready pslverr}]
}
