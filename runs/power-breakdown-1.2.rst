.. Written by scripts/power_breakdown.py from the levels' final layouts; do not edit.
.. The final layouts as release 1.2 left them, written at commit 8ef80b3.

Each level's own logic, computed at TT with the workload's activity, against the sign-off figure that it divides, in mW; the SRAMs or hardened slices stand at sign-off's figure. Activity is the share of the pins reached by the timer's activity propagation that hold the file's figure; the pins fed only by macro outputs are not reached and keep none.

==============  =====  =========  =============  =======  =========  ========  ============  =======  ==========  ==================
Level           Clock  Registers  Combinational  Leakage  Own logic  Sign-off  Difference %   Macros  Activity %  Pins fed by macros
==============  =====  =========  =============  =======  =========  ========  ============  =======  ==========  ==================
rca_slice       2.496      4.681          0.866    0.112      8.043     8.082         -0.47   59.103      100.00               5,536
rca_top         5.434     10.374          1.810    0.200     17.618    17.494         +0.70  537.479      100.00               8,088
rca_top_eco     5.436     10.374          1.819    0.200     17.629    17.503         +0.72  537.479      100.00               8,088
rca_slice_b2    1.499      2.750          0.541    0.045      4.791     4.785         +0.13   29.538      100.00               2,845
rca_top_b2      5.312     10.425          1.489    0.219     17.226    17.104         +0.72  274.584      100.00               8,663
rca_slice_1300  2.731      5.065          0.932    0.098      8.727     8.772         -0.51   63.972      100.00               5,864
rca_top_1300    5.988     11.270          1.791    0.197     19.049    18.913         +0.72  581.956      100.00               8,373
==============  =====  =========  =============  =======  =========  ========  ============  =======  ==========  ==================

Cells of each final layout. Synthesized cells are logic cells of the synthesized netlist, of which some are kept to the final layout, swapped to scan flops or resized there; placed logic cells are the placed instances less physical-only cells (taps, row ends, decaps, fillers) and less the SRAMs or hardened slices.

==============  ===========  ======  ==========  =======  =======  =============  ======  ===========
Level           Synthesized    Kept  Scan flops  Resized   Placed  Physical-only  Macros  Logic cells
==============  ===========  ======  ==========  =======  =======  =============  ======  ===========
rca_slice            27,259  22,632       6,633    2,957   82,881         48,131       8       34,742
rca_top              26,310  26,302       6,863    5,231  323,980        276,581       8       47,391
rca_top_eco          26,310  26,302       6,863    5,231  323,980        276,581       8       47,391
rca_slice_b2         20,014  17,781       4,747    1,407   55,017         30,632       4       24,381
rca_top_b2           26,112  26,104       6,863    5,347  281,418        233,203       8       48,207
rca_slice_1300       27,110  22,731       6,633    2,473   83,523         48,804       8       34,711
rca_top_1300         26,219  26,211       6,863    4,637  320,439        273,148       8       47,283
==============  ===========  ======  ==========  =======  =======  =============  ======  ===========

Own logic of ``rca_slice`` by unit and by kind of added cell, in mW.

