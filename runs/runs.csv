run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
first_synthesis,rob_slice,synthesis,-23,,,,,5367.0,24467 cells 4033 registers; estimate
first_synthesis,rob_release,synthesis,-37,,,,,3917.0,21913 cells 4561 registers; estimate
first_synthesis,rob_top,synthesis,,,,,,,2266 cells 823 registers; partitions as black boxes
slice_scan_enable,rob_slice,placement,-36.1,-80066,1.4,,,5840,scan_en at the functional budget
slice_place,rob_slice,global placement,33.8,0,-3.1,0.0998,,5838,placement density overflow; 53.7% at global placement
slice_place,rob_slice,placement,15.6,0,0.4,,,5865,after timing repair; 54.4% utilization; 4036 flops
release_place,rob_release,global placement,-64.9,-64.9,-1.4,0.0990,,4436,placement density overflow
release_place,rob_release,placement,38.5,0,0.2,,,4448,after timing repair; 55.2% utilization
top_first_placement,rob_top,placement,-1366.5,-1851.9,0.4,,,54378,cmp pins at the south-west corner; scan_en timed
top_place,rob_top,global placement,-1366.7,-7471.4,0.5,0.0984,,54359,area includes the partitions
top_place,rob_top,placement,-1366.3,-1366.3,0.4,,,54397,only reg_rst_n into the core clock synchronizer fails; +119.2 without it
top_place_rerun,rob_top,placement,-1366.4,-1366.4,,,,,rerun after the views were rewritten; +62.8 without the reset path
domains_per_slice,rob_slice,synthesis,-52,,,,,5161,22363 cells 3854 registers at D=15; 23437 at 16; 20841 at 14
chains_raised,rob_slice,placement,10.7,0,1.0,,,5715,18 chains of 214-215 flops; 22363 cells 3854 flops; 50.9% at floorplan
chains_raised,rob_release,placement,39.9,0,0.3,,,4418,20 chains of 226-227 flops; 21631 cells 4529 flops
chains_raised,rob_top,placement,-1366.6,-1366.6,0.5,,,54408,6 own chains; +120.8 without the reg_rst_n path
partition_clock_tree,rob_slice,clock tree,12.3,0,8.1,,,5751,root delay to 246.7 ps mean at slow; hold at fast
partition_clock_tree,rob_release,clock tree,10.7,0,7.8,,,4469,root delay to 245.8 ps mean at slow; hold at fast
partition_routing,rob_slice,detailed route,,,,,1041,5827,macros on their old positions; 5 rounds
partition_routing,rob_release,detailed route,,,,,463,4621,macros on their old positions
partition_routing,rob_slice,global route,12.0,0,8.1,3,,5827,pins between M5 tracks; overflow counts derated edges with free tracks
partition_routing,rob_slice,final,11.5,0,6.8,3,0,5827,extracted; insertion 252.1 to 262.0 ps at slow; hold 32.3 at slow
partition_routing,rob_release,final,1.3,0,8.0,1,0,4621,extracted; insertion 244.6 to 255.2 ps at slow; hold 27.1 at slow
top_routing,rob_top,clock tree,-136.7,-3074.1,-24.2,,,54733,8 um channels; tree moved by repair; global route then failed with 1279 nets over 932 tracks
top_routing,rob_top,final,125.3,0,9.3,38,0,54733,12 um channels; extracted; partition pins 207.8 to 214.0 ps; top flops 453.9 to 481.0 ps
flat_timing,flat,final,27.2,0,8.7,,,,all levels extracted in every mode; clk insertion late max 521.2 ps slow; skew 38.4 ps slow and 21.2 ps fast
constant_ports_and_hold,rob_release,final,11.3,0,6.8,,,,flow report; 42 constant egress ports with a tie cell each
constant_ports_and_hold,rob_top,final,55.6,0,8.7,,,54731,flow report; 609 neighbour hold delay cells; 42 tie cells
constant_ports_and_hold,rob_top,sign-off slack,98.4,0,8.7,,,,signoff --only lvs electrical slack; no short and no slew miss
top_supply_mesh,rob_top,final,75.9,0,7.3,,0,,flow report; M7 5.4 um M8 10 um M9 straps in pairs; 538 neighbour hold cells
top_supply_mesh,flat,final,27.2,0,7.3,,,,flat in every mode; clk late max 523.0 ps slow; skew 23.0 ps slow and 17.7 ps fast
march_flat,flat,final,,,,,,,march 1290 cycles; clean run and a stuck bit in a slice and in a release macro pass on the routed netlists of all levels
closing_signoff,all,sign-off,11.0,0,6.3,0,0,,make signoff on a clean clone of b380ac4: SIGNOFF PASS at every level; flat setup +27.2 slow and hold +7.3 fast; every own check passes
release,all,sign-off,11.0,0,6.3,0,0,,signoff run --release at every level on the clean build of b380ac4: SIGNOFF PASS
counter_write_back,rob_release,bench,,,,,,,release bench takes pending counts to 129 and 128 through the urgent write-back; starved_skips fails on finding F1; draws slice 27/30 20/20 release 30/30 16/20 top 27/30 19/20
release_1_0_1,all,sign-off,11.0,0,6.3,0,0,,make signoff on a clean clone of 07da1ad: SIGNOFF PASS at every level; check-write-back and proof-pending fail on finding F1
release_1_0_1_runs,all,sign-off,11.0,0,6.3,0,0,,signoff run --release at every level on the clean build of 07da1ad: SIGNOFF PASS; not signed off, as check-write-back and proof-pending fail on F1
eco_release_1_1_first,all,sign-off,9.1,0,6.3,0,0,,make signoff on a clean clone of b466374: rob_top_eco failed grid ir gatesim levels; the top read from DEF lacked supply rules and the slice run was stale
eco_release_1_1_second,all,sign-off,9.1,0,6.3,0,0,,make signoff on a clean clone of c49c492: SIGNOFF PASS at every level; the three floorplan checks had no rule under LAYOUT_KEPT
eco_release_1_1,all,sign-off,9.1,0,6.3,0,0,,make signoff on a clean clone of c19b35c: release 1.1 SIGNOFF PASS at the slice and both ECO configurations and every own check; 12 and 16 cells added and none moved
eco_release_1_1_runs,all,sign-off,9.1,0,6.3,0,0,,signoff run --release from the patched copy of c19b35c's build: SIGNOFF PASS rob_slice rob_release_eco rob_top_eco; release 1.1
gatesim_seeds,rob_slice,gate-level simulation,,,,,,,12 bench runs on the final netlist of c19b35c from random starts 1 to 20: 240 of 240 passed
gatesim_seeds,rob_release,gate-level simulation,,,,,,,12 bench runs and the partition bench's 4 on release 1.1's final netlist of c19b35c from random starts 1 to 20: 240 of 240 and 80 of 80 passed
gatesim_seeds,rob_top,gate-level simulation,,,,,,,12 bench runs on release 1.1's final netlist of c19b35c from random starts 1 to 20: 240 of 240 passed
grade_first_layout,rob_slice,final,14.0,0,31.0,2,,,888 ps with 660/0 ps budgets on every pin (54274cb); worst paths are input ports behind hold buffers
grade_first_layout,rob_release,final,9.8,0,24.9,3,,,888 ps with 660/0 ps budgets on every pin (54274cb); worst paths are input ports behind hold buffers
grade_first_layout,rob_top,final,40.9,0,36.7,24,,,888 ps (54274cb); die pins placed anew
grade_pin_budgets,rob_slice,final,23.4,0,19.9,2,,3516,a budget for each pin from the first layout's flat arrivals (057475c onwards); worst paths inside the slot state
grade_pin_budgets,rob_release,final,35.5,0,22.5,2,,3398,a budget for each pin from the first layout's flat arrivals; worst paths inside a counter pipeline
grade_slice_signoff_budgets,rob_slice_1125,sign-off,,,,,,,slack failed in every mode: the pin budgets were not applied by the sign-off's timer (escaped bus names) and get_ports -quiet hid it
grade_slice_signoff_shift,rob_slice_1125,sign-off,-11.5,,-44.5,,,,shift failed setup and hold on the scan ports with one budget from the shift period; each pin's budget now gains the longer period
grade_top_third_m9,rob_top_1125,sign-off,,,,,,,ir stopped: feed points on a third M9 strap that the grid generator did not build; the strap was taken out
grade_top_neighbour,rob_top,final,44.5,0,34.2,,,,check-neighbour failed the credit input by 21.9 ps at slow behind four hold buffers; the layout now times it from the traffic manager's 595 ps launch (+72.5)
grade_signoff,rob_slice_1125,sign-off,29.0,0,11.2,2,0,3516,SIGNOFF PASS from the grade's copy at ce8fa9f's content
grade_signoff,rob_release_1125,sign-off,46.2,0,8.3,2,0,3398,SIGNOFF PASS (--record)
grade_signoff,rob_top_1125,sign-off,78.6,0,8.2,18,0,1163,SIGNOFF PASS (--record); drop 1.49/1.61% with every partition's power; flat +23.4 setup and +8.3 hold
grade_clean,all,sign-off,29.0,0,8.2,,0,,make signoff --release bars on a clean clone of ce8fa9f: release 1.1 SIGNOFF PASS at its three levels with every own check; grade slice PASS at release bars; grade release FAIL mutants at release bars (83.3% by the top bench alone)
grade_clean_plain,all,sign-off,29.0,0,8.2,,0,,signoff run on the same clean build: rob_release_1125 and rob_top_1125 SIGNOFF PASS; every own check of the grade passes; figures equal the earlier runs
grade_budget_check,rob_top_1125,final,23.4,0,8.3,,,,check-pin-budgets on the final grade top against the budgets it was laid out to: 2920 pin rows outside (up to 241.7 ps over a maximum and 91.1 ps under a minimum) while flat timing passed
grade_budget_split_try,rob_release_1125,final,-0.1,,-34.1,,,,budgets splitting each boundary path's slack with the hold share at both corners: release scan_out[11] held to a minimum that the fast corner could not meet
grade_budget_split_1,rob_slice_1125,final,2.2,,-4.6,,,,split budgets (two thirds of the slack outside); release +22.1/+9.7; top +36.4/+8.0; 2 pins outside (run_count[39] 13.8 ps and cmp_hold 1.5 ps)
grade_budget_split_2,rob_slice_1125,final,2.3,,5.1,,,,round 1 with two pins widened and a second routed hold pass; release +27.1/+8.9; top +28.3/+8.2; 2 pins outside (ret_desc[61] 9.2 ps and bist_fail[6] 1.8 ps)
grade_budget_split_3,rob_slice_1125,final,-0.2,,8.0,,,,round 2 with two pins widened; top +4.2/+8.4; 1 pin outside (cnt_ack 11.4 ps); the split was given up
grade_budget_widened,rob_top_1125,final,23.4,0,8.3,,,,layout rebuilt from the first budgets (pin table equal byte for byte); published budgets widened on 251 slice and 727 release pins to the final top's figure and 5 ps; check-pin-budgets passes
grade_budget_signoff,rob_slice_1125,sign-off,29.0,0,2.8,,,,slack electrical constrained sdc exceptions against the published budgets: pass; release +46.2/+3.4 pass
grade_test_patch,rob_release_1125,sign-off,46.2,0,3.4,,,,signoff run with the grade's test patch (first version): mutants 93.3% by the top bench alone (12 23 30 caught); records written for the partitions' hold against the published budgets
grade_clean_1_2,all,sign-off,29.0,0,2.8,,0,,make signoff --release on a clean clone of 301b2c9: release 1.1 SIGNOFF PASS at its three levels; grade SIGNOFF PASS at rob_slice_1125 (28) rob_release_1125 (28; mutants 29/30 by the top bench) rob_top_1125 (29); every own check of both passes; exit 0 in 96 minutes
grade_gatesim_seeds,all,gate-level,,,,,,,make gatesim-seeds-1125: 800 of 800 runs pass on the grade's final netlists from random starts 1 to 20
settings_refactor,all,final,,,,,,,make eco-rob_top and make grade-final on a fresh clone of a31200d: all 14 final DEF and GDS files of releases 1.0.1 1.1 and 1.2 equal byte for byte to the clean run of 301b2c9
spares_first_layout,rob_slice_1125,sign-off,34.7,0,-0.8,,,,spare groups in every grade level; published minima with a 5 ps cushion: slice hold misses at scan_in[0]; with 3 ps it passes at +1.2
spares_flat_hold,rob_top_1125,flat,,,-2.4,,,,first top with spares: flat hold -2.4 ps at egr_credit (top's own sign-off +9.3)
spares_top_constraints,rob_top_1125,final,23.6,0,8.1,18,,,layout repairs core-clock input hold from 15 ps before the budget and times the credit from 444+70: flat +23.6/+8.1; budgets derived again (238 slice and 716 release pins widened)
loss_priority,rob_release_1125,sign-off,,,,,,,grade test patch loss_priority: mutant 15 caught; release draw 30 of 30 by the top bench alone
release_1_2_rebuild,all,final,,,,,,,make release-1.2 at 896f66e: final DEF and GDS of the three grade levels equal byte for byte to the clean run of 301b2c9
release_1_3_clean,all,sign-off,34.7,0,10.9,7,0,,make signoff --release on a clean clone of b8d74f4: release 1.1 SIGNOFF PASS at its three levels; grade with spares SIGNOFF PASS at rob_slice_1125 (28) rob_release_1125 (28; mutants 30/30 by the top bench) rob_top_1125 (29); every own check of both passes with the spare check; exit 0 in 81 minutes
release_1_3_cells,rob_slice_1125,final,34.7,0,10.9,7,0,,placed logic cells 25895 without spares and 26111 with its 18 groups (216 spare cells); synthesized 22343 as release 1.2
release_1_3_cells,rob_release_1125,final,39.8,0,8.3,3,0,,placed logic cells 23726 without spares and 23894 with its 14 groups (168 spare cells); synthesized 21358 as release 1.2
release_1_3_cells,rob_top_1125,final,107.7,0,8.2,18,0,,placed logic cells 11111 without spares and 11819 with its 59 groups (708 spare cells); synthesized 2261 (2264 in release 1.2; the top reads the partitions' new timing views); unit 138417 without and 140157 with 1740 spare cells
release_1_3_1_dev,rob_release_metal,eco,39.8,0,8.3,,0,,make metal and signoff --record at b1cd490 (development build): 4 spares used of 168; 16 nets joined and 16 rerouted; no cell added removed moved or resized; SIGNOFF PASS 28
release_1_3_1_dev,rob_top_metal,eco,107.6,0,8.2,,0,,make metal and signoff --record at b1cd490 (development build): 7 spares used of 708; 16 nets joined and 16 rerouted; no cell added removed moved or resized; SIGNOFF PASS 29; masks V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
release_1_3_1_dev,rob_slice_1125,sign-off,34.7,0,10.9,,0,,signed off again from the release 1.3.1 copy on release 1.3's slice layout; SIGNOFF PASS 27
release_1_3_1_clean,all,sign-off,39.8,0,8.3,,0,,make signoff --release on a clean clone of b1cd490: release 1.1 and release 1.3 SIGNOFF PASS at their three levels; release 1.3.1 base compare equal then SIGNOFF PASS at rob_slice_1125 (28) rob_release_metal (29) rob_top_metal (30); every own check passes; ECO'd DEF and GDS equal to the development build; exit 0 in 124 minutes
scan_enable_timing,rob_slice_eco,sign-off,11.8,0,6.3,,0,,release 1.1 slice ECO (one scan enable moved off the scan_en pin in metal; 0 cells; 2 nets); scan_en timed in shift: setup +942.9 hold +99.8 on its paths; SIGNOFF PASS 28 (make signoff --record at 5391660 development build)
scan_enable_timing,rob_release_eco,sign-off,9.1,0,6.7,,0,,release 1.1 release partition ECO with the scan enable move (12 cells; 30 nets); scan_en setup +839.9 hold +64.2; SIGNOFF PASS 28
scan_enable_timing,rob_top_eco,sign-off,103.4,0,7.5,,0,,release 1.1 top ECO with six scan enable buffers (22 cells; 52 nets); scan_en setup +4677.0 hold +49.8 (-21.6/-26.0 before the buffers); SIGNOFF PASS 29; every own check passes
scan_enable_timing,rob_slice_1125,sign-off,34.7,0,10.9,,0,,release 1.3 as declared with scan_en timed: scan_en setup +992.9 hold +21.8; SIGNOFF FAIL on electrical port_buffers (scan_en meets a scan enable with no buffer); pending
scan_enable_timing,rob_release_1125,sign-off,39.8,0,8.3,,0,,release 1.3 as declared: scan_en setup +1225.7 hold +14.3; SIGNOFF FAIL on electrical port_buffers; pending
scan_enable_timing,rob_top_1125,sign-off,107.7,0,-26.9,,0,,release 1.3 as declared: scan_en hold -26.9 SS -19.0 TT -18.6 FF at u_regport.reg_rdata[25] and port_buffers; check-flat shift hold -27.4 slow -18.7 fast; pending
scan_enable_timing,rob_slice_metal,sign-off,34.7,0,10.9,,0,,release 1.3.1 slice metal ECO (one scan enable moved off the pin; 0 spares; 2 nets); scan_en setup +997.2 hold +88.6; SIGNOFF PASS 28
scan_enable_timing,rob_release_metal,sign-off,39.8,0,8.3,,0,,release 1.3.1 release partition metal ECO with the scan enable move (4 spares; 18 nets); scan_en setup +1229.8 hold +93.5; SIGNOFF PASS 28
scan_enable_timing,rob_top_metal,sign-off,107.6,0,8.2,,0,,release 1.3.1 top metal ECO with four spare buffers after the scan_en pin (11 spares; 24 nets); scan_en setup +4386.6 hold +78.5; SIGNOFF PASS 29; masks V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7; check-pin-budgets fails by 0.3 ps at u_release/cnt_data[21] (pending)
