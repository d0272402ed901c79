# ECO 2: the quantizer rounds half up and saturates at 255, and each lane
# gets a sticky saturation flag that SATURATION reads and clears
#
# The weight register's D net already carries q = (L << s) >> 3, cut to
# 8 bits. With product = L << s:
#   rounding bit  r = product[2], which is L[2 - s] for s up to 2, else 0
#   saturation    v = product >= 2048, that is s = 7 with L[5] or L[4],
#                     or s = 6 with L[5]
#   weight        w = v ? 255 : q + r
# A half only occurs at s up to 2, where q is at most 31, so the increment
# never carries past bit 5. Registers' QN nets carry their values inverted.

# Lane logic

proc lane_nets {lane} {
  set base "gen_lane\[$lane\].u_edge_lane"
  set nets [dict create]
  for {set bit 0} {$bit < 6} {incr bit} {
    dict set nets merged_n$bit [eco_register_output "$base.u_merge.result\[$bit\]"]
  }
  for {set bit 0} {$bit < 3} {incr bit} {
    dict set nets scale_n$bit [eco_register_output "$base.tag_scale\[5\]\[$bit\]"]
  }
  dict set nets valid_n [eco_register_output "$base.tag_valid\[5\]"]
  for {set bit 0} {$bit < 8} {incr bit} {
    dict set nets weight$bit [eco_register_input "$base.u_quantizer.weight\[$bit\]"]
  }
  return $nets
}

set reset_root [eco_register_output u_core_reset.u_sync.q]
set flag_nets {}
set clear_nets {}

for {set lane 0} {$lane < $lanes} {incr lane} {
  set base "gen_lane\[$lane\].u_edge_lane"
  set prefix eco2_lane$lane
  set in [lane_nets $lane]

  # True values of the bits that the rounding bit picks
  foreach name {merged_n0 merged_n1 merged_n2 scale_n0 scale_n1} {
    set true [string map {_n {}} $name]
    dict set in $true [eco_net ${prefix}_$true]
    eco_cell INVx1_ASAP7_75t_R ${prefix}_$true [list A [dict get $in $name] Y [dict get $in $true]]
  }

  # Rounding bit
  set pick2 [eco_net ${prefix}_pick2]
  set pick1 [eco_net ${prefix}_pick1]
  set pick0 [eco_net ${prefix}_pick0]
  set round [eco_net ${prefix}_round]
  eco_cell AND4x1_ASAP7_75t_R ${prefix}_pick2 [list A [dict get $in scale_n2] B [dict get $in scale_n1] \
    C [dict get $in scale_n0] D [dict get $in merged2] Y $pick2]
  eco_cell AND4x1_ASAP7_75t_R ${prefix}_pick1 [list A [dict get $in scale_n2] B [dict get $in scale_n1] \
    C [dict get $in scale0] D [dict get $in merged1] Y $pick1]
  eco_cell AND4x1_ASAP7_75t_R ${prefix}_pick0 [list A [dict get $in scale_n2] B [dict get $in scale1] \
    C [dict get $in scale_n0] D [dict get $in merged0] Y $pick0]
  eco_cell OR3x1_ASAP7_75t_R ${prefix}_round [list A $pick2 B $pick1 C $pick0 Y $round]

  # Saturation: the inverted condition inside, then NOR3 of the scale bits
  set high_n [eco_net ${prefix}_high_n]
  set saturate [eco_net ${prefix}_saturate]
  eco_cell OA21x2_ASAP7_75t_R ${prefix}_high_n [list A1 [dict get $in scale_n0] A2 [dict get $in merged_n4] \
    B [dict get $in merged_n5] Y $high_n]
  eco_cell NOR3x1_ASAP7_75t_R ${prefix}_saturate [list A [dict get $in scale_n2] B [dict get $in scale_n1] \
    C $high_n Y $saturate]

  # Increment by the rounding bit, then saturation over every bit
  set carry $round
  for {set bit 0} {$bit < 8} {incr bit} {
    set weight [dict get $in weight$bit]
    if {$bit < 6} {
      set sum [eco_net ${prefix}_sum$bit]
      eco_cell XOR2x1_ASAP7_75t_R ${prefix}_sum$bit [list A $weight B $carry Y $sum]
      if {$bit < 5} {
        set next [eco_net ${prefix}_carry[expr {$bit + 1}]]
        eco_cell AND2x2_ASAP7_75t_R ${prefix}_carry[expr {$bit + 1}] [list A $weight B $carry Y $next]
        set carry $next
      }
    } else {
      set sum $weight
    }
    set rounded [eco_net ${prefix}_weight$bit]
    eco_cell OR2x2_ASAP7_75t_R ${prefix}_weight$bit [list A $sum B $saturate Y $rounded]
    eco_replace_input "$base.u_quantizer.weight\[$bit\]" D $rounded
  }

  # Sticky flag: set by a valid saturating entry, else kept unless cleared,
  # and cleared by the core reset, whose synchronizer's QN is high in reset
  set valid [eco_net ${prefix}_valid]
  set set_flag [eco_net ${prefix}_set]
  set keep [eco_net ${prefix}_keep]
  set next_n [eco_net ${prefix}_next_n]
  set flag_d [eco_net ${prefix}_flag_d]
  set flag_n [eco_net ${prefix}_flag_n]
  set clear [eco_net ${prefix}_clear]
  eco_cell INVx1_ASAP7_75t_R ${prefix}_valid [list A [dict get $in valid_n] Y $valid]
  eco_cell AND2x2_ASAP7_75t_R ${prefix}_set [list A $saturate B $valid Y $set_flag]
  eco_cell NOR2x1_ASAP7_75t_R ${prefix}_keep [list A $flag_n B $clear Y $keep]
  eco_cell NOR2x1_ASAP7_75t_R ${prefix}_next_n [list A $set_flag B $keep Y $next_n]
  set quantizer [eco_register "$base.u_quantizer.weight\[0\]"]
  set reset_net [eco_copy_near $reset_root $quantizer]
  eco_cell NOR2x1_ASAP7_75t_R ${prefix}_flag_d [list A $next_n B $reset_net Y $flag_d]
  eco_flop "$base.saturated\$_DFFE_PP_" $flag_d $flag_n $quantizer
  lappend flag_nets $flag_n
  lappend clear_nets $clear
}