========================================  ======  =====  =========  =============  =======  =====
Unit or added cells                        Cells  Clock  Registers  Combinational  Leakage  Total
========================================  ======  =====  =========  =============  =======  =====
u_bank                                    12,136  0.006      3.074          0.387    0.022  3.467
u_bank.u_merge                             2,462  0.000      1.773          0.021    0.005  1.794
u_bank.u_mask_ram                            532  0.000      0.000          0.082    0.001  0.082
u_bank.u_walker                              337  0.000      0.063          0.001    0.000  0.064
u_bank.u_tag_ram                             624  0.000      0.000          0.058    0.001  0.058
u_bank.u_evict_gate                            8  0.004      0.000          0.001    0.000  0.005
u_bank.u_walk_gate                             4  0.003      0.000          0.000    0.000  0.003
u_wbq                                      2,551  0.000      1.143          0.046    0.006  1.188
u_wbq.g_queue[*]                             600  0.000      0.882          0.000    0.002  0.882
u_front                                      381  0.000      0.204          0.003    0.001  0.208
u_shadow                                   3,534  0.017      0.125          0.004    0.009  0.146
u_shadow.g_region[*]                       1,824  0.017      0.016          0.000    0.005  0.034
u_check                                      594  0.000      0.104          0.006    0.003  0.110
u_counters                                 2,409  0.018      0.026          0.009    0.011  0.053
u_counters.g_region[*]                       702  0.018      0.016          0.000    0.002  0.034
clock tree buffers (clkbuf)                  532  2.306      0.000          0.000    0.002  2.306
setup repair rebuilt logic (remap)         5,444  0.000      0.000          0.217    0.028  0.217
SRAM clock buffers (clkbuf_sram)               8  0.149      0.000          0.000    0.000  0.149
slew and load repair buffers (load_slew)     633  0.000      0.000          0.062    0.007  0.062
hold repair buffers (hold)                 4,841  0.000      0.000          0.056    0.008  0.056
rca_slice module                           1,027  0.000      0.005          0.032    0.003  0.036
setup repair buffers (rebuffer)              399  0.000      0.000          0.024    0.005  0.024
input port buffers (input)                   146  0.000      0.000          0.011    0.003  0.011
output port buffers (output)                 106  0.000      0.000          0.010    0.004  0.010
tie cells (tie)                                1  0.000      0.000          0.000    0.000  0.000
own logic                                 34,742  2.496      4.681          0.866    0.112  8.043
========================================  ======  =====  =========  =============  =======  =====

Cells of ``rca_slice``'s final layout by the stage and kind that added them, with their LEF area in um2.

=======================  ============================  ======  ========
First in                 Kind                           Cells  Area um2
=======================  ============================  ======  ========
synthesis                synthesized cells             22,632   4,159.3
synthesis                SRAMs                              8  11,235.8
floorplan and scan swap  tap cells                        780      22.7
floorplan and scan swap  row end cells                  2,810      81.9
placement                tie cells                          1       0.0
placement                input port buffers               146      14.0
placement                output port buffers              106      15.0
placement                slew and load repair buffers     630      83.7
placement                setup repair buffers             224      18.7
placement                setup repair rebuilt logic        25       2.6
clock tree               hold repair buffers            2,513     224.6
clock tree               setup repair buffers             175      16.8
clock tree               setup repair rebuilt logic     5,307     606.0
clock tree               SRAM clock buffers                 8       1.2
clock tree               clock tree buffers               532      81.3
routing                  hold repair buffers            2,328     172.7
routing                  slew and load repair buffers       3       0.4
routing                  setup repair rebuilt logic       112      12.3
routing                  decap cells                   29,847   7,699.2
routing                  filler cells                  14,694     304.1
=======================  ============================  ======  ========

Own logic of ``rca_top`` by unit and by kind of added cell, in mW.

