# ============================================================================
# ungated_registers_bad_activity.tcl
# Workload activity of the ungated-register case netlist
# ============================================================================

# Toggles a second and duty, as the sign-off command writes them: clk runs
# at 1.2 GHz, u_bus.value changes on half the cycles and u_pipe.stage on
# one in a hundred.
set "::so::activity(clk)" {2.4e+09 0.5}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(u_gated.entry\[0\]\$_DFFE_PP_.QN)" {2e+08 0.5}
set "::so::activity(u_gated.entry\[1\]\$_DFFE_PP_.QN)" {1e+08 0.5}
set "::so::activity(u_gated.entry\[2\]\$_DFFE_PP_.QN)" {6.66667e+07 0.5}
set "::so::activity(u_gated.entry\[3\]\$_DFFE_PP_.QN)" {2e+08 0.5}
set "::so::activity(u_data.word\[0\]\$_DFFE_PP_.QN)" {3e+08 0.5}
set "::so::activity(u_data.word\[1\]\$_DFFE_PP_.QN)" {1.5e+08 0.5}
set "::so::activity(u_data.word\[2\]\$_DFFE_PP_.QN)" {1e+08 0.5}
set "::so::activity(u_data.word\[3\]\$_DFFE_PP_.QN)" {3e+08 0.5}
set "::so::activity(u_data.word\[4\]\$_DFFE_PP_.QN)" {1.5e+08 0.5}
set "::so::activity(u_data.word\[5\]\$_DFFE_PP_.QN)" {1e+08 0.5}
set "::so::activity(u_data.word\[6\]\$_DFFE_PP_.QN)" {3e+08 0.5}
set "::so::activity(u_data.word\[7\]\$_DFFE_PP_.QN)" {1.5e+08 0.5}
set "::so::activity(u_data.word\[8\]\$_DFFE_PP_.QN)" {1e+08 0.5}
set "::so::activity(u_data.word\[9\]\$_DFFE_PP_.QN)" {3e+08 0.5}
set "::so::activity(u_count.value\[0\]\$_DFFE_PP_.QN)" {6e+08 0.5}
set "::so::activity(u_count.value\[1\]\$_DFFE_PP_.QN)" {3e+08 0.5}
set "::so::activity(u_count.value\[2\]\$_DFFE_PP_.QN)" {2e+08 0.5}
set "::so::activity(u_count.value\[3\]\$_DFFE_PP_.QN)" {6e+08 0.5}
set "::so::activity(u_count.value\[4\]\$_DFFE_PP_.QN)" {3e+08 0.5}
set "::so::activity(u_count.value\[5\]\$_DFFE_PP_.QN)" {2e+08 0.5}
set "::so::activity(u_count.value\[6\]\$_DFFE_PP_.QN)" {6e+08 0.5}
set "::so::activity(u_count.value\[7\]\$_DFFE_PP_.QN)" {3e+08 0.5}
set "::so::activity(u_pipe.stage\[0\]\$_DFFE_PP_.QN)" {1.2e+07 0.5}
set "::so::activity(u_pipe.stage\[1\]\$_DFFE_PP_.QN)" {6e+06 0.5}
set "::so::activity(u_pipe.stage\[2\]\$_DFFE_PP_.QN)" {4e+06 0.5}
set "::so::activity(u_pipe.stage\[3\]\$_DFFE_PP_.QN)" {1.2e+07 0.5}
set "::so::activity(u_pipe.stage\[4\]\$_DFFE_PP_.QN)" {6e+06 0.5}
set "::so::activity(u_pipe.stage\[5\]\$_DFFE_PP_.QN)" {4e+06 0.5}
set "::so::activity(u_pipe.stage\[6\]\$_DFFE_PP_.QN)" {1.2e+07 0.5}
set "::so::activity(u_pipe.stage\[7\]\$_DFFE_PP_.QN)" {6e+06 0.5}
set "::so::activity(u_pipe.stage\[8\]\$_DFFE_PP_.QN)" {4e+06 0.5}
set "::so::activity(u_bus.value\[0\]\$_DFFE_PP_.QN)" {6e+08 0.5}
set "::so::activity(u_bus.value\[1\]\$_DFFE_PP_.QN)" {3e+08 0.5}
set "::so::activity(u_bus.value\[2\]\$_DFFE_PP_.QN)" {2e+08 0.5}
set "::so::activity(u_bus.value\[3\]\$_DFFE_PP_.QN)" {6e+08 0.5}
set "::so::activity(u_bus.value\[4\]\$_DFFE_PP_.QN)" {3e+08 0.5}
set "::so::activity(u_bus.value\[5\]\$_DFFE_PP_.QN)" {2e+08 0.5}
set "::so::activity(u_bus.value\[6\]\$_DFFE_PP_.QN)" {6e+08 0.5}
set "::so::activity(u_bus.value\[7\]\$_DFFE_PP_.QN)" {3e+08 0.5}
set "::so::activity(u_bus.value\[8\]\$_DFFE_PP_.QN)" {2e+08 0.5}
set "::so::activity(u_bus.value\[9\]\$_DFFE_PP_.QN)" {6e+08 0.5}
set "::so::activity(u_bus.value\[10\]\$_DFFE_PP_.QN)" {3e+08 0.5}
set "::so::activity(u_bus.value\[11\]\$_DFFE_PP_.QN)" {2e+08 0.5}
set "::so::activity(u_sync.stage1\$_DFF_P_.QN)" {163947 0.01}
set "::so::activity(u_sync.stage2\$_DFF_P_.QN)" {163947 0.01}
set "::so::activity(u_flag\$_DFFE_PP_.QN)" {491842 0.3}
