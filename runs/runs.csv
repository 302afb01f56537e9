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