========================================  ======  =====  =========  =============  =======  ======
Unit or added cells                        Cells  Clock  Registers  Combinational  Leakage   Total
========================================  ======  =====  =========  =============  =======  ======
u_region_table                             5,946  0.000      2.371          0.011    0.015   2.382
u_west_merge                               2,945  0.000      1.271          0.060    0.007   1.331
u_east_merge                               2,935  0.000      1.278          0.052    0.004   1.330
u_broadcast                                1,734  0.000      1.202          0.002    0.004   1.204
u_west_queue                               2,239  0.000      0.998          0.037    0.004   1.035
u_east_queue                               2,243  0.000      0.991          0.039    0.003   1.031
u_egress                                   3,033  0.000      0.705          0.139    0.007   0.844
u_close_engine                             1,118  0.000      0.421          0.002    0.002   0.423
u_error_log                                  637  0.000      0.410          0.002    0.002   0.412
u_regs                                       641  0.000      0.278          0.006    0.002   0.284
u_sequence                                   584  0.000      0.160          0.010    0.003   0.170
u_dlg_ingress                                107  0.000      0.150          0.000    0.000   0.150
u_reg_crossing                               293  0.000      0.080          0.002    0.002   0.082
u_reg_crossing.u_req_sync                      3  0.000      0.004          0.000    0.000   0.004
u_ahb_slave                                  160  0.000      0.023          0.001    0.001   0.024
u_ahb_slave.u_ack_sync                         3  0.000      0.001          0.000    0.000   0.001
u_ahb_slave.u_irq_sync                         4  0.000      0.001          0.000    0.000   0.001
u_ahb_slave.u_alive_sync                       3  0.000      0.001          0.000    0.000   0.001
u_reset_tree                                  39  0.000      0.021          0.000    0.000   0.021
u_reset_tree.u_sync                            5  0.000      0.003          0.000    0.000   0.003
u_fabric_events                               16  0.000      0.015          0.000    0.000   0.015
clock tree buffers (clkbuf)                  498  5.434      0.000          0.000    0.001   5.434
slew and load repair buffers (load_slew)  14,060  0.000      0.000          0.869    0.093   0.869
setup repair buffers (rebuffer)            1,823  0.000      0.000          0.355    0.023   0.355
input port buffers (input)                   711  0.000      0.000          0.055    0.004   0.055
hold repair buffers (hold)                 2,496  0.000      0.000          0.053    0.003   0.053
rca_top module                             1,655  0.000      0.000          0.051    0.006   0.051
output port buffers (output)                 314  0.000      0.000          0.041    0.004   0.041
wire length repair buffers (max_length)    1,020  0.000      0.000          0.021    0.007   0.021
long wire buffers (wire)                     119  0.000      0.000          0.001    0.001   0.001
tie cells (tie)                               25  0.000      0.000          0.000    0.000   0.000
own logic                                 47,391  5.434     10.374          1.810    0.200  17.618
========================================  ======  =====  =========  =============  =======  ======

Cells of ``rca_top``'s final layout by the stage and kind that added them, with their LEF area in um2.

=======================  ============================  =======  =========
First in                 Kind                            Cells   Area um2
=======================  ============================  =======  =========
synthesis                synthesized cells              26,302    4,526.7
synthesis                hardened slices                     8  212,443.1
floorplan and scan swap  tap cells                       3,443      100.4
floorplan and scan swap  row end cells                  20,872      608.6
placement                tie cells                          48        2.1
placement                input port buffers                711       62.8
placement                output port buffers               314       27.8
placement                slew and load repair buffers    4,308      415.1
placement                wire length repair buffers        631       52.9
placement                long wire buffers                  10        1.0
placement                setup repair buffers            1,684      178.1
clock tree               hold repair buffers               603       53.0
clock tree               slew and load repair buffers       15        1.3
clock tree               wire length repair buffers         18        1.4
clock tree               long wire buffers                   1        0.1
clock tree               setup repair buffers               43        4.6
clock tree               clock tree buffers                498       74.8
routing                  hold repair buffers             1,893      140.1
routing                  slew and load repair buffers    9,737      843.0
routing                  wire length repair buffers        371       34.5
routing                  long wire buffers                 108       18.5
routing                  setup repair buffers               96       13.1
routing                  decap cells                   215,808   61,630.3
routing                  filler cells                   36,458      745.2
=======================  ============================  =======  =========

Own logic of ``rca_top_eco`` by unit and by kind of added cell, in mW.