# Register block: SATURATION is register 3 of the window at 0x8000, where
# address bit 15 is set. A write in the decode cycle (state 1) clears the
# flags whose data bits are 1. A read puts the flags into the answer, whose D
# net holds 0 for that register until now. The answer register loads in the
# decode cycle and at the end of a map wait (state 2, wait count 3), so the
# read term follows both, as the RTL's does.
proc csr_net {name} {
  return [eco_net eco2_csr_$name]
}
proc csr_output {register} {
  return [eco_register_output "u_csr.$register"]
}
foreach name {state1 decode address_low address_selected wait_end_low wait_end answer_state write clear_n read_n} {
  set $name [csr_net $name]
}
eco_cell INVx1_ASAP7_75t_R eco2_csr_state1 [list A [csr_output "state\[1\]"] Y $state1]
eco_cell NOR2x1_ASAP7_75t_R eco2_csr_decode [list A [csr_output "state\[0\]"] B $state1 Y $decode]
eco_cell NOR3x1_ASAP7_75t_R eco2_csr_address_low [list A [csr_output "address\[3\]"] B [csr_output "address\[2\]"] \
  C [csr_output "address\[15\]"] Y $address_low]
eco_cell AND2x2_ASAP7_75t_R eco2_csr_address_selected [list A $address_low B [csr_output "address\[4\]"] Y $address_selected]
eco_cell NOR3x1_ASAP7_75t_R eco2_csr_wait_end_low [list A [csr_output "state\[1\]"] B [csr_output "wait_count\[1\]"] \
  C [csr_output "wait_count\[0\]"] Y $wait_end_low]
eco_cell AND2x2_ASAP7_75t_R eco2_csr_wait_end [list A $wait_end_low B [csr_output "state\[0\]"] Y $wait_end]
eco_cell OR2x2_ASAP7_75t_R eco2_csr_answer_state [list A $decode B $wait_end Y $answer_state]
eco_cell INVx1_ASAP7_75t_R eco2_csr_write [list A [csr_output write] Y $write]
eco_cell NAND3x2_ASAP7_75t_L eco2_csr_clear_n [list A $decode B $address_selected C $write Y $clear_n]
eco_cell NAND3x1_ASAP7_75t_R eco2_csr_read_n [list A $answer_state B $address_selected C [csr_output write] Y $read_n]

# The decode stays beside the register block's state, so that the write
# register, which also selects the answer, drives only short new wires. The
# clear runs from there to every lane, so its two gates are strong LVT cells.
set state_register [eco_register "u_csr.state\[0\]"]
foreach name {state1 decode address_low address_selected wait_end_low wait_end answer_state write clear_n read_n} {
  eco_place_near [eco_instance eco2_csr_$name] $state_register
}

for {set lane 0} {$lane < $lanes} {incr lane} {
  set prefix eco2_csr_lane$lane
  set data_register [eco_register "u_csr.wdata\[$lane\]"]
  set clear_gate [eco_cell NOR2x2_ASAP7_75t_L ${prefix}_clear \
    [list A $clear_n B [eco_register_output "u_csr.wdata\[$lane\]"] Y [lindex $clear_nets $lane]]]
  eco_place_near $clear_gate $data_register
  set shown [eco_net ${prefix}_shown]
  set answer [eco_net ${prefix}_answer]
  eco_cell NOR2x1_ASAP7_75t_R ${prefix}_shown [list A $read_n B [lindex $flag_nets $lane] Y $shown]
  eco_cell OR2x2_ASAP7_75t_R ${prefix}_answer [list A [eco_register_input "u_csr.xfer_rdata\[$lane\]"] B $shown Y $answer]
  eco_replace_input "u_csr.xfer_rdata\[$lane\]" D $answer
}
