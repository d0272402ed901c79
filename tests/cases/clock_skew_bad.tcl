# Copy of a clock tree with eight extra buffers in front of one register, which the clock tree check must reject

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# The round-done output register, which is also on a port path
set register ""
foreach inst [$block getInsts] {
  if {[string match {u_issue_ctrl.dec_round_done*} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set register $inst
    break
  }
}
if {$register eq ""} {
  puts "no dec_round_done register in $::env(GOOD_DEF)"
  exit 1
}

set clock_pin [$register findITerm CLK]
set previous [$clock_pin getNet]
$clock_pin disconnect
lassign [$register getLocation] x y
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < 8} {incr index} {
  set buffer [odb::dbInst_create $block $master "skew_delay_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block "skew_delay_net_$index"]
  [$buffer findITerm Y] connect $previous
}
$clock_pin connect $previous
puts "eight buffers put in front of [$register getName]/CLK"

write_def $::env(BAD_DEF)