========================================  ======  =====  =========  =============  =======  ======
Unit or added cells                        Cells  Clock  Registers  Combinational  Leakage   Total
========================================  ======  =====  =========  =============  =======  ======
u_region_table                             5,946  0.000      2.371          0.011    0.015   2.382
u_west_merge                               2,945  0.000      1.271          0.060    0.007   1.331
u_east_merge                               2,935  0.000      1.278          0.052    0.004   1.330
u_broadcast                                1,734  0.000      1.202          0.002    0.004   1.204
u_west_queue                               2,239  0.000      0.998          0.037    0.004   1.035
u_east_queue                               2,243  0.000      0.991          0.039    0.003   1.031
u_egress                                   3,033  0.000      0.705          0.139    0.007   0.844
u_close_engine                             1,118  0.000      0.421          0.002    0.002   0.423
u_error_log                                  637  0.000      0.410          0.002    0.002   0.412
u_regs                                       641  0.000      0.278          0.006    0.002   0.284
u_sequence                                   584  0.000      0.160          0.010    0.003   0.170
u_dlg_ingress                                107  0.000      0.150          0.000    0.000   0.150
u_reg_crossing                               293  0.000      0.080          0.002    0.002   0.082
u_reg_crossing.u_req_sync                      3  0.000      0.004          0.000    0.000   0.004
u_ahb_slave                                  160  0.000      0.023          0.001    0.001   0.024
u_ahb_slave.u_ack_sync                         3  0.000      0.001          0.000    0.000   0.001
u_ahb_slave.u_irq_sync                         4  0.000      0.001          0.000    0.000   0.001
u_ahb_slave.u_alive_sync                       3  0.000      0.001          0.000    0.000   0.001
u_reset_tree                                  39  0.000      0.021          0.000    0.000   0.021
u_reset_tree.u_sync                            5  0.000      0.003          0.000    0.000   0.003
u_fabric_events                               16  0.000      0.015          0.000    0.000   0.015
clock tree buffers (clkbuf)                  498  5.436      0.000          0.000    0.001   5.436
slew and load repair buffers (load_slew)  14,060  0.000      0.000          0.868    0.093   0.868
setup repair buffers (rebuffer)            1,823  0.000      0.000          0.355    0.023   0.355
input port buffers (input)                   711  0.000      0.000          0.055    0.004   0.055
hold repair buffers (hold)                 2,496  0.000      0.000          0.053    0.003   0.053
rca_top module                             1,655  0.000      0.000          0.052    0.006   0.052
output port buffers (output)                 314  0.000      0.000          0.051    0.004   0.051
wire length repair buffers (max_length)    1,020  0.000      0.000          0.021    0.007   0.021
long wire buffers (wire)                     119  0.000      0.000          0.001    0.001   0.001
tie cells (tie)                               25  0.000      0.000          0.000    0.000   0.000
own logic                                 47,391  5.436     10.374          1.819    0.200  17.629
========================================  ======  =====  =========  =============  =======  ======

Cells of ``rca_top_eco``'s final layout by the stage and kind that added them, with their LEF area in um2.

=======================  ============================  =======  =========
First in                 Kind                            Cells   Area um2
=======================  ============================  =======  =========
synthesis                synthesized cells              26,302    4,526.7
synthesis                hardened slices                     8  212,443.1
floorplan and scan swap  tap cells                       3,443      100.4
floorplan and scan swap  row end cells                  20,872      608.6
placement                tie cells                          48        2.1
placement                input port buffers                711       62.8
placement                output port buffers               314       27.8
placement                slew and load repair buffers    4,308      415.1
placement                wire length repair buffers        631       52.9
placement                long wire buffers                  10        1.0
placement                setup repair buffers            1,684      178.1
clock tree               hold repair buffers               603       53.0
clock tree               slew and load repair buffers       15        1.3
clock tree               wire length repair buffers         18        1.4
clock tree               long wire buffers                   1        0.1
clock tree               setup repair buffers               43        4.6
clock tree               clock tree buffers                498       74.8
routing                  hold repair buffers             1,893      140.1
routing                  slew and load repair buffers    9,737      843.0
routing                  wire length repair buffers        371       34.5
routing                  long wire buffers                 108       18.5
routing                  setup repair buffers               96       13.1
routing                  decap cells                   215,808   61,630.3
routing                  filler cells                   36,458      745.2
=======================  ============================  =======  =========

Own logic of ``rca_slice_b2`` by unit and by kind of added cell, in mW.

