run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
001,2026-12-20,35e45f1+,iqc_slice,3_3_place_gp,-206.6,-3360.0,,,,22936,2973,before repair; SS ideal clocks flow SDC
001,2026-12-20,35e45f1+,iqc_slice,3_4_place_resized,-4.7,-9.3,,,,22938,2973,repair_design buffers block_sum SRAM branch
001,2026-12-20,35e45f1+,iqc_slice,3_place,0.0,0.0,-9.2,,,22658,2963,worst slack +32.2 after setup repair; hold at FF ideal clocks (scan_in ports); chains 663-664
002,2026-12-20,35e45f1+,iqc_slice,ir_place,,,,,,22658,2963,M5 5.4 um: 3.88 mV; M5 2.7 um: 1.64 mV (0.23%) vs 2.1 mV; assumed activity
003,2026-12-20,35e45f1+,carpo_iqc,3_3_place_gp,-116.2,-768.7,,,,49751,5290,func SS; slice views from placed slice (estimate)
003,2026-12-20,35e45f1+,carpo_iqc,3_4_place_resized,-320.9,-3558.5,,,,49824,5296,func SS
003,2026-12-20,35e45f1+,carpo_iqc,3_place,-143.9,-4597.9,,,,,5338,slice port drivers HB1xp67 (dont_use not applied)
003,2026-12-20,35e45f1+,carpo_iqc,3_place,-22.2,-22.2,-6.5,,,50653,5367,one end pkt_in_ready; hold at FF ideal clocks (input capture); chains 1535/1534/1534/1534
004,2026-12-20,35e45f1+,carpo_iqc,ir_place,,,,,,50653,5367,8.91 mV (1.27%) vs 12.95 mV at 131.2 mW; bumps as sources; assumed activity
005,2026-12-20,51f8688+,iqc_slice,4_cts,0.0,0.0,14.8,,,,,SRAM gates ICGx2 plus BUFx12f one level above the leaf; 105 clock buffers; 581 hold buffers; slow and fast corners placement estimate
005,2026-12-20,51f8688+,iqc_slice,5_1_grt,,,,9,,,,9 edges one track over adjusted capacity (M3 5 M5 4) all with free tracks; 13 after repair
005,2026-12-20,51f8688+,iqc_slice,5_2_route,,,,,0,,,detailed route ended with 0 violations
005,2026-12-20,51f8688+,iqc_slice,signoff,22.5,0.0,10.1,,0,21626,3042.7,first full sign-off build/route/signoff_slice; FAIL electrical port_buffers gatesim mbist_fault mutants pending row record
005,2026-12-20,51f8688+,iqc_slice,signoff,19.4,0.0,11.5,,0,21546,3041.2,port buffers kept; signoff_slice_ports and signoff_slice_rest pass every check but record (open)
006,2026-12-20,51f8688+,carpo_iqc,4_cts,,,,,,,,group trees at SS: slice pins 534-542 ps and group 0 registers 784-805 ps; slice view latency 238-295 ps; 3 1 0 delay buffers in groups 1 2 3
007,2026-12-20,434ee62,carpo_iqc,3_place,0.0,0.0,,,,35398,,worst slack +42.6 after the solver compare stage; chains 1552/1551/1551/1551; IR 9.02 mV (1.29%) assumed activity
007,2026-12-20,434ee62,iqc_slice,3_place,0.0,0.0,,,,22658,2963,worst slack +32.2 unchanged
008,2026-12-20,5c8c45f,iqc_slice,signoff,19.4,0.0,11.5,,0,21546,3041.2,SIGNOFF PASS (second whole run); power 10.2 mW IR 0.20%
009,2026-12-20,5c8c45f,iqc_slice,synth,-103.5,-5660.0,,,,19312,5689.6,first-synthesis count with T = 4 taps (plan about 24000 per slice with taps and tree); T kept at 4; area includes the two SRAMs
009,2026-12-20,5c8c45f,carpo_iqc,synth,-51.0,-1878.7,,,,23330,3448.3,top own logic with slices as boxes (plan about 16000); the solver takes about 12000 of it; T does not change the top
010,2026-12-20,434ee62,both,mutants,,,,,,,,slice 27/30 17/20; top 28/30 18/20 after the bench additions (were 24/30 16/20 at both)
008,2026-12-20,bbab01a,iqc_slice,signoff,19.4,0.0,11.5,,0,21546,3041.2,SIGNOFF PASS (third whole run); SRAM 0.41/0.40 mW with 0.27 mW added; power 10.3 mW IR 0.20%
011,2026-12-20,4cc0555+,carpo_iqc,signoff_timing,-45.4,,-94.9,,,,,first routed top; mom_data into pair_sum at SS func; rst_n removal at the reset synchroniser in shift and capture
011,2026-12-20,5a99ca6,carpo_iqc,signoff_timing,-34.7,,-18.1,,,,,lockup c1_g2 into u_slice4/scan_in[1] half cycle in func; rst_n hold into u_reset_pipe in shift and capture
011,2026-12-20,5a99ca6+,carpo_iqc,signoff_timing,,,-3.4,,,,,hold margin 35 ps (11370 hold buffers); pkt_in_data hold at FF from the budget reference register
011,2026-12-21,a1259f4,carpo_iqc,signoff_timing,0.0,0.0,10.8,100,0,,,PASS slack 84/84 (round 8 with the scan entry gate; round 7 on 69a896c passed too); 100 edges over capacity at global route and 0 violations after detailed route
012,2026-12-20,5a99ca6,iqc_slice,signoff,19.4,0.0,11.5,,0,21546,3041.2,SIGNOFF PASS (fourth whole run) on the top RTL with the moment capture stage
012,2026-12-20,4cc0555,iqc_slice-shift,power_ir,,,,,,,,shift load 5.20 mW; IR 0.10% (0.68 mV)
012,2026-12-21,a1259f4,iqc_slice,signoff,19.4,0.0,11.5,,0,21546,3041.2,SIGNOFF PASS (fifth whole run) with the scan entry gate in the top's RTL
012,2026-12-21,a1259f4,carpo_iqc,signoff,0.0,0.0,10.8,,0,47493,6069.7,SIGNOFF OPEN: 28 pass; exceptions open (false path to scan_out matches no path); power 103.8 mW; IR 1.11%; coverage 98.0/97.1%; DRC on 250 of 1250 windows
012,2026-12-21,a1259f4,carpo_iqc-shift,power_ir,,,,,,,,shift load 95.7 mW with slices at their func power; IR 0.98% (6.83 mV VSS)
014,2026-12-21,f1727e4+,both,mutants,,,,,,,,slice 27/30 19/20; top 29/30 19/20 (28/30 18/20 without the extra bench) after the exact BIST timing and late read faults
015,2026-12-21,d01a5e9,iqc_slice,check_floorplan,,,,,,,,the routed slice of a1259f4 fails the new band: 48.0% outside 51% to 53%
015,2026-12-21,f617a87,iqc_slice,5_1_grt,,,,0,,,,no edge over capacity with 18% reserve on M3 and M5 (9 to 93858 with the other tries)
015,2026-12-21,f617a87,iqc_slice,5_2_route,,,,,0,21740,3057.6,51.968 x 190.08 um; 51.9% by the plan's measure (66.4% sign-off's)
016,2026-12-21,f942434,carpo_iqc,4_cts,,,,,,,,group 0 registers at 516 ps at SS (700 on a1259f4); 1856 hold buffers after the tree
016,2026-12-21,f942434,carpo_iqc,5_1_grt,,,,0,,,,950 hold buffers; 0 edges over capacity with 18% reserve on M2 and M6 and 15% on M4
016,2026-12-21,f942434,carpo_iqc,eco,,,,,0,,,no hold miss under 5 ps in any mode; database unchanged
016,2026-12-21,f942434,carpo_iqc,signoff_timing,0.0,0.0,11.7,0,0,,,slack electrical clocks exceptions pass; clk at 482 ps at SS (676); 2806 hold buffers (7265)
017,2026-12-21,22f3ed3,iqc_slice,signoff,42.1,0.0,8.2,0,0,21740,3057.6,SIGNOFF PASS with --record; 10.35 mW; IR 0.17%; coverage 100/100; mutants 27/30 19/20
017,2026-12-21,22f3ed3,iqc_slice-shift,power_ir,,,,,,,,shift load 5.10 mW; IR 0.06% (0.44 mV)
017,2026-12-21,22f3ed3,carpo_iqc,signoff,0.0,0.0,11.7,0,0,45142,5855.9,SIGNOFF PASS with --record; 102.9 mW; IR 1.13%; coverage 98.0/97.1; mutants 29/30 19/20; clk 482 ps at SS
017,2026-12-21,441a0a0,carpo_iqc-shift,power_ir,,,,,,,,shift load 54.3 mW with the slices at 5.10 mW; IR 0.76% (5.29 mV VSS)
017,2026-12-21,22f3ed3,both,own_checks,0.0,,11.7,,,,,flat timing PASS every mode; check-results PASS; scan 4/4; reset pass; MBIST 6/6; view check PASS; ECO test PASS
017,2026-12-21,22f3ed3,iqc_slice,signoff_release,42.1,0.0,8.2,0,0,21740,3057.6,--release SIGNOFF PASS (28 passed)
017,2026-12-21,de1baa8,carpo_iqc,signoff_release,0.0,0.0,11.7,0,0,45142,5855.9,--release SIGNOFF PASS (30 passed; record 19 of 19 within 2%)
017,2026-12-21,721eb89,both,fresh_clone_layout,,,,0,0,,,fresh clone rebuilt both levels in 8 min: final DEFs byte-identical; GDS layouts equal (header date differs)
018,2026-12-21,267920f,carpo_iqc,mutant_proof,,,,,,,,top mutant 2 (solver skew bit) proved unobservable for all time by a mark on the changed value; checks without the reset rule and without the clearing fail
019,2026-12-21,5b2425c,iqc_slice,signoff_release_fresh,42.1,0.0,8.2,0,0,21740,3057.6,fresh clone with empty build; make signoff SIGNOFF_RECORD=--release; --release SIGNOFF PASS (27 passed; lock not applicable outside the tree)
019,2026-12-21,5b2425c,carpo_iqc,signoff_release_fresh,0.0,0.0,11.7,0,0,45142,5855.9,fresh clone with empty build; --release SIGNOFF PASS (29 passed; record 19 of 19); shift 54.3 mW
019,2026-12-21,5b2425c,both,own_checks_fresh,0.0,,11.7,,,,,flat timing PASS; check-results PASS; scan 4/4; reset pass; MBIST 6/6; hand-off 39 files; view check PASS; ECO test PASS; make exit 0 in 119 min 44 s
019,2026-12-21,026f09c,iqc_slice,signoff_release_fresh,42.1,0.0,8.2,0,0,21740,3057.6,release commit; fresh clone with empty build; --release SIGNOFF PASS (28 passed incl. lock)
019,2026-12-21,026f09c,carpo_iqc,signoff_release_fresh,0.0,0.0,11.7,0,0,45142,5855.9,release commit; --release SIGNOFF PASS (30 passed incl. lock; record 19 of 19); shift 54.3 mW
019,2026-12-21,026f09c,both,own_checks_fresh,0.0,,11.7,,,,,release commit; all own checks pass; hand-off built; make exit 0 in 100 min 33 s; CI clean clone passed in 10 min 37 s
020,2026-12-21,a5faa5a,both,mutant_proof,,,,,,,,slice 19 29 90 and top 107 proved unobservable by k-induction with tied copies; strict and any-select variants fail; tb/formal/run.sh 18 of 18 as expected
020,2026-12-21,a5faa5a+,both,function,,,,,,,,zerophase extended past the skew table (FLAGS 0x28); design bench mutants PASS at both levels; mutants slice 27/30 19/20 top 29/30 19/20 unchanged; a 13th run failed design (at most 12)
021,2026-12-21,17ce343,iqc_slice,signoff_release_fresh,42.1,0.0,8.2,0,0,21740,3057.6,fresh clone beside the lock; signoff 1.6d on Debian 13; --release SIGNOFF PASS (28 passed incl. lock)
021,2026-12-21,17ce343,carpo_iqc,signoff_release_fresh,0.0,0.0,11.7,0,0,45142,5855.9,--release SIGNOFF PASS (30 passed incl. lock; record 19 of 19); shift 54.3 mW
021,2026-12-21,17ce343,both,own_checks_fresh,0.0,,11.7,,,,,all own checks pass; hand-off built; make exit 0 in 129 min 44 s; CI clean clone passed in 1096 s
022,2026-12-21,68f37bb,carpo_iqc,eco_plan,,,,,,,,ECO plan for CTRL[2] (0.6-band skew weights) reviewed; findings DR-26 to DR-33 taken into the method
023,2026-12-21,2c5ac88+,carpo_iqc,eco_place_mean,,,,3164,11659,,,new cells at the mean of their pins; 1351 cells legalised over 12 rows; routing failed
023,2026-12-21,2c5ac88+,carpo_iqc,eco_gpl_no_repair,-152.7,,,40,46,61495,,global placement of the new cells; 43 port-net opens on M1 after the second routing pass; half sums -153 ps at SS
023,2026-12-21,2c5ac88+,carpo_iqc,eco_repair_20,7.4,,,,0,61495,,repair of the patch with 20 ps margin; port nets routed afresh; three half sums under +15 ps
023,2026-12-21,1c5209d,carpo_iqc,eco_final,30.2,,23.7,0,0,61495,,make eco: repair margin 35 ps; changed endpoints +30.2 ps SS +23.7 ps FF; 3427 added 1960 removed 0 moved
023,2026-12-21,1c5209d,carpo_iqc-eco,signoff,0.0,0.0,11.7,0,0,46617,5998.5,first whole run 28 passed; power and IR found no run named test=workload
023,2026-12-21,60b637e+,carpo_iqc-eco,signoff_record,0.0,0.0,11.7,0,0,46617,5998.5,--record SIGNOFF PASS 30 passed; frozen 6 of 6 goals 8 of 8; 102.96 mW IR 1.13%; shift 54.50 mW IR 0.77%; own checks pass
024,2026-12-21,7098ec4,carpo_iqc-eco,equivalence,,,,,,,,eco-equiv EQUIVALENT with the new registers tied; eco-equiv-test NOT-EQUIVALENT on a wrong nominal weight; eco-formal 18 of 18 as expected
025,2026-12-21,d6f38c1,iqc_slice,signoff_release_fresh,42.1,0.0,8.2,0,0,21740,3057.6,release 1.1 fresh clone; --release SIGNOFF PASS (28 passed incl. lock; record 18 of 18)
025,2026-12-21,d6f38c1,carpo_iqc-eco,signoff_release_fresh,0.0,0.0,11.7,0,0,46617,5998.5,--release SIGNOFF PASS (31 passed incl. lock frozen goals; record 19 of 19); ECO DEF equal to runs/023's; shift 54.50 mW IR 0.77%
025,2026-12-21,d6f38c1,both,own_checks_fresh,0.0,,11.7,,,,,all own checks pass on the ECO'd netlists; hand-off 1.1 built (39 files); eco-equiv EQUIVALENT; make exit 0 in 131 min 40 s
025,2026-12-21,3be66c8,carpo_iqc,signoff_release_1_0_config,0.0,0.0,11.7,0,0,45142,5855.9,release 1.0's configuration after the base split; --release SIGNOFF PASS (30 passed; record 19 of 19) on the runs/021 layout
026,2026-12-22,f0d9c1b,carpo_iqc-eco,attribution,,,,,,46609,5998.5,cells area and power of release 1.1 by unit class path kind and stage; 21332 repair buffers; clocking 51.7 of 102.96 mW
027,2026-12-22,e635a36,carpo_iqc,signoff_merged_1_1_flow,0.0,0.0,14.1,0,0,45419,5952.8,merged sources with the 1.1 flow; 28 passed; levels and record fail outside make signoff; top's own power 20.149 mW
028,2026-12-22,810115d+,carpo_iqc,trial_top_flow_1_to_3,,,,0,0,33603,,placement keeps no repairs; noise cures off; HB hold buffers; hold at routes 2565 buffers where 879
028,2026-12-22,3cd2508+,iqc_slice,trial_clock_gates,43.6,0.0,4.6,0,0,21978,,gated slice 9.251 mW against 10.348; hold +4.6 ps at FF below the +5 aim before the slice ECO
028,2026-12-22,baa540d+,iqc_slice,trial_width_52_4,,,,0,1,,,rule width 52.400 um for growth 1.208 left one M5 short beside the SRAM pins; width kept at 51.968
029,2026-12-22,896a318,iqc_slice,signoff_release_fresh,45.4,0.0,9.4,0,0,22105,3090.4,--release SIGNOFF PASS (28 passed incl. lock and record 18 of 18); 9.284 mW; utilization 52.4%; shift 5.128 mW
029,2026-12-22,896a318,carpo_iqc,signoff_release_fresh,0.0,0.0,13.6,0,0,34095,5006.4,--release SIGNOFF PASS (30 passed incl. lock levels goals 5 of 5 record 19 of 19); block 93.30 mW; shift 53.45 mW; six own steps failed on check faults and passed rerun after fixes
030,2026-12-22,f1edbf7,iqc_slice,signoff_release_clean,45.4,0.0,9.4,0,0,22105,3090.4,--release from a fresh clone; SIGNOFF PASS (28 passed incl. lock and record 18 of 18); 9.284 mW; shift 5.128 mW; figures equal to 029
030,2026-12-22,f1edbf7,carpo_iqc,signoff_release_clean,0.0,0.0,13.6,0,0,34095,5006.4,--release from a fresh clone; SIGNOFF PASS (30 passed incl. lock levels goals 5 of 5 record 19 of 19); 93.30 mW; shift 53.45 mW; every own step passed in the run
031,2026-12-22,79cb39a+,iqc_slice,mutant_proof,,,,,,,,window survivors 90 and 108 proved unobservable by k-induction on the gated RTL with copies tied from the first reset edge; tb/formal/run.sh 12 of 12 as expected
032,2026-12-22,de6493f,iqc_slice,trial_synth_833,43.8,,12.6,,,,,slice synthesized and repaired at 833 ps; utilization 53.6% over the 53% band; dropped
032,2026-12-22,de6493f,carpo_iqc,trial_place_833,-84.4,-84.4,,141%,,,,first top placement at 833 ps: rst_n to pkt_in_ready untimed in the flow; channel between slices 2 and 3 overflowed at global route
032,2026-12-22,de6493f+,iqc_slice,signoff_record,74.1,0.0,10.2,0,0,22191,3104.9,--record at 889 ps; SIGNOFF PASS; 9.42 mW; register to register +95.0 ps
032,2026-12-22,de6493f+,iqc_slice_1200,signoff_record,39.0,0.0,10.2,0,0,22191,3104.9,--record at 833 ps; SIGNOFF PASS; 9.97 mW; SLVT 27.7%; utilization 52.7%
032,2026-12-22,de6493f+,carpo_iqc,signoff_record,0.0,0.0,12.2,0,0,34053,5020.7,--record at 889 ps; SIGNOFF PASS; 94.06 mW; register to register +101.0 ps; shift 53.07 mW
032,2026-12-22,de6493f+,carpo_iqc_1200,signoff_record,0.0,0.0,12.2,0,0,34053,5020.7,--record at 833 ps; SIGNOFF PASS; 99.71 mW; register to register +45.0 ps; shift 53.20 mW
033,2026-12-22,3613132,iqc_slice,signoff_release_clean,74.1,0.0,10.2,0,0,22191,3104.9,--release from a fresh clone at 889 ps; SIGNOFF PASS (29); figures equal runs/032
033,2026-12-22,3613132,iqc_slice_1200,signoff_release_clean,39.0,0.0,10.2,0,0,22191,3104.9,--release at 833 ps; SIGNOFF PASS (29)
033,2026-12-22,3613132,carpo_iqc,signoff_release_clean,0.0,0.0,12.2,0,0,34053,5020.7,--release at 889 ps; SIGNOFF PASS (30 incl. levels goals 6 of 6 record 19 of 19); 94.06 mW; every own step passed
033,2026-12-22,3613132,carpo_iqc_1200,signoff_release_clean,0.0,0.0,12.2,0,0,34053,5020.7,--release at 833 ps; SIGNOFF PASS (30 incl. goals 6 of 6); 99.71 mW
034,2026-12-23,bf8e135,iqc_slice,power_trial_ref,,,,,,23757,,power over the stream 12.615 mW; reference layout
034,2026-12-23,bf8e135+,iqc_slice,power_trial_1,,,,,,,,recover_power 100 after the tree's repair; 12.547 mW (-0.5%)
034,2026-12-23,bf8e135+,iqc_slice,power_trial_2,,,,,,,,sink clusters 30 and 80 um; 12.534 mW (-0.6%)
034,2026-12-23,bf8e135+,iqc_slice,power_trial_3,,,,,,23614,,setup margin 5 ps; 12.481 mW (-1.1%)
035,2026-12-23,bf8e135,iqc_slice,signoff_record,74.1,0.0,10.2,0,0,22191,3104.9,--record at 889 ps; SIGNOFF PASS (28); 12.615 mW over the stream
035,2026-12-23,bf8e135,iqc_slice_1200,signoff_record,39.0,0.0,10.2,0,0,22191,3104.9,--record at 833 ps; SIGNOFF PASS (28); 13.406 mW
035,2026-12-23,bf8e135,carpo_iqc,signoff_record,0.0,0.0,13.3,0,0,35057,5087.7,--record at 889 ps; FAIL goals power 123.97 mW against 97.8
035,2026-12-23,bf8e135,carpo_iqc_1200,signoff_record,0.0,0.0,13.3,0,0,35057,5087.7,--record at 833 ps; FAIL goals power 131.84 mW against 103.0
036,2026-12-23,0c7a43c,iqc_slice,signoff_release_clean,74.1,0.0,10.2,0,0,22191,3104.9,--release at 889 ps; SIGNOFF PASS (29); 12.615 mW over the stream
036,2026-12-23,0c7a43c,iqc_slice_1200,signoff_release_clean,39.0,0.0,10.2,0,0,22191,3104.9,--release at 833 ps; SIGNOFF PASS (29); 13.406 mW
036,2026-12-23,0c7a43c,carpo_iqc,signoff_release_clean,0.0,0.0,12.4,0,0,35255,5086.8,--release at 889 ps; FAIL goals power 123.40 mW (open) and record (4 figures of the earlier layout); every own step passed
036,2026-12-23,0c7a43c,carpo_iqc_1200,signoff_release_clean,0.0,0.0,12.4,0,0,35255,5086.8,--release at 833 ps; FAIL goals power 131.24 mW (open) and record (4 figures)
036,2026-12-23,0c7a43c,carpo_iqc,signoff_release_rerun,0.0,0.0,12.4,0,0,35255,5086.8,--release again after renewing 4 record figures; 29 passed; FAIL goals power 123.40 mW (open) only
036,2026-12-23,0c7a43c,carpo_iqc_1200,signoff_release_rerun,0.0,0.0,12.4,0,0,35255,5086.8,--release again; 29 passed; FAIL goals power 131.24 mW (open) only
