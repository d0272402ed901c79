# ECO 1: each gathered magnitude is limited to 48 before boxplus level 1
#
# A gathered register holds m[5:0] and its QN output carries ~m. The limit
# leaves bits 5 and 4 alone and clears bits 3 to 0 when both are set:
#   ~limited[b] = ~m[b] | (m[5] & m[4]),  m[5] & m[4] = NOR(~m[5], ~m[4])
# so each port takes one NOR2 and four OR2 cells in front of boxplus. They
# are LVT, because this stage is the block's tightest. The scan path keeps
# the register's own output.

for {set port 0} {$port < 2 * $lanes} {incr port} {
  set register "u_xbar.gen_port\[$port\].u_port.gathered"
  set prefix eco1_port$port

  set both_high [eco_net ${prefix}_both_high]
  eco_cell NOR2x2_ASAP7_75t_L ${prefix}_both_high \
    [list A [eco_register_output "$register\[5\]"] B [eco_register_output "$register\[4\]"] Y $both_high]

  for {set bit 0} {$bit < 4} {incr bit} {
    set raw [eco_register_output "$register\[$bit\]"]
    set limited [eco_net ${prefix}_limited_n$bit]
    eco_cell OR2x2_ASAP7_75t_L ${prefix}_limit$bit [list A $raw B $both_high Y $limited]
    eco_move_loads $raw $limited
  }
}