========================================  ======  =====  =========  =============  =======  =====
Unit or added cells                        Cells  Clock  Registers  Combinational  Leakage  Total
========================================  ======  =====  =========  =============  =======  =====
u_bank                                     6,218  0.004      1.579          0.278    0.009  1.860
u_bank.u_merge                             1,088  0.000      0.891          0.033    0.002  0.924
u_bank.u_mask_ram                            272  0.000      0.000          0.041    0.000  0.041
u_bank.u_walker                              179  0.000      0.032          0.001    0.000  0.033
u_bank.u_tag_ram                             364  0.000      0.000          0.026    0.000  0.026
u_bank.u_evict_gate                            2  0.003      0.000          0.000    0.000  0.003
u_bank.u_walk_gate                             2  0.001      0.000          0.000    0.000  0.001
u_wbq                                      1,869  0.000      0.701          0.033    0.003  0.734
u_wbq.g_queue[*]                             300  0.000      0.447          0.000    0.001  0.447
u_front                                      451  0.000      0.208          0.007    0.001  0.215
u_shadow                                   3,978  0.017      0.128          0.003    0.008  0.147
u_shadow.g_region[*]                       1,824  0.017      0.020          0.000    0.005  0.037
u_check                                    1,132  0.000      0.100          0.007    0.002  0.107
u_counters                                 3,044  0.017      0.031          0.007    0.007  0.055
u_counters.g_region[*]                       704  0.017      0.021          0.000    0.002  0.038
clock tree buffers (clkbuf)                  446  1.388      0.000          0.000    0.001  1.388
SRAM clock buffers (clkbuf_sram)               4  0.074      0.000          0.000    0.000  0.074
slew and load repair buffers (load_slew)     455  0.000      0.000          0.061    0.002  0.061
setup repair rebuilt logic (remap)         1,977  0.000      0.000          0.054    0.004  0.054
hold repair buffers (hold)                 3,274  0.000      0.000          0.036    0.005  0.036
rca_slice_b2 module                        1,089  0.000      0.005          0.020    0.001  0.025
setup repair buffers (rebuffer)              191  0.000      0.000          0.024    0.001  0.024
input port buffers (input)                   146  0.000      0.000          0.008    0.000  0.008
output port buffers (output)                 106  0.000      0.000          0.004    0.000  0.004
tie cells (tie)                                1  0.000      0.000          0.000    0.000  0.000
own logic                                 24,381  1.499      2.750          0.541    0.045  4.791
========================================  ======  =====  =========  =============  =======  =====

Cells of ``rca_slice_b2``'s final layout by the stage and kind that added them, with their LEF area in um2.

=======================  ============================  ======  ========
First in                 Kind                           Cells  Area um2
=======================  ============================  ======  ========
synthesis                synthesized cells             17,781   3,126.6
synthesis                SRAMs                              4   5,617.9
floorplan and scan swap  tap cells                        481      14.0
floorplan and scan swap  row end cells                  1,586      46.2
placement                tie cells                          1       0.0
placement                input port buffers               146      12.7
placement                output port buffers              106       7.7
placement                slew and load repair buffers     449      57.6
placement                setup repair buffers             191      16.8
placement                setup repair rebuilt logic        65       6.8
clock tree               hold repair buffers            1,840     156.9
clock tree               setup repair rebuilt logic     1,912     222.5
clock tree               SRAM clock buffers                 4       0.6
clock tree               clock tree buffers               446      60.0
routing                  hold repair buffers            1,434     106.2
routing                  slew and load repair buffers       6       0.5
routing                  decap cells                   17,824   4,320.3
routing                  filler cells                  10,741     222.2
=======================  ============================  ======  ========

Own logic of ``rca_top_b2`` by unit and by kind of added cell, in mW.

