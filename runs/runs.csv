run,date,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cells,area_um2,note
r01_cts_rvt_trunk,2026-12-20,f834a32,cts,2.0,0.0,9.8,,,,,four RVT trunk buffers and an RVT tree put the roots at 200 to 215 ps and the ring_clk trees could not land; macro pins on leaf nets reached 681 ps
r02_cts_lvt_macro_buffers,2026-12-20,d5fdad0,cts,8.4,0.0,10.0,,,,,two LVT trunk buffers and an LVT tree land every tree; macros on buffers of their own arrive up to 56 ps behind their registers
r03_cts_macros_on_trees,2026-12-20,d5fdad0,cts,3.3,0.0,10.0,,,,9725,macros left on the register trees and fed one level up arrive 5 to 40 ps ahead of their registers
r04_grt_pin_access,2026-12-20,433d046,grt,,,,,,,,global route stops: 2943 macro pins lie between the M4 tracks; macros moved onto their tracks
r05_grt_layer_adjustment,2026-12-20,433d046,route,30.6,0.0,,14,0,,10252,platform adjustment 0.25 on M2 to M7 leaves 14 tracks of overflow over the payload macros after repair
r06_grt_adjust_015,2026-12-20,433d046,grt,32.5,0.0,10.0,9,,,10241,adjustment 0.15 on M4 to M7 leaves 9 tracks; the route gate stops the run (record r05)
r07_grt_adjust_010,2026-12-20,433d046,grt,31.0,0.0,10.1,1,,,10241,adjustment 0.10 on M4 to M7 leaves 1 track from the repairs' incremental routes (record r05)
r08_drt_fixed_wires,2026-12-20,433d046,route,15.6,0.0,5.5,0,3546,,10241,a whole global route after repair leaves no overflow; the router's last check finds rails on macro obstructions and stacked macros too close
r09_clock_landing,2026-12-20,acd8d84,finish,21.1,0.0,4.5,0,0,41571,10194,rows one site short of the macros route clean; io_clk lands at 395.1 ps under its 399 ps floor
r10_io_aim,2026-12-20,acd8d84,finish,37.4,0.0,8.2,0,0,43499,10371,io_clk aim 415 ps passes every clock target but ring_clk skew is 79.1 ps and a crossing 73.2 ps (record r09)
r11_smaller_leads,2026-12-20,acd8d84,finish,34.9,0.0,5.6,0,0,,10296,leads of 25 ps for crossings and 10 ps for macros cut the skew to 48.9 ps but a crossing reaches 76.0 ps (record r09)
r12_crossing_branches,2026-12-20,acd8d84,finish,37.6,0.0,8.9,0,0,42043,10250,divided clocks' registers that launch into ring_clk get early branches: every clock target passes with 8.6 ps to spare (record r09)
r12_signoff_try,2026-12-20,acd8d84,signoff,44.8,0.0,-21.9,0,0,42043,10250,sign-off of r12 (slack electrical clocks): functional mode passes at every corner; shift mode misses hold at SS TT and FF at the hub inputs (record r13)
r13_shift_hold,2026-12-20,acd8d84,finish,37.7,0.0,9.6,0,0,44724,10418,inputs of the divided clocks get a second minimum delay on ring_clk as in shift mode; 7200 hold buffers behind the tree
r13_signoff_try,2026-12-20,acd8d84,signoff,41.5,0.0,9.0,0,0,44724,10418,sign-off of r13 (slack electrical): setup and hold pass in both modes at SS TT and FF (record r13)
r14_place,2026-12-20,5db7383,place,38.2,0.0,,,,40169,,placed block at the real clock with scan flip-flops and clock gates: worst setup +38.2 ps at SS with ideal clocks and estimated wires (record r14)
r15_final,2026-12-20,5db7383,signoff,37.5,0.0,8.9,0,0,44565,,final build from a clean folder at 6 threads and the whole sign-off run: every check passes but the IR drop (record r15)
r16_signoff_clocks,2026-12-20,17b2d49,signoff,28.7,0.0,8.6,0,0,44565,10477,sign-off (slack electrical clocks) of a build of the updated RTL with the shift mode hold: passes in both modes at SS TT and FF (record r13)
r15_decks,2026-12-20,5db7383,signoff,,,,,0,44565,,drc and lvs of r15 run again alone on the rebuilt GDS after the whole run found none: both pass (record r15)
r17_views,2026-12-20,67cfd5b,views,,,,,,,,hand-off views of the bc72f9e build: three models agree with the block within 0.8 ps at every port and the open check reads every view; crossings 61.9 ps at SS and 35.2 at FF in both modes (record r17)
r18_base,2026-12-20,bc72f9e,signoff,28.7,0.0,8.6,0,0,44565,10477,the r15 design rebuilt from an empty folder: slack and electrical pass in both modes; ir 10.45% VDD and 9.79% VSS; 7772 hold buffers (records r18 and r19)
r18_shift,2026-12-20,4db750e,signoff,24.2,0.0,8.7,0,0,42960,10251,shift constraints on the divided clocks and no surrogate hold: slack and electrical pass in both modes at SS TT FF; 6179 hold buffers (record r18)
r19_power_grid,2026-12-20,0adfb1c,signoff,41.5,0.0,10.0,0,0,43233,10300,2 um M8 and M9 straps at 6 um; M7 straps over every macro; bump pads on a 25 um checkerboard: ir 1.57% VDD and 1.61% VSS at sign-off and 1.04% and 0.75% at 0.4 mW a macro (record r19)
r20_signoff,2026-12-20,f595a06,signoff,47.6,0.0,9.4,0,0,43233,10300,make signoff from a clean checkout at six threads in 53 min 40 s: SIGNOFF PASS (28 passed); own checks and the drop check's bad inputs pass; runs/signoff.csv recorded (record r20)
r21_views,2026-12-20,f595a06,views,,,,,,43233,,hand-off views of r20: 4193 port checks a corner agree and one FF port is pessimistic; the open check reads every view; crossings 77.9 ps at SS and 44.9 at FF (record r21)
r20_release,2026-12-20,f595a06,signoff,47.6,0.0,9.4,0,0,43233,10300,signoff run --release on the build of r20: SIGNOFF PASS (29 passed with record) in 45 min 13 s (record r20)
r22_retry_deadline,2026-12-20,1531371,bench,,,,,,,,random seeds 1 to 50 pass in the four-state simulator and in Verilator against the retry bound RETRY_DELAY + 6 + 48 (STARVE_LIMIT + 72): longest wait 1546 of 5203 cycles; the 900-cycle cap had failed 11 and 5 of them (record r22)
r23_handoff_timing,2026-12-20,8a90d2b,views,47.6,0.0,9.4,,,43233,,OpenROAD on the hand-off netlist SPEF and SDC times 22911 func and 16079 shift endpoints with the sign-off slack of every endpoint at SS and FF; the views of 1.0 fail the new open check with ring_clk capturing nothing (record r23)
r24_protocol_models,2026-12-20,880d370,model,,,,,,,,make model: the ten passing checks pass with unchanged state counts and the five counterexamples are found again in 12 min (record r24)
r25_release_1_0_1,2026-12-20,8a90d2b,signoff,47.6,0.0,9.4,0,0,43233,10300,make signoff from a clean checkout at six threads in 46 min 38 s: SIGNOFF PASS (28 passed) with runs/signoff.csv unchanged from r20; own checks and bad inputs pass; make views and its open check pass with 38990 endpoints timed in OpenROAD (record r25)
r26_port_lead,2026-12-20,ff412af,finish,49.0,0.0,-55.3,0,0,39502,9960,ring hold promise 80/60/45 ps; HB1xp67 to HB4xp67; hold repair aimed at the margin; hub input registers 40 ps early; ring output nets kept (not committed): 2547 hold buffers but 395 R4 to R3 ends left missing hold (record r26)
r27_scan_order,2026-12-20,a69a59c,finish,-179.7,-53025.5,8.1,0,0,39436,9998,scan chains ordered by leaf; HB3xp67 and HB4xp67 alone (not committed); threshold recovery judged without routed wires: setup -179.7 ps; ring_clk insertion 351.5 ps; crossings 77.0 ps (record r26)
r28_crossing_capture,2026-12-20,709998f,cts,,,,,,,,io_clk capture registers of crossings joined the crossing group and left no local group to balance the port group; stopped at the clock stage (record r26)
r29_no_port_lead,2026-12-20,c3cdce2,finish,24.6,0.0,6.6,0,0,39236,9920,port group dropped; aims 341/410/410: 2516 hold buffers; sign-off electrical fails on 29 HB1xp67 outputs at 311 ps; 413 hold cells on ring outputs (record r26)
r30_ring_out_kept,2026-12-20,c3cdce2,route,12.1,0.0,10.0,0,,,,slew repaired after global route; ring output nets and cells kept (not committed): repair moved to the register output net; threshold recovery stopped on a kept cell (record r26)
r31_ring_out_flow,2026-12-20,df10753,finish,24.7,0.0,10.9,0,0,39129,9918,ring outputs' hold left to sign-off in the flow: no cell on ring outputs; sign-off output hold misses the promise by 17.6 ps at FF; io_clk insertion 393.6 ps (record r26)
r32_refined_landing,2026-12-20,6c814f4,finish,21.4,0.0,11.2,0,0,39374,9916,trees landed again on the legal placement (io_clk aim 415 and promise 80/60/45 ps as before): every clock target passes; ring_out slack at a minimum of 0 is 90.6/57.3/39.1 ps (record r26)
r33_promise,2026-12-20,6aabc73,finish,24.1,0.0,11.1,0,0,39307,9931,promise 85/55/35 ps and io_clk aim 420 ps: sign-off slack passes with setup +35.0 ps; electrical fails on 3 pins at 200.03 ps (record r26)
r34_slew_margin,2026-12-20,d9e2549,finish,24.1,0.0,11.1,0,0,39307,9931,"5% slew margin at global route: the same 3 pins fail, driven by a cell that the threshold recovery weakened (record r26)"
r35_recovery_slew,2026-12-20,f024228,finish,24.1,0.0,11.1,0,0,39307,9931,threshold recovery keeps slews under 190 ps: sign-off slack and electrical pass; 2561 hold buffers; views and open check pass (record r26)
r36_release_try,2026-12-20,f024228,signoff,35.0,0.0,1.2,0,0,39307,9931,make signoff from a clean checkout: SIGNOFF FAIL on sdc alone (shift mode port entry allowed no ring_in minimum); layout identical to r35 (record r37)
r37_release_1_1,2026-12-20,e441bbb,signoff,35.0,0.0,1.2,0,0,39307,9931,make signoff from a clean checkout at six threads in 50 min 33 s: SIGNOFF PASS (28 passed) with runs/signoff.csv rewritten; layout identical to r35 and r36; 2561 hold buffers; own checks and bad inputs pass (record r37)
r38_eco_reuse,2026-12-21,before 9edb9aa,eco,-17.0,-26.8,10.5,,,,,first ECO stage on the rebuilt release 1.1 database: sign-off equiv fails on 64 registers because old gates were reused where the layout's repair had rebuilt them; flow setup -17.0 ps after one repair round (record r38)
r39_eco_moved,2026-12-21,before 9edb9aa,eco,12.6,0.0,10.2,,,,,gates reused only where unchanged down to registers; repair rounds; equiv passes; frozen placement fails on 3 start cells that the repair resized and moved (record r38)
r40_eco_names,2026-12-21,9edb9aa,signoff,34.0,0.0,1.2,0,0,39476,5405,start cells held in the repair; frozen passes; sign-off of the ECO fails parasitics on 78 nets of the new flip-flops (bare brackets in their names) so its slacks miss those wires; with escaped names at 1b113f5 29 checks pass with setup +31.4 ps and record has no rows (record r38)
r41_release_1_2,2026-12-21,f0c1036,signoff,31.4,0.0,1.2,0,0,39476,5405,make signoff from a clean checkout in 54 min: buller_ioc SIGNOFF PASS under --release; the ECO level's --release with --record refused; make signoff-eco with --record SIGNOFF PASS (29 passed) then signoff run --release SIGNOFF PASS (30 passed); ECO own checks rerun at d549180; views and open check pass (record r38)
r42_grade_timing,2026-12-21,6129602,sta,-76.4,-45624.6,,,,39476,,release 1.2's routed database (r41 build) timed with the 1.2 GHz grade's constraints in both modes at SS/TT/FF: 1507 endpoints fail setup at SS func (counters; scan enable; tracker match; crossings into ring_clk); hold and every other corner clean; no hub; register port or macro path fails (record r42)
r43a_grade_first,2026-12-21,before 6129602,route,19.9,0.0,9.9,0,,39930,,first layout of the grade: sign-off setup +24.1 ps; hold +9.0 ps; ring_clk mean insertion 327.8 ps below its window; ring to cfg pair 81.3 ps; two io_clk tree pins at 202 ps of slew; cause a sibling root resized after the crossing tree landed and a BUFx2 pad on a tree's top net (record r43)
r43b_grade_landing,2026-12-21,6129602,route,2.0,0.0,9.9,0,,39586,,landing passes and pads of BUFx3 at least: sign-off setup +9.8 ps; hold +6.8 ps; clocks 337.6/404.1/402.7 ps; crossings within 68.2 ps; ring promise +6.8/+8.2/+10.6 ps; LVT 6.9% SLVT 1.4% (record r43)
r44_release_1_3,2026-12-21,3ffd513,signoff,9.8,0.0,6.8,0,0,39586,5375,make signoff THREADS=6 from a clean checkout in 61 min 53 s: release 1.1 rebuilt with r37 sums (29 passed); ECO byte for byte r41 (30 passed); 1.2 GHz grade byte for byte r43b (28 passed; 18 figures recorded); all SIGNOFF PASS with own checks and bad inputs passing; figures are the grade's (record r44)
r45a_spare_first,2026-12-21,before 1bca2c0,route,20.3,0.0,5.0,0,,40604,,first layout of the grade with 67 spare groups; ring inputs reserve 14 ps and hold options after global route: hold buffers 2109 (ring inputs 536); lateness between grade stops 98.8/62.7/37.2 ps under the published 110.3/67.3/41.8 (outputs +1.2/+0.3/+3.5 ps); sign-off lvs: 272 n-wells without a tap at the spare groups' empty sites (record r45)
r45b_spare_second,2026-12-21,cbe7f51,signoff,2.3,0.0,1.2,0,0,40576,,reserve 27 ps and free sites filled after the last legalization: lateness 122.7/79.9/52.1 ps; hold buffers 2110 (ring inputs 553); sign-off setup +2.3 ps (scan_en in func); hold +1.2/+0.1/+3.3 ps on ring outputs; lvs; drc; equiv; rtl pass; spare check 67 groups; fourth-nearest 24.71 um (record r45)
r46_release_1_4,2026-12-21,7aaea37,signoff,2.3,0.0,0.1,0,0,40576,5559,make signoff THREADS=6 from a clean checkout in 74 min 11 s (machine shared for its first half): release 1.1 rebuilt with r37 sums (29 passed); ECO byte for byte r41 (30 passed); 1.2 GHz grade with 67 spare groups byte for byte r45b (28 passed; 18 figures recorded); all SIGNOFF PASS with own checks; ring promise; lateness 122.7/79.9/52.1 ps; routed spare check and bad inputs passing (record r46)
r47_reset_sweep,2026-12-21,,bench,,,,,,,,release 1.5 bench and proof on release 1.4's function: the register reset sweep misses 18 of 48 cases (pulses of 1 2 3 cycles at 3 2 1 phases in each of three variants); the proof finds counterexamples to reset and ack (record r47)
r48_metal_eco,2026-12-21,0193db9,route,10.1,0.0,6.6,0,0,40576,,metal-only ECO of release 1.5 on the grade: 8 spare cells of groups 65 and 63; 20 nets rerouted and no other; masks M1 to M4 and V1 to V3; first try cleared the request on phase_cfg (port path 10.1 to 2.3 ps and hold -1.2 ps at FF in the flow) and was replaced by clearing on cfg_reset; sign-off of 20 checks passed before the run was stopped for memory (record r48)
r49_release_1_5,2026-12-21,04fe027,signoff,2.3,0.0,0.1,0,0,40576,5559,"make signoff THREADS=6 from a clean checkout in 100 min 40 s (another sign-off sharing the machine for 45 min): release 1.1 rebuilt with r37 sums (29 passed); release 1.2 ECO (30 passed); grade rebuilt with eco/release_1_4.sha256 (29 passed); release 1.5 metal-only ECO, 8 spare cells, 20 nets rerouted, masks M1-M4 V1-V3 (29 passed; 18 figures recorded); all SIGNOFF PASS with own checks; signoff-release PASS on all four in 64 min 16 s (record r49)"
r50_reset_sweep_part,2026-12-21,,bench,,,,,,,,release 1.6 bench at the part's 941.176 ps: the register reset sweep misses exactly r47's 18 of 48 cases on release 1.2's RTL and none on release 1.6's; release 1.6's RTL is byte for byte release 1.5's so the proof of prove-cfg-reset covers it (record r50)
r51_functional_eco,2026-12-21,c8871e0,route,,,,0,0,39484,,"release 1.6's functional ECO stage on release 1.2's database (r49 sums): joined nets reaching M5 changed V4 and M5 twice, so the stage joins only nets below M5; a flip-flop stored inverted under the RTL register's name failed equiv on 52 registers and now keeps its polarity with an inverter; 8 cells, 20 nets, M1 to M4 (record r51)"
r52_release_1_6,2026-12-21,d647ae2,signoff,31.4,0.0,1.2,0,0,39484,5406,"make signoff THREADS=6 from a clean checkout in 126 min 31 s: releases 1.1, 1.2, 1.4 and 1.5 rebuilt with the r37 and r49 sums and SIGNOFF PASS (29, 30, 29, 30); release 1.6 functional ECO, 8 cells added, 20 nets rerouted, masks M1 to M4 and V1 to V3, SIGNOFF PASS (29, 18 figures recorded); own checks, chain, wire and frozen checks with their bad inputs; signoff-release PASS on all five in 99 min 38 s (record r52)"
r53_compact_floorplan,2026-12-21,,grt,14.3,0.0,10.1,0,,,10095,"two places of the payload macros in the compact derivative's slot (die 159.948 x 99.900 um), each to global route: A in the upper macro row beside the WDB, 0 overflow and +14.3 ps (+22.1 ps with the halves swapped); B in the northern band over a southern band of 11.34 um, 23 tracks of overflow beside the ring out edge and +81.2 ps; A taken (record r53)"
r54_compact_layout,2026-12-21,,signoff,8.9,0.0,-4.8,0,0,,5575,"first routed layouts and sign-off of the compact derivative: io_clk's local tree landed 7 ps over its aim until the pad that drives each tree was sized; 55 ring outputs missed the hold promise by up to 4.8 ps at TT with release 1.1's BUFx2 port buffer, fixed with HB1xp67; scan_in[14] missed its budget by 0.3 ps in the timing models, fixed with a 4 ps scan input reserve, after a 12 ps reserve overflowed one track at global route (record r54)"
r55_release_1_7,2026-12-22,b4b5f6e,signoff,26.6,0.0,3.6,0,0,41002,5665,"make signoff THREADS=6 from a clean checkout in 119 min 39 s: releases 1.1, 1.2, 1.4, 1.5 and 1.6 rebuilt with the r37, r49 and r52 sums and SIGNOFF PASS (29, 30, 29, 30, 29); release 1.7 compact derivative in 159.948 x 99.900 um, SIGNOFF PASS (28, 18 figures recorded) with its own checks; the run ended with an error because the ring promise test's bad copy was too mild for the derivative, fixed in fc59bfc and 3648123 and passed on the r55 build; signoff-release PASS on all six in 101 min 44 s (record r55)"
r56_stop_id_fix,2026-12-23,5c49532,bench,,,,,,,,"stop_id change under a ring reset: +test=stop_id_change fails on release 1.7's function (old number's home record kept, read retried for good, flits and marks of 21 left on the ring); three steps of the fix (number taken in every quiet cycle, then once per quiet period with three cut numbers, then stale marks never taken for the held reservation), each seen failing on the test's later phases until the last; coverage 99.4% lines, 99.6% branches, mutants 28 of 30 and 18 of 20 (record r56)"
r57_release_1_8_layouts,2026-12-23,acf52c7,signoff,7.4,0.0,4.4,0,0,40776,5622,"first layouts of the part, the grade and the derivative from release 1.8's RTL on the development build: part and grade kept at release 1.1's core (CORE_OUTLINE); grade io_req_valid model hold miss 3.3 ps fixed by a 20 ps reserve, grade SIGNOFF PASS (28); derivative crossings 85.4 and 82.3 ps fixed by landing passes that keep the roots and an io_clk aim of 415 ps (71.9 ps); part ring promise -12.2 ps at SS fixed by hold-buffer port buffers, then slew 200.6 and 229.7 ps fixed by HB2xp67 and BUFx3 clock pads (record r57)"
r58_release_1_8,2026-12-23,acf52c7,signoff,29.4,0.0,12.7,0,0,40656,5471,"make signoff from a clean checkout in 57 min 52 s: part, grade and derivative rebuilt byte for byte as run r57's last layouts and SIGNOFF PASS on each (28 checks, 18 figures recorded each), own checks, chain checks, ring promise and lateness tests and routed floorplan checks passing; grade +7.4 ps, derivative +23.9 ps setup at SS; signoff-release PASS on all three (29 checks each) in 39 min 10 s (record r58)"
