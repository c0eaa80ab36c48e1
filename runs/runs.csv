run,date,stage,wns_ps,tns_ps,hold_wns_ps,overflow_tracks,drc,cell_area_um2,utilization_pct
place_received,2026-12-19,place,14.2,0,16.7,3819 over reserve / 0 raw,,6651.2,51.1
place_corners,2026-12-19,place,70.4,0,1.0,,,6653.3,51.1
cts_listed_nets,2026-12-19,cts,,,,,,,
grt_first_tree,2026-12-19,global route,23.1,0,10.9,4745 over reserve / 0 raw,,,53.9
grt_port_buffers,2026-12-20,global route,19.0,0,10.9,1148 over reserve / 0 raw,,,
grt_region_cut,2026-12-20,global route,,,,2255 over reserve / 0 raw,,,
grt_upper_reserve,2026-12-20,global route,17.2,0,10.9,124 over reserve / 0 raw,,7089.9,53.6
grt_scan_order,2026-12-20,global route,14.7,0,11.5,67 over reserve / 0 raw,,7058.3,53.4
grt_output_taps,2026-12-20,global route,22.3,0,10.9,138 over reserve / 0 raw,,7024.2,53.2
route_first,2026-12-20,final,23.5,0,9.2,138 over reserve / 0 raw,0,7024.2,53.2
signoff_full_first,2026-12-20,sign-off,35.2,0,9.2,,0,,
route_final,2026-12-20,final,28.0,0,9.4,131 over reserve / 0 raw,0,7051.2,53.4
signoff_full_final,2026-12-20,sign-off,36.0,0,8.5,,0,6894.5,
ir_bump_pads,2026-12-20,final,28.6,0,9.2,,,,
signoff_pdn,2026-12-20,sign-off (placement lvs slack routing drc),42.7,0,7.0,,4 (M9.W.5),6813,
ir_two_wires,2026-12-20,final,28.6,0,9.1,,0,,
signoff_pdn2,2026-12-20,sign-off (grid macros slack routing drc power ir),42.3,0,6.8,,0,,
signoff_main,2026-12-20,sign-off,27.8,0,5.1,,0,6869.3,53.2
ir_offset,2026-12-20,sign-off (ir power),,,,,,,
signoff_b_eq,2026-12-20,stepping B sign-off (equiv frozen slack electrical),-162.5,-153800,5.2,,0,,
signoff_record,2026-12-20,sign-off (SIGNOFF PASS),27.8,0,5.1,,0,6869.3,53.2
respin_trial_100,2026-12-20,global route (stepping B trial),-76.6,-587.5,,155 over reserve / 0 raw,,,
respin_trial_150,2026-12-20,global route (stepping B trial),13.4,0,,155 over reserve / 0 raw,,,
respin_keep,2026-12-20,stepping B sign-off (equiv slack electrical),22.8,0,5.9,,0,,
respin_timing,2026-12-20,sign-off (slack electrical),60.5,0,8.2,,0,,
respin_b,2026-12-20,stepping B sign-off (equiv frozen slack electrical goals),20.7,0,4.7,,0,,
signoff_respin,2026-12-20,sign-off (SIGNOFF PASS),60.5,0,8.2,,0,6955.4,53.7
signoff_respin_b,2026-12-20,stepping B sign-off (SIGNOFF OPEN: frozen tool row),20.7,0,4.7,,0,6955.4,53.7
mutants_respin,2026-12-20,sign-off (lock design bench coverage mutants),,,,,,,
mutants_respin_b,2026-12-20,stepping B sign-off (lock design bench coverage mutants),,,,,,,
release_run_a,2026-12-20,release sign-off from a clean checkout (SIGNOFF PASS),60.5,0,8.2,,0,6955.4,53.7
release_run_b,2026-12-20,release stepping B sign-off from a clean checkout (SIGNOFF OPEN: frozen tool row),20.7,0,4.7,,0,6955.4,53.7
release_check_a,2026-12-20,signoff run --release on the release build (SIGNOFF PASS),60.5,0,8.2,,0,6955.4,53.7
release_check_b,2026-12-20,stepping B signoff run --release on the release build (SIGNOFF FAIL: frozen tool row alone),20.7,0,4.7,,0,6955.4,53.7
bench_close_mark,2026-12-20,function checks and gate-level runs of both steppings (bench coverage mutants gatesim),,,,,,,
close_mark_release_a,2026-12-20,signoff run --release with the close-mark testbench (SIGNOFF PASS),60.5,0,8.2,,0,6955.4,53.7
close_mark_signoff_b,2026-12-20,stepping B whole sign-off with the close-mark testbench (SIGNOFF OPEN: frozen tool row),20.7,0,4.7,,0,6955.4,53.7
stepping_c_trial_gate,2026-12-20,stepping C trial on routed stepping B (flop beside the MGMT_ID clock gate),-11.9,-473.6,,,,,
stepping_c_trial_enable,2026-12-20,stepping C trial (flop among the offer gates; strobe from the clock gate's enable),-24.8,-25.3,,,,,
stepping_c_trial_port_reset,2026-12-20,stepping C trial (strobe without reset; reset from the port buffer's net),-6.4,-14.4,,,,,
stepping_c_trial,2026-12-20,stepping C trial (reset from the tree net nearest the flop),11.0,0,,,,,
signoff_c_timing,2026-12-20,stepping C routed: signoff --only slack electrical,16.8,0,5.3,,,,
signoff_c_logic,2026-12-20,stepping C routed: signoff --only size equiv rtl structure frozen (frozen M1 tool row),,,,,,,
release_11_a,2026-12-21,make signoff from a clean checkout of 3cd7f0f (SIGNOFF PASS),60.5,0,8.2,,0,6955.4,53.7
release_11_b,2026-12-21,stepping B in the same run (SIGNOFF OPEN: frozen tool row),20.7,0,4.7,,0,6955.4,53.7
review_cases,2026-12-21,function checks of the three steppings with the review cases (bench coverage mutants),,,,,,,
gatesim_review,2026-12-21,gate-level bench of the three steppings with the review cases (24 of 24 each),,,,,,,
release_11_c,2026-12-21,stepping C in the same run (SIGNOFF OPEN: frozen tool row; record written),16.8,0,5.3,,0,6955.4,53.7
frozen_retry_b,2026-12-21,stepping B signoff --only frozen with signoff 1.6d (frozen M1 tool row again: 165 changes),,,,,,,
gap_1ghz,2026-12-21,stepping C RTL at 1.000 ns placed on the released floorplan without a loop reserve (classes before repair),-49.6,-427.4,,,,,
gap_1ghz_grt,2026-12-21,the same at global route after the tree and repair (flow figure +18.5; classes: reset -1.9),-1.9,,,,,,
grade_trial_t1,2026-12-21,1 GHz trial at global route: buffers off the reset, loop reserve 60 ps (classes),-15.1,,,,,,
grade_trial_t2,2026-12-21,1 GHz trial at global route: reset spine of six buffers (classes),-1.1,,,,,,
grade_trial_t3,2026-12-21,1 GHz trial routed: spine every second band (classes; loop reserve 71.5),4.5,,,,0,6931,
grade_trial_t4,2026-12-21,1 GHz trial routed: reset reserve spares 2.6% skew 12 ps (signoff --only slack electrical: pass; loop reserve 38.9),0.1,0,8.1,,0,6965,
grade_trial_t5,2026-12-21,1 GHz trial routed: band drivers kept in SLVT and loop reserve 70 ps (classes),-28.9,,,,0,6956,
grade_route_compute,2026-12-21,1 GHz grade routed with the route compute patch (commit 4630e8f; classes; loop reserve 18.8),-2.8,,,,0,7058,
grade_trial_g2,2026-12-21,1 GHz trial routed: own drivers for the clock gate enables (classes),-25.8,,,,0,6921,
grade_trial_g3,2026-12-21,1 GHz trial routed: trial t4 repeated (the same figures),0.1,,,,0,6965,
grade_trial_t6,2026-12-21,1 GHz trial routed: trial t4 with a loop reserve of 65 ps (classes; loop reserve 31.0),-4.7,,,,0,,
grade_1ghz_first,2026-12-21,1 GHz grade whole sign-off from a clean clone of 6c62ad7 (SIGNOFF FAIL: record had no figures; 29 passed),0.15,0,8.1,,0,6965.4,
grade_1ghz_record,2026-12-21,1 GHz grade whole sign-off with --record from a clean clone of 2886b3d (SIGNOFF PASS),0.15,0,8.1,,0,6965.4,
release_layouts,2026-12-21,the three released layouts and the grade rebuilt from a clean clone of a5095c7 under make signoff's side-by-side step (routed DEFs equal to release_11 and grade_1ghz_record),,,,,,,
grade_trial_t7,2026-12-21,1 GHz trial routed: trial t4 with a reset reserve of 40 ps (classes; loop reserve 27.6; clock report fails at SS),-13.5,,,,0,,
grade_trial_t8,2026-12-21,1 GHz trial routed: trial t4 with a reset reserve of 15 ps (classes; loop reserve 56.6),-4.5,,,,0,,
grade_trial_t9,2026-12-21,1 GHz trial routed: trial t8 with 30 ps more setup uncertainty on the clock gates (classes; loop reserve 29.8),-18.8,,,,0,,
release_12_a,2026-12-21,make signoff from a clean clone of 1876655 (SIGNOFF PASS; record equal to release_11),60.5,0,8.2,,0,6955.4,53.7
release_12_b,2026-12-21,stepping B in the same run (SIGNOFF OPEN: frozen tool row; record passed),20.7,0,4.7,,0,6955.4,53.7
release_12_c,2026-12-21,stepping C in the same run (SIGNOFF OPEN: frozen tool row; record passed),16.8,0,5.3,,0,6955.4,53.7
release_12_1ghz,2026-12-21,1 GHz grade in the same run (SIGNOFF PASS; record passed; loop reserve 38.9 listed),0.15,0,8.1,,0,6965.4,
grade_loop_change,2026-12-21,1 GHz grade with the loop reserve change in its final stage (one cell to SLVT) and make signoff-1ghz (SIGNOFF PASS; record passed; loop reserve 47.5),0.15,0,8.1,,0,6965.4,
compact_demand,2026-12-21,global route of stepping A measured by region and port row (derived die 94.62 um deep at 70% density; goal kept),15.4,0,,121 over reserve / 0 raw,,,
compact_floorplan,2026-12-21,compact derivative on the goal outline (92.88 x 174.96 um) through global route; no vertical edge over the reserve,15.8,0,10.2,133 over reserve / 0 raw,,,56.2
compact_signoff_first,2026-12-21,compact routed and its whole sign-off stopped before a verdict (17 checks passed; frozen failed on the south pins before except),39.3,0,10.2,,0,7097,56.2
release_13_a,2026-12-21,make signoff from a clean clone of a367c81 (SIGNOFF PASS; record equal to release_12),60.5,0,8.2,,0,6955.4,53.7
release_13_b,2026-12-21,stepping B in the same run (SIGNOFF OPEN: frozen tool row; record passed),20.7,0,4.7,,0,6955.4,53.7
release_13_c,2026-12-21,stepping C in the same run (SIGNOFF OPEN: frozen tool row; record passed),16.8,0,5.3,,0,6955.4,53.7
release_13_1ghz,2026-12-21,1 GHz grade with the loop reserve change in the same run (SIGNOFF PASS; record passed; loop reserve 47.5),0.15,0,8.1,,0,6965.4,
release_13_compact,2026-12-21,compact derivative in the same run (SIGNOFF PASS; figures recorded; 16250 um2; loop reserve 158.3),39.3,0,10.2,,0,7096.9,56.2
stepping_checks,2026-12-22,own checks of steppings B and C on their routed netlists (scan shift in stepping A's chain order and four-state RTL and netlist pass; two bad copies of B refused),,,,,,,
frozen_retry_c,2026-12-22,stepping C signoff --only frozen with signoff 1.6d (frozen M1 tool row again: 53 changes),,,,,,,
release_14_a,2026-12-22,make signoff from a clean clone of ee50b20 (SIGNOFF PASS; lock run alone; record equal to release_13),60.5,0,8.2,,0,6955.4,53.7
release_14_b,2026-12-22,stepping B in the same run (SIGNOFF OPEN: frozen tool row; record passed; own checks pass in stepping A's chain order),20.7,0,4.7,,0,6955.4,53.7
release_14_c,2026-12-22,stepping C in the same run (SIGNOFF OPEN: frozen tool row; record passed; own checks pass in stepping A's chain order),16.8,0,5.3,,0,6955.4,53.7
release_14_1ghz,2026-12-22,1 GHz grade in the same run (SIGNOFF PASS; record passed; loop reserve 47.5),0.15,0,8.1,,0,6965.4,
release_14_compact,2026-12-22,compact derivative in the same run (SIGNOFF PASS; record passed; loop reserve 158.3),39.3,0,10.2,,0,7096.9,56.2
release_14_views,2026-12-22,hand-off views of all five designs on the release_14 layouts (every set with its scan chain report; scan checks pass),,,,,,,