========================================  ======  =====  =========  =============  =======  ======
Unit or added cells                        Cells  Clock  Registers  Combinational  Leakage   Total
========================================  ======  =====  =========  =============  =======  ======
u_region_table                             5,885  0.000      2.394          0.011    0.015   2.405
u_east_merge                               2,922  0.000      1.275          0.039    0.004   1.314
u_west_merge                               2,922  0.000      1.258          0.042    0.005   1.300
u_broadcast                                1,674  0.000      1.204          0.002    0.004   1.207
u_west_queue                               2,307  0.000      0.995          0.041    0.004   1.036
u_east_queue                               2,280  0.000      0.994          0.031    0.003   1.025
u_egress                                   3,196  0.000      0.702          0.111    0.009   0.813
u_close_engine                             1,005  0.000      0.423          0.001    0.002   0.424
u_error_log                                  616  0.000      0.412          0.002    0.003   0.414
u_regs                                       616  0.000      0.280          0.010    0.002   0.289
u_sequence                                   458  0.000      0.174          0.006    0.002   0.180
u_dlg_ingress                                107  0.000      0.166          0.000    0.000   0.167
u_reg_crossing                               297  0.000      0.085          0.003    0.003   0.088
u_reg_crossing.u_req_sync                      3  0.000      0.003          0.000    0.000   0.003
u_ahb_slave                                  159  0.000      0.023          0.001    0.001   0.024
u_ahb_slave.u_ack_sync                         3  0.000      0.001          0.000    0.000   0.001
u_ahb_slave.u_irq_sync                         4  0.000      0.001          0.000    0.000   0.001
u_ahb_slave.u_alive_sync                       3  0.000      0.001          0.000    0.000   0.001
u_reset_tree                                  38  0.000      0.021          0.000    0.000   0.021
u_reset_tree.u_sync                            5  0.000      0.003          0.000    0.000   0.003
u_fabric_events                               16  0.000      0.018          0.001    0.000   0.018
clock tree buffers (clkbuf)                  470  5.312      0.000          0.000    0.001   5.312
slew and load repair buffers (load_slew)  14,295  0.000      0.000          0.747    0.109   0.747
setup repair buffers (rebuffer)            2,441  0.000      0.000          0.293    0.028   0.293
input port buffers (input)                   717  0.000      0.000          0.038    0.003   0.038
rca_top_b2 module                          1,628  0.000      0.000          0.033    0.005   0.033
hold repair buffers (hold)                 2,877  0.000      0.000          0.031    0.004   0.031
wire length repair buffers (max_length)      925  0.000      0.000          0.027    0.009   0.027
output port buffers (output)                 331  0.000      0.000          0.021    0.003   0.021
tie cells (tie)                               25  0.000      0.000          0.000    0.000   0.000
own logic                                 48,207  5.312     10.425          1.489    0.219  17.226
========================================  ======  =====  =========  =============  =======  ======

Cells of ``rca_top_b2``'s final layout by the stage and kind that added them, with their LEF area in um2.

=======================  ============================  =======  =========
First in                 Kind                            Cells   Area um2
=======================  ============================  =======  =========
synthesis                synthesized cells              26,104    4,543.5
synthesis                hardened slices                     8  120,429.5
floorplan and scan swap  tap cells                       3,443      100.4
floorplan and scan swap  row end cells                  12,304      358.8
placement                tie cells                          47        2.1
placement                input port buffers                717       59.2
placement                output port buffers               331       25.7
placement                slew and load repair buffers    4,528      462.8
placement                wire length repair buffers        373       33.8
placement                setup repair buffers            1,871      193.2
clock tree               hold repair buffers               580       49.2
clock tree               slew and load repair buffers       14        1.2
clock tree               wire length repair buffers          2        0.2
clock tree               setup repair buffers              447       48.3
clock tree               clock tree buffers                470       70.7
routing                  hold repair buffers             2,297      176.8
routing                  slew and load repair buffers    9,753      849.8
routing                  wire length repair buffers        550       57.8
routing                  setup repair buffers              123       16.1
routing                  decap cells                   184,910   52,623.4
routing                  filler cells                   32,546      671.7
=======================  ============================  =======  =========

Own logic of ``rca_slice_1300`` by unit and by kind of added cell, in mW.

