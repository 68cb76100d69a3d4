run,stage,wns_ps,tns_ns,hold_wns_ps,overflow,drc,cells,cell_area_um2,core_area_um2,record
r1,global placement,-495.0,-505.8,,0.0997,,118468,15275.0,48169.2,r1_first_synthesis.rst
r2,global placement,-508.6,-178.3,,0.0987,,82594,10909.1,39994.9,r2_lvt_mapping.rst
r2,resize,-216.1,-68.6,,,,,,39994.9,r2_lvt_mapping.rst
r2,detailed placement (stopped),,,,,,,,39994.9,r2_lvt_mapping.rst
ci5,global placement (CI),,,,0.0999,,80171,11391.5,40894.3,r3_ci_faults.rst
r4,global placement,-46.4,-0.6,,0.0998,,81191,11391.5,40894.3,r4_closed_at_placement.rst
r4,resize,0.03,0.0,,,,,,40894.3,r4_closed_at_placement.rst
r4,detailed placement,1.1,0.0,-2.8,,,79629,11508,40894.3,r4_closed_at_placement.rst
r5,global placement,-108.9,-0.5,,0.0996,,79389,11401.2,40894.3,r5_one_round_abc.rst
r5,resize,0.85,0.0,,,,,,40894.3,r5_one_round_abc.rst
r5,detailed placement,2.5,0.0,1.5,,,77507,11557,40894.3,r5_one_round_abc.rst
ci6,global placement (CI),,,,0.0992,,79287,11399.0,40894.3,r3_ci_faults.rst
r6,detailed placement,12.1,0.0,3.9,,,77289,11399.0,40894.3,r6_pipelined_rtl.rst
b1,clock tree,-0.4,-0.001,9.8,,,85793,12157.5,40894.3,b1_clock_tree.rst
b2,global route,-5.5,-0.008,7.2,0,,86441,12211.8,40894.3,b2_route.rst
b3,clock tree,0.7,0.0,9.8,,,82232,11882.9,40894.3,b3_insertion_calibration.rst
b6,clock tree,4.9,0.0,13.0,,,,,40894.3,b6_clock_tree_and_routing.rst
b6,global route,1.5,0.0,8.5,0,,,,40894.3,b6_clock_tree_and_routing.rst
b6,detailed route,13.2,0.0,-15.2,0,0,,,40894.3,b6_clock_tree_and_routing.rst
s1,sign-off,,,-13.0,,0,,,40894.3,s1_first_signoff_run.rst
e1,ECO placed (not routed),13.2,0.0,10.0,,,,,40894.3,e1_routed_eco.rst
s2,sign-off (unfinished),13.2,0.0,-13.0,,0,,,40894.3,s2_full_signoff_run.rst
e2,routed ECO and trim,7.4,0.0,0.1,0,0,84224,12034,40894.3,e2_routed_eco_full_route.rst
s3,sign-off,7.4,0.0,0.05,0,0,84224,12034,40894.3,s3_signoff_run.rst
e3,ECO placed (routing stopped),13.2,0.0,10.0,,,,,40894.3,e3_tie_split_and_repeaters.rst
r7,detailed placement,7.3,0.0,11.0,,,77427,,40894.3,r7_closure_run.rst
r7,global route repaired,-1.7,0.0,10.0,0,,,,40894.3,r7_closure_run.rst
r7,detailed route,1.9,0.0,-1.9,0,0,,,40894.3,r7_closure_run.rst
r7,routed ECO and trim,1.4,0.0,3.4,0,0,84212,12022.3,40894.3,r7_closure_run.rst
s4,sign-off,1.4,0.0,3.4,0,0,84212,12022.3,40894.3,r7_closure_run.rst
rel1,release run (make signoff RELEASE=1),1.4,0.0,3.4,0,0,84212,12022.3,40894.3,rel1_release_run.rst
m1,hand-off views and check (make views; make handoff-check),1.4,0.0,3.4,0,0,84212,12022.3,40894.3,m1_timing_models.rst
rel2,release run (make signoff RELEASE=1 over the build of rel1),1.4,0.0,3.4,0,0,84212,12022.3,40894.3,rel2_release_run.rst
m2,shift timing counted on the final database of r7 (scripts/timing_coverage.tcl),-470.35,-559.98,-17.39,0,0,84212,12022.3,40894.3,r8_shift_timing.rst
r8,final database (make views; flow only; sign-off not run),11.1,0.0,2.0,0,0,,,40894.3,r8_shift_timing.rst
r9,final database (make gds from synthesis; run r8's flow rebuilt on a new machine),11.1,0.0,2.0,0,0,84078,11984.8,40894.3,r9_rebuild_run.rst
s5,sign-off of r9's final database (signoff run -j 12; SIGNOFF FAIL on electrical: 38 scan_en pins over slew at SS),11.1,0.0,2.0,0,0,84078,11984.8,40894.3,r9_rebuild_run.rst
r10,final database (make gds from synthesis; scan_en tree bounded to 40 loads and 24 um per leaf; routed slew repaired to 296 ps),0.2,0.0,2.1,0,0,84126,12026.5,40894.3,r10_release_1_2.rst
s6,sign-off of r10's final database (signoff run -j 10 --record; SIGNOFF PASS; worst slew 281.7 ps; scan_en load 134.4 ps),0.2,0.0,2.1,0,0,84126,12026.5,40894.3,r10_release_1_2.rst
rel3,release run (make signoff RELEASE=1 over a copy of r10's build folder; SIGNOFF PASS under the release bars; no stage rebuilt),0.2,0.0,2.1,0,0,84126,12026.5,40894.3,r10_release_1_2.rst
r11,final database (make signoff from synthesis on the RTL of 0288c16; routed ECO run again twice as its clock rules changed; scripts of 8938722),3.8,0.0,5.6,0,0,84139,12032.1,40894.3,r11_header_and_pacing_mends.rst
s7,sign-off of r11's final database (signoff run -j 10 --record; SIGNOFF PASS; clock-pin slew 55.3 ps at TT; port skew 31.2 ps),3.8,0.0,7.1,0,0,84139,12032.1,40894.3,r11_header_and_pacing_mends.rst
rel4,release run (make signoff RELEASE=1 over a copy of r11's build folder; SIGNOFF PASS under the release bars; no stage rebuilt),3.8,0.0,7.1,0,0,84139,12032.1,40894.3,r11_header_and_pacing_mends.rst
rel5,release run (make signoff RELEASE=1 from an empty build folder on commit 108b87a; SIGNOFF PASS under the release bars; every figure equal to r11 and s7),3.8,0.0,7.1,0,0,84139,12032.1,40894.3,rel5_release_run.rst
