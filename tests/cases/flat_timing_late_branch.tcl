# ============================================================================
# flat_timing_late_branch.tcl
# One AHB register clocked through a buffer string
# ============================================================================

# Eight buffers are put between hclk and the clock pin of one AHB slave
# register, so that its clock arrives far after the rest of hclk's tree.
set flop ""
foreach cell [get_cells u_ahb_slave.*] {
  if {[string match SDFH* [get_property $cell ref_name]]} {
    set flop $cell
    break
  }
}
if {$flop eq ""} {
  error "flat_timing_late_branch: no AHB slave register"
}
set clock_pin [get_pins -of_objects $flop -filter "name == CLK"]
set net [get_nets -of_objects $clock_pin]
disconnect_pin $net $clock_pin

for {set stage 0} {$stage < 8} {incr stage} {
  set buffer [make_instance late_branch_$stage BUFx2_ASAP7_75t_L]
  connect_pin $net [get_pins late_branch_$stage/A]
  set net [make_net late_branch_net_$stage]
  connect_pin $net [get_pins late_branch_$stage/Y]
}
connect_pin $net $clock_pin
puts "flat_timing_late_branch: [get_full_name $clock_pin] is clocked through 8 buffers"
