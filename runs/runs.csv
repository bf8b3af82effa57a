run,level,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
001,bank,floorplan (stopped),,,,,,1372,9453,001_bank_core_shape.rst
002,bank,scan_stitch (stopped),,,,,,,,002_bank_scan_enable_tree.rst
003,bank,detail_place (stopped),,,,,,,,003_bank_scan_outputs.rst
004,bank,synth (stopped: SDC name matches nothing),,,,,,,,004_bank_flow_stops.rst
004,bank,floorplan (stopped: unconstrained endpoints),,,,,,,,004_bank_flow_stops.rst
004,bank,global_place (stopped: overlapping macro),,,,,,,,004_bank_flow_stops.rst
004,bank,power_grid (stopped: SRAM supplies open),,,,,,,,004_bank_flow_stops.rst
005,bank,detail_place,76.5,0.0,2.0,15,0,2299,15097,005_bank_first_placement.rst
006,bank,early sign-off of the placed bank,,,,,,2299,15097,006_bank_port_budgets.rst
007,top,early drop (mesh sizing),,,,,,,,007_top_mesh_sizing.rst
008,top,floorplan (stopped: unconstrained endpoints),,,,,,,,008_top_flow_stops.rst
008,top,floorplan (stopped: SDC name matches nothing),,,,,,,,008_top_flow_stops.rst
008,top,macros (stopped: abstract without symmetry),,,,,,,,008_top_flow_stops.rst
008,top,global_place (stopped: overlapping macro),,,,,,,,008_top_flow_stops.rst
008,top,global_place (stopped: supply pin open),,,,,,,,008_top_flow_stops.rst
008,top,global_place (stopped: VDD grid broken),,,,,,,,008_top_flow_stops.rst
009,top,detail_place,147.2,0.0,-15.8,0,,2408,14596,009_top_first_placement.rst
010,bank,detail_place,53.6,0.0,2.7,,,2991,20095,010_bank_associativity.rst
011,bank,final (GDS and views),100.0,0.0,9.3,0,0,3257,22634,011_bank_route.rst
012,bank,sign-off (FAIL: structure bench gatesim record),101.6,0.0,10.4,0,0,3257,22634,012_bank_signoff.rst
012,bank,sign-off (PASS: record written),101.6,0.0,10.4,0,0,3257,22634,012_bank_signoff.rst
012,bank,sign-off (PASS: record compared),101.6,0.0,10.4,0,0,3257,22634,012_bank_signoff.rst
013,top,detail_route (stop-gap views; crossings FAIL: 2718 unlisted),74.9,0.0,11.1,0,0,3350,20373,013_top_scan_and_reset_bypass.rst
014,top,detail_route (stopped: 954 bank pins without access),,,,0,,3379,20297,014_top_bank_pin_access.rst
014,top,detail_route (154 router violations at the west banks' pins),,,,0,154,3379,20297,014_top_bank_pin_access.rst
014,top,detail_route (clean),91.0,0.0,10.5,0,0,3379,20297,014_top_bank_pin_access.rst
015,top,sign-off subset (stop-gap views; FAIL: bank clk slew and pulse width),142.1,0.0,9.6,0,0,3350,20373,015_top_clock_tree_and_hold.rst
015,top,sign-off subset (bank views; FAIL: shift hold and a port buffer),70.9,0.0,-8.3,0,0,3531,22488,015_top_clock_tree_and_hold.rst
016,top,sign-off (FAIL: drc bench gatesim record),132.0,0.0,10.6,0,111,3615,23208,016_top_signoff.rst
016,top,sign-off (FAIL: bench coverage gatesim; record written),148.1,0.0,3.5,0,0,3580,22690,016_top_signoff.rst
016,top,sign-off (PASS: record written),107.2,0.0,9.7,0,0,3621,23409,016_top_signoff.rst
016,top,sign-off (PASS: record compared),107.2,0.0,9.7,0,0,3621,23409,016_top_signoff.rst
017,both,mutants and coverage,,,,,,,,017_bench_mutants_coverage.rst
018,bank,make signoff from a clean checkout (PASS),101.6,0.0,10.4,0,0,3257,22634,018_signoff_clean_checkout.rst
018,top,make signoff from a clean checkout (PASS),107.2,0.0,9.7,0,0,3621,23409,018_signoff_clean_checkout.rst
020,bank,make signoff at dc1c9c6 from a clean checkout (PASS),101.6,0.0,10.4,0,0,3257,22634,020_signoff_final_head.rst
020,top,make signoff at dc1c9c6 from a clean checkout (PASS),107.2,0.0,9.7,0,0,3621,23409,020_signoff_final_head.rst
022,bank,make signoff with the outline goals (PASS),101.6,0.0,10.4,0,0,3257,22634,022_outline_goals.rst
022,top,make signoff with the outline goals (PASS),107.2,0.0,9.7,0,0,3621,23409,022_outline_goals.rst
023,top,hand-off views of both levels loaded by make handoff-check (PASS),108.1,,12.3,,,,,023_slice_views.rst
025,bank,make signoff with the release bars from a clean checkout (PASS),101.6,0.0,10.4,0,0,3257,22634,025_release.rst
025,top,make signoff with the release bars from a clean checkout (PASS),107.2,0.0,9.7,0,0,3621,23409,025_release.rst
026,bank,release 1.0: make signoff with the release bars from a clean checkout of bbce80d (PASS),101.6,0.0,10.4,0,0,3257,22634,026_release_1_0.rst
026,top,release 1.0: make signoff with the release bars from a clean checkout of bbce80d (PASS),107.2,0.0,9.7,0,0,3621,23409,026_release_1_0.rst
027,top,trace of the 1879 slew repair buffers on the build of run 026 (no layout),,,,,,,,027_top_slew_buffers.rst
028,top,slice hand-off views rewritten on a rebuild of release 1.0; handoff-arcs 4368 port figures 0.9 to 4.2 ps on the safe side; no sign-off run,,,,,,,,028_views_1_0_1.rst
029,bank,release 1.0.1: make signoff with the release bars from a clean checkout of 4dc6efe (PASS),101.6,0.0,10.4,0,0,3257,22634,029_release_1_0_1.rst
029,top,release 1.0.1: make signoff with the release bars from a clean checkout of 4dc6efe (PASS),107.2,0.0,9.7,0,0,3621,23409,029_release_1_0_1.rst
030,top,hold repair to its margin with delay cells and slew repair by the views' limits; routed and timed by the sign-off slack and electrical checks alone (PASS),141.1,0.0,8.7,0,0,3218,18329,030_top_buffer_recovery.rst
031,bank,release 1.1: make signoff with the release bars from a clean checkout of 3d181fd (PASS),101.6,0.0,10.4,0,0,3257,22634,031_release_1_1.rst
031,top,release 1.1: make signoff with the release bars from a clean checkout of 3d181fd (PASS),141.1,0.0,8.7,0,0,3218,18329,031_release_1_1.rst
032,top,retry-counter ECO on release 1.1 routed top; whole sign-off with --record (PASS),139.4,0.0,8.3,0,0,3266,18750,032_eco_retry_counters.rst
033,bank,release 1.2: make signoff with the release bars from a clean checkout of 6b203a0 (PASS),101.6,0.0,10.4,0,0,3257,22634,033_release_1_2.rst
033,top,release 1.2: make signoff with the release bars from a clean checkout of 6b203a0; top after the ECO (PASS),139.4,0.0,8.3,0,0,3266,18750,033_release_1_2.rst
034,bank,base 1.3 with spares; bank setup margin 0 (centroid islands),97.8,0.0,8.4,,0,3304,23056,034_base_with_spares.rst
034,bank,base 1.3 with spares; islands on logic cells; setup margin 0,73.1,0.0,9.4,,0,3281,22758,034_base_with_spares.rst
034,bank,base 1.3; setup margin 100,165.6,0.0,10.1,,0,3271,22787,034_base_with_spares.rst
034,bank,base 1.3; setup margin 40; whole sign-off with --record (PASS),119.1,0.0,10.2,8,0,3299,23019,034_base_with_spares.rst
034,top,base 1.3; squares of 40 um; bank margin 0,154.0,0.0,9.4,1215,0,3298,19074,034_base_with_spares.rst
034,top,base 1.3; attempt A: bank margin 100 and top hold margin 20 (stopped at global route),75.4,0.0,20.0,1913,,3406,20216,034_base_with_spares.rst
034,top,base 1.3; attempt B: as A without spares (global route),134.7,0.0,15.9,1796,,3358,19704,034_base_with_spares.rst
034,top,base 1.3; attempt 3: input hold 8 ps over margin (stopped in detailed route),57.3,0.0,13.4,1896,811,3344,19513,034_base_with_spares.rst
034,top,base 1.3; attempt 4: bank margin 40; input hold +3 ps; HB1 and HB2,144.2,0.0,11.7,659,0,3208,18224,034_base_with_spares.rst
034,top,base 1.3; attempt 5: input hold +10 ps; reach 25 um,95.3,0.0,10.2,724,0,3298,19296,034_base_with_spares.rst
034,top,base 1.3; attempt 6: no input hold margin; whole sign-off with --record (PASS),123.9,0.0,8.3,716,0,3284,19125,034_base_with_spares.rst
034,top,base 1.3; attempt 7: input hold +3 ps (not kept),119.6,0.0,10.6,739,0,3273,19048,034_base_with_spares.rst
035,top,FREEZE metal-only ECO; route with every layer (M1 to M7 changed),126.5,0.0,10.0,,0,3284,19125,035_eco_freeze.rst
035,top,FREEZE ECO; untouched nets held; map avoiding upper-layer nets (M1 to M4 changed; FREEZE slew 498 ps),126.6,0.0,10.0,,0,3284,19125,035_eco_freeze.rst
035,top,FREEZE ECO; INVx3 and BUFx4 on FREEZE; whole sign-off with --record (PASS),125.4,0.0,8.3,,0,3284,19125,035_eco_freeze.rst
036,top,tree stage trials from run 034's placement: no delay cell / BUFx4 LVT / BUFx2 RVT on each bank clk pin (estimates only),,,,,,,,036_bank_clock_balance.rst
036,top,base: BUFx2 RVT on each bank clk pin; banks 5.2 ps (FF) before the top; flat hold +10.33 ps; whole sign-off with --record (PASS),128.2,0.0,8.6,789,0,3282,18712,036_bank_clock_balance.rst
036,top,FREEZE ECO on the new base with the run 034 map: sign-off FAIL (frozen: V4 and M5 of _07206_),128.1,0.0,8.6,,0,3282,18712,036_bank_clock_balance.rst
036,top,FREEZE ECO on the new base; NOR2 of _00094_ and _07207_ for the next state; whole sign-off with --record (PASS),128.1,0.0,8.6,,0,3282,18712,036_bank_clock_balance.rst
037,slice,release 1.3 (ce22bf1): make signoff --release from a clean checkout (PASS at both levels; 1 h 52 m),128.1,0.0,8.6,,0,3282,18712,037_release_1_3.rst
038,slice,release 1.3's routed layouts timed at 1.0 ns (flat; no layout change),-2.8,-15.0,10.3,,,,,038_release_1_3_at_1ghz.rst
039,bank,1 GHz grade first layout: final (flow figures),66.1,0.0,8.5,,0,3319.0,23339,039_grade_layouts.rst
039,top,1 GHz grade first layout: final (flow figures; GR overflow 70),35.4,0.0,7.1,70,0,3313.4,19349,039_grade_layouts.rst
039,bank,hold stage on the routed bank (1 cell),66.1,0.0,12.5,,0,3319.1,23340,039_grade_layouts.rst
039,top,hold stage on the routed top (3 cells),81.0,0.0,12.7,,0,3260.0,19147,039_grade_layouts.rst
039,bank,hold repaired to its margin; hold stage 173 cells,57.9,0.0,12.1,,0,3262.7,22594,039_grade_layouts.rst
039,top,on that bank's views; hold stage 1 cell,81.0,0.0,12.4,482,0,3308.6,19687,039_grade_layouts.rst
040,bank,1 GHz grade: whole sign-off with --record (PASS 28),59.5,0.0,11.0,,0,3262.7,22594,040_grade_signoff.rst
040,top,1 GHz grade first top: whole sign-off PASS (29) but 500 pins off release 1.3's (lef-pins FAIL); not kept,84.3,0.0,11.7,482,0,3308.6,19687,040_grade_signoff.rst
040,top,1 GHz grade top with release 1.3's pins; hold stage at 15 ps; whole sign-off with --record (PASS 29),59.1,0.0,10.7,514,0,3289.0,19165,040_grade_signoff.rst
040,top,"trials at the crossing (scratch): density 0.68 (GR overflow 310, setup +6.0 at GR); fence in the spine (GR overflow 14249, stopped); not kept",,,,14249,,,,040_grade_signoff.rst
041,top,port timing against sign-off: laypnr times inputs that carry one signal as switching together (+4.2 ps a gate); PORT_JOINT_INPUTS added; no layout changed,49.98,,,,,,,041_port_timing_delay_model.rst
042,slice,release 1.4 (2ab0823): make GRADE=1g signoff --release from a clean checkout (PASS at both levels; 1 h 46 m),59.1,0.0,10.7,,0,3289.0,19165,042_release_1_4.rst
043,bank,8-way derivative: first synthesis (13782 cells) and layout; outline 120.096 x 131.76 um at 0.539,120.7,0.0,12.1,,0,2457.5,16418,043_derivative_plan.rst
043,top,8-way derivative: crossbar kept out of the channels at global placement (first global route 1685 tracks over without; 54 with),126.2,0.0,15.0,54,,3175.7,18226,043_derivative_plan.rst
044,bank,derivative first full pass: sign-off FAIL on record alone (27 passed),127.3,0.0,11.1,,0,2457.5,16418,044_derivative_first_pass.rst
044,top,derivative first full pass: sign-off FAIL on levels and record (28 passed); top spare reach FAIL,135.8,0.0,12.7,54,0,3179.1,18285,044_derivative_first_pass.rst
045,bank,derivative: rail-end straps and 30 um spare squares; SIGNOFF PASS (27) with --record; drop 0.161%,151.2,0.0,9.9,,0,2462.4,16427,045_derivative_signoff.rst
045,top,derivative: islands along the east channel; SIGNOFF PASS (29) with --record; every own check passes,98.6,0.0,13.4,26,0,3152.2,17902,045_derivative_signoff.rst
046,bank,INJECT mend at 900 MHz (f9d5f6a): sign-off FAIL on record alone (27 passed); hold +6.57 ps at the replacement SRAM,117.9,0.0,6.6,,0,3392.3,23386,046_inject_mend_trial.rst
046,top,INJECT mend at 900 MHz: base laid out with FREEZE; sign-off FAIL on levels and record (27 passed); every own check passes,115.1,0.0,12.0,,0,3284.1,19161,046_inject_mend_trial.rst
047,bank,INJECT mend at 900 MHz with the 15 ps routed hold repair: SIGNOFF PASS (28) with --record,117.9,0.0,10.2,,0,3415.1,23699,047_inject_mend_signoff.rst
047,top,900 MHz top with FREEZE in its base: gatesim FAIL on the ring run at one start state; SIGNOFF PASS (29) on the bench of 4172ed8,119.7,0.0,14.1,,0,,18175,047_inject_mend_signoff.rst
047,bank,1 GHz bank: SIGNOFF PASS (28) with --record,88.3,0.0,13.2,,0,3423.0,23282,047_inject_mend_signoff.rst
047,top,1 GHz top: SIGNOFF FAIL on port_buffers (ring_in_last); laid out again with the port buffers kept,76.8,0.0,12.5,,0,,19699,047_inject_mend_signoff.rst
047,bank,8-way bank: SIGNOFF PASS (27) with --record,103.4,0.0,13.7,,0,,17884,047_inject_mend_signoff.rst
047,top,8-way top: SIGNOFF PASS (29) with --record; every own check passes,129.5,0.0,13.2,,0,,17676,047_inject_mend_signoff.rst
047,top,1 GHz top laid out again with the port buffers kept (c765911): SIGNOFF PASS (29) with --record; every own check passes,79.8,0.0,13.3,,0,,19547,047_inject_mend_signoff.rst