========================================  ======  =====  =========  =============  =======  =====
Unit or added cells                        Cells  Clock  Registers  Combinational  Leakage  Total
========================================  ======  =====  =========  =============  =======  =====
u_bank                                    12,122  0.007      3.329          0.414    0.024  3.750
u_bank.u_merge                             2,464  0.000      1.921          0.024    0.005  1.945
u_bank.u_mask_ram                            541  0.000      0.000          0.101    0.003  0.101
u_bank.u_walker                              310  0.000      0.068          0.001    0.000  0.069
u_bank.u_tag_ram                             600  0.000      0.000          0.063    0.001  0.063
u_bank.u_evict_gate                            7  0.004      0.000          0.001    0.000  0.005
u_bank.u_walk_gate                             5  0.003      0.000          0.000    0.000  0.003
u_wbq                                      2,326  0.000      1.237          0.041    0.004  1.278
u_wbq.g_queue[*]                             600  0.000      0.957          0.000    0.002  0.957
u_front                                      367  0.000      0.222          0.004    0.001  0.226
u_shadow                                   3,762  0.020      0.133          0.004    0.009  0.157
u_shadow.g_region[*]                       1,823  0.020      0.017          0.000    0.005  0.037
u_check                                      709  0.000      0.112          0.006    0.005  0.118
u_counters                                 2,411  0.019      0.028          0.003    0.005  0.050
u_counters.g_region[*]                       700  0.019      0.017          0.000    0.002  0.036
clock tree buffers (clkbuf)                  475  2.524      0.000          0.000    0.002  2.524
setup repair rebuilt logic (remap)         5,524  0.000      0.000          0.221    0.023  0.221
SRAM clock buffers (clkbuf_sram)               8  0.160      0.000          0.000    0.000  0.160
setup repair buffers (rebuffer)              603  0.000      0.000          0.083    0.007  0.083
hold repair buffers (hold)                 4,546  0.000      0.000          0.055    0.007  0.055
slew and load repair buffers (load_slew)     571  0.000      0.000          0.044    0.005  0.044
rca_slice_1300 module                      1,034  0.000      0.005          0.036    0.003  0.040
input port buffers (input)                   146  0.000      0.000          0.013    0.002  0.013
output port buffers (output)                 106  0.000      0.000          0.008    0.002  0.008
tie cells (tie)                                1  0.000      0.000          0.000    0.000  0.000
own logic                                 34,711  2.731      5.065          0.932    0.098  8.727
========================================  ======  =====  =========  =============  =======  =====

Cells of ``rca_slice_1300``'s final layout by the stage and kind that added them, with their LEF area in um2.

=======================  ============================  ======  ========
First in                 Kind                           Cells  Area um2
=======================  ============================  ======  ========
synthesis                synthesized cells             22,731   4,164.8
synthesis                SRAMs                              8  11,235.8
floorplan and scan swap  tap cells                        780      22.7
floorplan and scan swap  row end cells                  2,810      81.9
placement                tie cells                          1       0.0
placement                input port buffers               146      12.7
placement                output port buffers              106       8.7
placement                slew and load repair buffers     570      71.9
placement                setup repair buffers             271      19.4
placement                setup repair rebuilt logic        86       9.1
clock tree               hold repair buffers            2,349     199.8
clock tree               setup repair buffers             188      16.5
clock tree               setup repair rebuilt logic     5,438     596.6
clock tree               SRAM clock buffers                 8       1.2
clock tree               clock tree buffers               475      79.5
routing                  hold repair buffers            2,197     162.5
routing                  slew and load repair buffers       1       0.1
routing                  setup repair buffers             144      11.9
routing                  decap cells                   30,277   7,750.3
routing                  filler cells                  14,937     307.1
=======================  ============================  ======  ========

Own logic of ``rca_top_1300`` by unit and by kind of added cell, in mW.

