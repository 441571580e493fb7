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
