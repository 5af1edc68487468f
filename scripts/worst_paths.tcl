# ============================================================================
# worst_paths.tcl
# Worst setup and hold paths of one level alone
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
load_scenes 7_final

# The three corners' files are one extraction, so the slow file serves
# every scene, as in the final stage
read_spef $build_dir/7_final_slow.spef

set out $::env(PATHS_OUT)

# Five worst ends of every group, setup at SS and hold at FF
report_checks -path_delay max -scenes func_slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 2 > $out/${level}_setup_ss.paths
report_checks -path_delay min -scenes func_fast -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 2 > $out/${level}_hold_ff.paths

# Five worst ends whatever their group
proc worst_ends {scene side file} {
  set channel [open $file w]
  set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 5 \
              -endpoint_path_count 1 -sort_by_slack]
  set rows {}
  foreach end $ends {
    lappend rows [list [get_property $end slack] \
                       [get_full_name [get_property $end startpoint]] \
                       [get_full_name [get_property $end endpoint]]]
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 4] {
    puts $channel [format "%8.2f  %s -> %s" {*}$row]
  }
  close $channel
}
worst_ends func_slow max $out/${level}_setup_ss.txt
worst_ends func_fast min $out/${level}_hold_ff.txt

report_checks -path_delay max -scenes func_slow -format slack_only > $out/${level}_groups_ss.txt
report_checks -path_delay min -scenes func_fast -format slack_only > $out/${level}_groups_ff.txt
