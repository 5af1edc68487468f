# ============================================================================
# scan_cut_link.tcl
# Slice layout with one scan link cut
# ============================================================================

# Chain 3 is opened at the scan input of its 401st flop, which is left
# undriven.
set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set count 0} {$count <= 400} {incr count} {
  lassign [next_stage $net] kind flop
  if {$kind ne "flop"} {
    error "scan_cut_link: chain 3 ends after $count flops"
  }
  set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SI] disconnect
puts "scan_cut_link: cut the scan input of [$flop getName]"