========================================  ======  =====  =========  =============  =======  ======
Unit or added cells                        Cells  Clock  Registers  Combinational  Leakage   Total
========================================  ======  =====  =========  =============  =======  ======
u_region_table                             5,962  0.000      2.585          0.007    0.011   2.592
u_east_merge                               2,939  0.000      1.389          0.058    0.005   1.447
u_west_merge                               2,938  0.000      1.377          0.061    0.006   1.438
u_broadcast                                1,676  0.000      1.310          0.002    0.004   1.311
u_west_queue                               2,261  0.000      1.074          0.052    0.003   1.126
u_east_queue                               2,255  0.000      1.074          0.045    0.003   1.119
u_egress                                   3,173  0.000      0.760          0.148    0.007   0.907
u_close_engine                             1,093  0.000      0.457          0.001    0.002   0.458
u_error_log                                  623  0.000      0.448          0.001    0.002   0.449
u_regs                                       625  0.000      0.296          0.007    0.002   0.302
u_sequence                                   500  0.000      0.172          0.009    0.002   0.182
u_dlg_ingress                                107  0.000      0.175          0.000    0.000   0.176
u_reg_crossing                               280  0.000      0.091          0.002    0.002   0.093
u_reg_crossing.u_req_sync                      3  0.000      0.003          0.000    0.000   0.003
u_ahb_slave                                  153  0.000      0.023          0.001    0.001   0.024
u_ahb_slave.u_ack_sync                         3  0.000      0.001          0.000    0.000   0.001
u_ahb_slave.u_irq_sync                         4  0.000      0.001          0.000    0.000   0.001
u_ahb_slave.u_alive_sync                       3  0.000      0.001          0.000    0.000   0.001
u_reset_tree                                  38  0.000      0.023          0.000    0.000   0.023
u_reset_tree.u_sync                            5  0.000      0.003          0.000    0.000   0.003
u_fabric_events                               16  0.000      0.016          0.000    0.000   0.016
clock tree buffers (clkbuf)                  505  5.988      0.000          0.000    0.001   5.988
slew and load repair buffers (load_slew)  13,645  0.000      0.000          0.787    0.096   0.787
setup repair buffers (rebuffer)            1,864  0.000      0.000          0.397    0.022   0.397
input port buffers (input)                   717  0.000      0.000          0.066    0.008   0.066
output port buffers (output)                 322  0.000      0.000          0.047    0.004   0.047
rca_top_1300 module                        1,594  0.000      0.000          0.046    0.005   0.046
wire length repair buffers (max_length)      923  0.000      0.000          0.028    0.008   0.028
hold repair buffers (hold)                 3,048  0.000      0.000          0.027    0.004   0.027
long wire buffers (wire)                       1  0.000      0.000          0.000    0.000   0.000
tie cells (tie)                               25  0.000      0.000          0.000    0.000   0.000
own logic                                 47,283  5.988     11.270          1.791    0.197  19.049
========================================  ======  =====  =========  =============  =======  ======

Cells of ``rca_top_1300``'s final layout by the stage and kind that added them, with their LEF area in um2.

=======================  ============================  =======  =========
First in                 Kind                            Cells   Area um2
=======================  ============================  =======  =========
synthesis                synthesized cells              26,211    4,517.7
synthesis                hardened slices                     8  212,443.1
floorplan and scan swap  tap cells                       3,443      100.4
floorplan and scan swap  row end cells                  20,872      608.6
placement                tie cells                          47        2.1
placement                input port buffers                717       59.4
placement                output port buffers               322       24.6
placement                slew and load repair buffers    4,263      419.9
placement                wire length repair buffers        530       44.2
placement                setup repair buffers            1,732      173.4
clock tree               hold repair buffers               663       56.5
clock tree               slew and load repair buffers       18        1.4
clock tree               clock tree buffers                505       77.4
routing                  hold repair buffers             2,385      180.5
routing                  slew and load repair buffers    9,364      793.3
routing                  wire length repair buffers        393       40.6
routing                  long wire buffers                   1        0.1
routing                  setup repair buffers              132       16.5
routing                  decap cells                   214,242   61,713.4
routing                  filler cells                   34,591      705.4
=======================  ============================  =======  =========
