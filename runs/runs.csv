run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
first-synthesis-slice,2026-12-25,0b70234,rca_slice,synthesis,,,,,,15144,27436,BANKS = 4; estimate at the synthesis layout model
first-synthesis-top,2026-12-25,7cf6ff1,rca_top,synthesis,,,,,,3952,26178,own logic; slices as black boxes
first-place-slice,2026-12-25,6caebdc,rca_slice,placement,24.5,0.0,,,,16131,32502,ideal clocks; 63.0% utilization; RMW loop +50.0 ps
first-place-top,2026-12-25,6caebdc,rca_top,placement,-212.4,-1420.2,,,,217471,34505,fabric ports to EV_NTF count across the slice row
top-fabric-events,2026-12-25,bb12230,rca_top,placement,-23.5,-87.5,,,,217471,34505,event register in the fabric strip; worst path now a scan link
first-route-slice,2026-12-25,8b87ff0,rca_slice,route,32.2,0.0,9.5,0,0,16597,,first clock tree and route; SRAM clocks on the register tree
first-signoff-slice,2026-12-25,8b87ff0,rca_slice,signoff,32.9,0.0,7.1,0,0,16597,33466,FAIL: port buffers; gatesim and mutants stopped at the first edge from a random start
route-slice,2026-12-25,f70fb72,rca_slice,route,24.5,0.0,13.3,0,0,16749,34742,every port buffered; count query registered at the slice edge
route-top,2026-12-25,f70fb72,rca_top,route,1.3,0.0,12.3,0,0,219616,47956,flow budgets of the revision; worst end scan_out[46] in func
signoff-slice-2,2026-12-25,8397cbb,rca_slice,signoff,22.9,0.0,12.4,0,0,16749,34742,FAIL: gatesim from seed2 at the first edge; mutants 23 of 30 (closed later by 25519d4); IR 0.48%
signoff-top-1,2026-12-25,224339f,rca_top,signoff,13.8,0.0,10.4,0,0,219616,47391,FAIL: gatesim on the synthesized netlist; stale pending rows and two structure items since listed; IR 1.36%; DRC 0
eco-revision,2026-12-25,5dcd979,rca_top,eco,4.9,0.0,10.4,0,0,219603,47391,host-link pins to the south edge; 8 resized and 3 of them moved (11 of 1421 allowed); clock tree unchanged; timing logic layout and DRC (602 of 3008 windows) pass
signoff-slice-4,2026-12-25,36bb75f,rca_slice,signoff,22.9,0.0,12.4,0,0,16749,34742,SIGNOFF PASS (28 checks); gatesim 24 of 24 after the bench's start-up fix; layout of slice run 2
signoff-top-2,2026-12-25,2aa9b4f,rca_top,signoff,13.8,0.0,10.4,0,0,219616,47391,every check passes; failed only on the stale levels row under which nothing failed; gatesim 24 of 24; layout of top run 1
clean-signoff,2026-12-25,450e619,all,signoff,,,,0,0,,,make signoff from a fresh clone: SIGNOFF PASS rca_slice and rca_top; rca_top_eco 30 checks pass and record errors (no rows yet); every own check passes; DEFs equal to the judged ones; 124 min
release-slice,2026-12-25,41da8a6,rca_slice,release,22.9,0.0,12.4,0,0,16749,34742,SIGNOFF PASS at the release bars (29 checks)
release-top,2026-12-25,4f7a039,rca_top,release,13.8,0.0,10.4,0,0,219616,47391,SIGNOFF PASS at the release bars (30 checks)
release-top-eco,2026-12-25,a208722,rca_top,release,4.95,0.0,10.35,0,0,219603,47391,pin revision: SIGNOFF PASS at the release bars (31 checks); frozen and goals pass (11 disturbed cells)
flat-eco-first,2026-12-26,51dfb64,rca_top_eco,flat,-15.6,,27.6,,,,,first flat timing of the release 1.0 revision at 442/375/433 ps: six egress outputs short at SS (hl_wb_epoch[12]); chains toward the old east pins
eco-chain-move,2026-12-26,0422605,rca_top_eco,route,54.2,0.0,10.5,0,0,,,chain cells 60 um off their way moved (229 cells and 283 fill); flat egress +54.2 ps at 433 ps and setup +1.7 ps at SS; no repair needed
signoff-top-eco-record,2026-12-26,0422605,rca_top,signoff,5.38,0.0,10.35,0,0,,,pin revision of release 1.0.1: SIGNOFF PASS (30 checks) with --record; 229 disturbed cells
release-1.0.1-first,2026-12-26,55fd4a8,all,release,,,,0,0,,,make signoff-release from a fresh clone away from the lock folder: SIGNOFF PASS rca_slice (28) rca_top (29) rca_top_eco (30) with lock not applicable; every project check passes; DEFs equal to the released ones; 4902 s
release-1.0.1,2026-12-26,55fd4a8,all,release,5.38,0.0,10.35,0,0,,,make signoff-release from a fresh clone beside the lock folder: SIGNOFF PASS rca_slice (29) rca_top (30) rca_top_eco (31) with lock and record passing; every project check passes; DEFs equal to the released ones; 5017 s
first-synthesis-slice-b2,2026-12-26,0a028b3,rca_slice_b2,synthesis,,,,,,8487,20018,BANKS = 2; the base's synthesis script and settings
first-synthesis-top-b2,2026-12-26,0a028b3,rca_top_b2,synthesis,,,,,,,26120,own logic; slices as black boxes
first-layout-b2,2026-12-26,0a028b3,rca_top_b2,final,33.9,0.0,11.9,0,0,191509,,flat timing; floorplan check fails ahb_west (four AHB-Lite pins at 76.0 um of a 75.9 um south quarter)
signoff-slice-b2-first,2026-12-26,3b1c99f,rca_slice_b2,signoff,58.8,0.0,11.2,0,0,15054,24137,second layout; SIGNOFF PASS (28 checks) with --record
signoff-top-b2-first,2026-12-26,94e858f,rca_top_b2,signoff,40.0,0.0,11.9,0,0,191509,,second layout; SIGNOFF FAIL on electrical: 16 slice scan_out pins at 395 ps slew at SS (at most 320)
signoff-slice-b2-record,2026-12-26,63eb7a3,rca_slice_b2,signoff,52.8,0.0,11.7,0,0,15054,24381,third layout (scan outputs held to 250 ps); SIGNOFF PASS (28 checks) with --record
signoff-top-b2-record,2026-12-26,63eb7a3,rca_top_b2,signoff,25.1,0.0,11.5,0,0,191509,48207,third layout; SIGNOFF PASS (29 checks) with --record; levels check on the slice's PASS
release-1.1,2026-12-26,6a7e7b7,rca_*_b2,release,25.1,0.0,11.5,0,0,191509,,make signoff-b2-release from a fresh clone beside the lock folder: SIGNOFF PASS rca_slice_b2 (29) rca_top_b2 (30) with lock and record passing; every project check passes; DEFs equal to the whole runs'; 4444 s
function-111-slice,2026-12-26,8b93b17,rca_slice,function,,,,,,,,lock design bench coverage mutants with --record: bench 15/15; mutants 30/30 20/20; figures unchanged
function-111-top,2026-12-26,8b93b17,rca_top,function,,,,,,,,lock design bench coverage mutants with --record: bench 16/16; mutants 29/30 19/20 (the two survivors shown equivalent)
function-111-slice-b2,2026-12-26,8b93b17,rca_slice_b2,function,,,,,,,,lock design bench coverage mutants with --record: bench 15/15; mutants 30/30 20/20; former survivors 24 (errors) and 112 (evict) caught
function-111-top-b2,2026-12-26,8b93b17,rca_top_b2,function,,,,,,,,lock design bench coverage mutants with --record: bench 16/16; mutants 30/30 20/20
release-1.1.1-b2,2026-12-26,5007516,rca_*_b2,release,25.1,0.0,11.5,0,0,191509,,make signoff-b2-release from a fresh clone beside the lock folder: SIGNOFF PASS rca_slice_b2 (29) rca_top_b2 (30) with lock and record passing; every project check passes; DEFs equal to release 1.1's; 3941 s
release-1.1.1-base,2026-12-26,5007516,rca_slice rca_top rca_top_eco,release,13.8,0.0,10.4,0,0,295783,,make signoff-release from a fresh clone beside the lock folder: SIGNOFF PASS rca_slice (29) rca_top (30) rca_top_eco (31) with lock and record passing; every project check passes; check-layouts passes on all five levels; 5274 s
synthesis-1300-slice,2026-12-26,808eb62,rca_slice_1300,synthesis,-52.8,-1972.1,,,,15142,27118,first synthesis at 769.2 ps; 4618 um2 of standard cells fits the base's outline at 62%
synthesis-1300-top,2026-12-26,808eb62,rca_top_1300,synthesis,-28.7,-951.7,,,,3954,26227,first synthesis at 769.2 ps; own logic; slices as black boxes
layout1-1300-slice,2026-12-26,808eb62,rca_slice_1300,route,-5.0,,,0,0,,,files of 808eb62 before its pin lists and scan-output slew limit; placed +2.9 ps; tree -18.7 ps; slice_id to u_check error registers with the pin placer's own pins
layout1-1300-top,2026-12-26,808eb62,rca_top_1300,route,-76.3,,,0,0,,,files of 808eb62 before its pin lists and scan-output slew limit; placed +24.2 ps (32-bit event counter); routed misses on 5 scan outputs behind the slice's unbuffered scan_out wires
layout2-1300-slice,2026-12-26,808eb62,rca_slice_1300,global route,,,,1,,,,base pins and scan outputs held to 60 ps: one M2 track over in bank 2's logic; route stage stopped
layout3-1300-slice,2026-12-26,901a3ce,rca_slice_1300,route,4.0,0.0,13.3,0,0,16695,83523,M2 kept back 15%; placed -8.1 ps; tree -13.6 ps; worst fab_ntf_addr[12] to u_front.head_addr[12]
layout3-1300-top,2026-12-26,901a3ce,rca_top_1300,route,1.1,0.0,11.6,0,0,219560,320439,placed +46.2 ps; tree +0.2 ps; worst u_slice_2/wb_valid to u_west_merge.fifo_entry_0[189]
function-1300-slice,2026-12-26,808eb62,rca_slice_1300,function,,,,,,,,lock design bench coverage mutants: bench 15/15; mutants 30/30 20/20
function-1300-top,2026-12-26,808eb62,rca_top_1300,function,,,,,,,,lock design bench coverage mutants: bench 16/16; mutants 29/30 18/20; survivors 30 and 98 (equivalent) and 106 (rca_slice_front.sv:68)
whole-1300-slice,2026-12-26,901a3ce,rca_slice_1300,signoff,6.6,0.0,13.0,0,0,26555,,whole run with --record: SIGNOFF PASS (28 checks); 904 s to ir; 1024 s in all
whole-1300-top,2026-12-26,901a3ce,rca_top_1300,signoff,18.2,0.0,11.5,0,0,295783,,whole run with --record: SIGNOFF PASS (29 checks); levels on the slice's PASS; mutants 29/30 18/20; 2034 s
release-1.2,2026-12-26,7195eba,rca_slice_1300 rca_top_1300,release,18.2,0.0,11.5,0,0,295783,,make signoff-1300-release from a fresh clone beside the lock folder: SIGNOFF PASS rca_slice_1300 (29) rca_top_1300 (30) with lock and record passing; every project check passes; then check-base-inputs (192 files) and check-layouts (five released DEFs; second call) pass; 5711 s
landing-1.2,2026-12-26,7195eba,all,ci,,,,,,,,.ci/run in a fresh clone with an empty HOME beside the release run: 25 passed 0 failed; 3503 s
repair-layout-slice,2026-12-27,9ed4df6,rca_slice,route,32.0,,12.9,0,0,,,repaired RTL; flow final report (setup SS, hold FF); registers' arrival spread 35.7 ps at SS
repair-layout-top,2026-12-27,9ed4df6,rca_top,route,31.1,,12.0,0,0,,,repaired RTL; flow final report; spread 29.0 ps
repair-layout-eco,2026-12-27,9ed4df6,rca_top_eco,eco,30.8,,12.0,0,0,,,ECO stage on the repaired base; check-eco 384 of 33307 disturbed (999 allowed)
repair-layout-slice-b2,2026-12-27,9ed4df6,rca_slice_b2,route,56.0,,10.2,0,0,,,repaired RTL; flow final report; spread 32.3 ps
repair-layout1-top-b2,2026-12-27,9ed4df6,rca_top_b2,route,5.3,,11.5,0,0,,,leaf buffers on 18 leaves put 20-36 ps ahead by the trial route; routed spread 70.7 ps; whole run failed port skew at SS (51.2 ps of 41.7)
repair-layout2-top-b2,2026-12-27,0401928,rca_top_b2,route,1.2,,,0,0,,,no leaf buffers (lead 40 ps); spread still 73.3 ps; ntf_accepted[0..2] at 484-487 ps at SS in signoff's clocks run (stopped)
repair-layout3-top-b2,2026-12-27,ba94975,rca_top_b2,route,12.9,,12.0,0,0,,,tree bounded to 20 ps of skew; spread 28.6 ps
repair-layout1-slice-1300,2026-12-27,9ed4df6,rca_slice_1300,route,10.7,,,0,0,,,slice_id at zero budget; the sdc check refuses a zero input delay
repair-layout2-slice-1300,2026-12-27,0401928,rca_slice_1300,route,5.1,,,0,0,,,slice_id at 76.9 ps; whole run failed electrical: one clock gate's SE pin at 337 ps of 320
repair-layout3-slice-1300,2026-12-27,3ddbd74,rca_slice_1300,route,4.3,,10.1,0,0,,,placement repair to 290 ps of slew
repair-layout1-top-1300,2026-12-27,3ddbd74,rca_top_1300,global route,,,,2,,,,route stage stopped: one M2 edge over after repair with 5% of M2 held back
repair-layout2-top-1300,2026-12-27,993939f,rca_top_1300,route,-7.9,,12.3,0,0,,,all of M2; flow setup misses on the 32-bit event counter; signoff --only slack,electrical: -8.8 ps at SS (closed_q to ev_closed_q[29]), 29 pins over 320 ps of slew; not closed
whole-repair-slice,2026-12-27,85c40dd,rca_slice,signoff,27.3,0.0,12.6,0,0,26555,,whole run with --record: SIGNOFF PASS (28 checks); bench before the repair steps; mutants 29/30 20/20; IR 0.53%; 62.76 mW
whole-repair-slice-b2,2026-12-27,85c40dd,rca_slice_b2,signoff,57.6,0.0,5.8,0,0,15054,,whole run with --record: SIGNOFF PASS (28 checks); bench before the repair steps; mutants 29/30 20/20; IR 0.41%; 32.17 mW; record rows written from its report after the worktree's record file was reset
whole-repair-top,2026-12-27,0401928,rca_top,signoff,42.3,0.0,11.9,0,0,295783,,whole run with --record: SIGNOFF PASS (29 checks); levels on the slice's PASS; bench before the repair steps; mutants 29/30 18/20 (new survivor 102 at rca_slice_shadow.sv:117); IR 1.27%; 511.41 mW; DRC 9160 s
whole-repair-slice-1300,2026-12-27,3ddbd74,rca_slice_1300,signoff,11.4,0.0,9.0,,,26555,,whole run stopped after 20 checks passed (electrical slack clocks sdc coverage among them) to leave the machine to the tops' DRC
partial-repair-top-1300,2026-12-27,993939f,rca_top_1300,signoff,-8.8,,,,,,,--only slack,clocks,electrical: setup -8.8 ps at SS (u_regs.closed_q to ev_closed_q[29], 2 of 15041 ends); 29 pins over 320 ps of slew (346 ps worst); stopped before clocks reported
whole-repair-top-b2,2026-12-27,ba94975,rca_top_b2,signoff,8.0,0.0,12.0,0,0,191509,,whole run with --record: SIGNOFF PASS (29 checks); levels on the slice's PASS; bench with the repair steps; port skew 27.0 ps; mutants 29/30 18/20 (survivor 99 at rca_slice_shadow.sv:117); IR 1.18%; 266.24 mW
repair-layout3-top-1300,2026-12-28,9149466,rca_top_1300,route,0.6,,12.6,0,0,,,u_regs.closed_q kept at the AHB end and 290 ps slew in every stage's repair; worst setup at SS on fabric port registers into slice inputs; the slice rebuilt to the same final DEF and views
partial2-repair-top-1300,2026-12-28,9149466,rca_top_1300,signoff,19.7,,12.4,,,,,--only slack,electrical: setup +19.7 ps at SS and hold +12.4 ps at FF; electrical passes (13 of 13)
whole2-repair-slice-1300,2026-12-28,9149466,rca_slice_1300,signoff,11.4,0.0,9.0,0,0,26555,,whole run with --record on the layout of 3ddbd74 (rebuilt to the same final DEF): SIGNOFF PASS (28 checks); bench with the repair steps; mutants 29/30 20/20; IR 0.50%; 68.15 mW; DRC 3260 s
whole-repair-eco,2026-12-28,ddb2b60,rca_top_eco,signoff,27.8,0.0,11.9,0,0,295783,,whole run with --record: SIGNOFF PASS (30 checks); frozen 0 changes (135 cells disturbed, 0.41%); bench with the repair steps before late_mark_ended; mutants 29/30 18/20 (survivors 29 100 102); IR 1.27%; 511.39 mW; DRC 10258 s
whole2-repair-slice,2026-12-28,9149466,rca_slice,signoff,27.3,0.0,12.6,0,0,26555,,whole run with --record on the layout of 9ed4df6 again: SIGNOFF PASS (28 checks); bench with the repair steps before late_mark_ended; mutants 29/30 20/20; IR 0.53%; 62.76 mW; DRC 4735 s
whole2-repair-slice-b2,2026-12-28,eb471d0,rca_slice_b2,signoff,57.6,0.0,5.8,0,0,15054,,whole run with --record on the layout of 9ed4df6 again: SIGNOFF PASS (28 checks); bench with the repair steps and late_mark_ended; mutants 29/30 20/20; IR 0.41%; 32.17 mW; DRC 3258 s
whole-repair-top-1300,2026-12-28,9149466,rca_top_1300,signoff,19.7,0.0,12.4,0,0,295783,,whole run with --record on the third layout: SIGNOFF PASS (29 checks); levels on the slice's PASS; bench with the repair steps before late_mark_ended; mutants 29/30 17/20 (survivors 29 100 102 107); IR 1.38%; 555.41 mW (600.9 in release 1.2); DRC 10839 s
whole2-repair-top,2026-12-28,eb471d0,rca_top,signoff,42.3,0.0,11.9,0,0,295783,,whole run with --record on the layout of 9ed4df6 again: SIGNOFF PASS (29 checks); levels on the slice's PASS; bench with the repair steps and late_mark_ended; mutants 29/30 19/20 (102 caught by test=evict; survivors 29 100); IR 1.27%; 511.41 mW; DRC 10534 s
