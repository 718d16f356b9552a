run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,instances,note
synth_w16,2026-12-23,852e4ce,synth,-1.082,-684.3,,,,1297756,88624,"DATA_WIDTH 16, chosen; netlist timing with ideal clocks before repair"
synth_w14,2026-12-23,852e4ce,synth,-1.019,-420.0,,,,1173793,79524,"DATA_WIDTH 14 trial on a copy of the RTL"
synth_w12,2026-12-23,852e4ce,synth,-1.106,-292.3,,,,1050618,70624,"DATA_WIDTH 12 trial on a copy of the RTL"
synth_a80,2026-12-23,0ea6152,synth,0.347,0.0,,,,1365038,93439,"aim at 80% of the period; local scale bits in the FFT"
place_01,2026-12-23,852e4ce,place,-1.76,-202.8,,,,,,"first placement: scan chains not stitched by location, read registers away from the macro pins"
place_02,2026-12-23,b62ad91,place,0.075,0.0,,0,,1532195,105207,"scan stitched by location, read registers fixed at the pins; utilization 52.04%; global route trial without overflow"
layout_r0,2026-12-23,bf0d463,cts,-0.895,-28.676,0.100,,,1660136,,"Clock tree stage scripts as committed, on the real placement. Flow mode (scan_en and test_mode free): worst path test_mode through the reset bypass and a 25-buffer chain on the core reset to RESET_B (recovery); 125 of 128 read nets of the 512x64 macros rebuffered"
layout_r1,2026-12-23,bf0d463,cts,-0.619,-14.410,0.100,,,,,"Functional mode. Reset trees built by location at placement but left open to repair, which rebuilt them into a chain 40 buffers deep (recovery, u_core_reset to u_fft_x.position); kit Liberty of the 512x64 macro; test_mode held low in the flow"
layout_r2,2026-12-23,e8b02b1,cts,0.258,0.000,0.100,,,1664977,108910,"Functional, slow setup and fast hold. Reset tree buffers and nets under dont_touch; recovery slack 1.26 ns after routing"
layout_r2,2026-12-23,e8b02b1,route,0.226,0.000,0.023,0,0,1676377,110301,"Extracted. Global route: no edge over its real tracks (244 edges 564 tracks over the adjusted capacity at first route, 147 edges after repair); 0 router violations, 0 antenna nets"
layout_r2,2026-12-23,e8b02b1,eco,0.227,0.000,0.119,0,0,1694842,112771,"2470 hold buffers at a 0.1 ns margin; 9523 wires rerouted"
layout_r2,2026-12-23,e8b02b1,final,0.227,0.000,0.119,0,0,1694842,112771,"Sign-off slack, electrical and clocks: setup 0.199 ns, hold 0.090 ns; electrical failed port_buffers (94 ports with no buffer)"
layout_r3,2026-12-23,1552364,eco,0.202,0.000,0.011,0,0,,,"Port buffers added at placement. One ECO pass left a hold path into the window SRAM (A_DIN[21]) at 0.011 ns: its rerouted wire fell from 0.20 to 0.07 pF after the repair had timed it"
layout_r4,2026-12-23,1552364,cts,0.279,0.000,0.100,,,1657035,108728,"Functional, slow setup and fast hold. 40 s"
layout_r4,2026-12-23,1552364,route,0.281,0.000,0.024,0,0,1678872,111391,"Extracted. 111 edges 266 tracks over the adjusted capacity at first route, none over real tracks; 0 router violations; 63 s"
layout_r4,2026-12-23,1552364,eco,0.278,0.000,0.096,0,0,1702818,114576,"ECO in rounds until hold meets 0.05 ns in the flow: one round, 16 s"
layout_r4,2026-12-23,1552364,final,0.278,0.000,0.096,0,0,1702818,114576,"Sign-off slack, electrical and clocks passed: setup 0.245 ns, hold 0.084 ns (fast), clock slew 98.7 ps, port skew 0.094 ns; 0 DRC markers by check_drc, 0 antenna nets; GDS written"
layout_r5,2026-12-23,1552364,cts,0.260,0.000,0.100,,,1667444,109677,"Functional, slow setup and fast hold. Reset trees kept from repair only after the placement's design repair, with the 185 repeaters it put on their long nets; 40 s"
layout_r5,2026-12-23,1552364,route,0.213,0.000,0.050,0,0,1678638,111082,"Extracted. 166 edges 322 tracks over the adjusted capacity at first route, none over real tracks; 0 router violations; 39 s"
layout_r5,2026-12-23,1552364,eco,0.216,0.000,0.088,0,0,1698750,113779,"One ECO round; reset nets that coupling could flip down from 8 to 1; 15 s"
layout_r5,2026-12-23,1552364,final,0.216,0.000,0.088,0,0,1698750,113779,"Sign-off slack, electrical and clocks passed: setup 0.210 ns, hold 0.069 ns (fast, scan_in[7] to SCD), recovery 1.58 ns, clock slew 100.9 ps, port skew 0.086 ns; GDS written"
rfi_trial,2026-12-24,df5ab72,synth,0.347,0.0,,,,1406084,96039,"final revision RFI patch on a copy of the base RTL: +3.01% cell area, about 53.6% of the base rows"
signoff_01,2026-12-24,f4b902d,signoff,0.210,0.000,0.069,0,0,1698750,113757,"whole sign-off: 28 passed; structure (unread address bits 1:0) and record (no runs/signoff.csv) failed; IR 0.057%, 95.0 mW"
rtl_freeze,2026-12-24,f4b902d,freeze,,,,,,1532340,105207,"RTL and outline frozen: 2919.00 x 2245.00 um, 6.553 mm2; base 52.04%, final about 53.6%"
signoff_02,2026-12-24,0079f06,signoff,0.210,0.000,0.069,0,0,1698750,113757,"SIGNOFF PASS: 29 passed; own scripts pass (reset, scan shift, floorplan; clock slew N/A, no SDC limit); figures recorded"
rfi_layout_r0,2026-12-24,fb9ecf6,place,-0.404,-4.35,,,,1691921,108778,"Final revision. Ideal clocks before timing repair: restart to the result data bits through a chain of 12 repair buffers; utilization 53.67% by the rule (base 52.04%)"
rfi_layout_r0,2026-12-24,fb9ecf6,cts,0.093,0.000,0.051,,,1729684,112978,"Final revision. Functional, slow setup and fast hold. Clock tree of 19 levels (base 13), clk arrival 2.79 ns at slow"
rfi_layout_r0,2026-12-24,fb9ecf6,route,0.283,0.000,-0.107,0,0,1744607,114586,"Final revision. Extracted; hold at slow into the filter 0 history SRAM data pin. 144 edges 266 tracks over the adjusted capacity at first route, none over real tracks; 0 router violations"
rfi_layout_r0,2026-12-24,fb9ecf6,eco,0.290,0.000,0.112,0,0,1764433,117191,"Final revision. One ECO round: 2605 hold cells, 10033 wires rerouted"
rfi_layout_r0,2026-12-24,fb9ecf6,final,0.290,0.000,0.112,0,0,1764433,117191,"Final revision. Sign-off slack, electrical, clocks, placement, routing, antenna and frozen passed: setup 0.063 ns (twiddle2 of FFT X), hold 0.102 ns; own frozen check of macros, pins and outline passed; GDS written"
rfi_signoff_01,2026-12-24,3bc7220,signoff,0.063,0.000,0.102,0,0,1764433,117191,"final revision SIGNOFF PASS: 30 passed incl. frozen; own scripts and frozen check pass; 53.67%, 97.2 mW, IR 0.040%"
hold_cells_01,2026-12-24,193f0a2,hold,,,0.069,,,,,"Base, final layout of layout_r5 with the fast parasitics of signoff_02: 4846 hold cells, 44769 um2; SRAM pins 1650 cells and 43% of the area (data 1203), scan inputs 2061, register D 955, output ports 180"
hold_cells_01,2026-12-24,193f0a2,hold,,,0.102,,,,,"Final revision, final layout of rfi_layout_r0 with the fast parasitics of rfi_signoff_01: 5307 hold cells, 51407 um2; SRAM pins 1587 cells and 36% of the area (data 1195), scan inputs 2574, register D 1041, output ports 105"
views_01,2026-12-24,4eeb0f5,views,0.2085,,0.0689,,,,,"Base, final layout of layout_r5: netlist, abstract, SDC of both modes, SPEF and models of both modes at three corners; SPEF equal to sign-off's but *DATE; read-back of 620 port checks a mode and corner within 3.5 ps pessimistic and 0.2 ps optimistic, 321 pins equal to the DEF; slacks from the hand-off netlist, SPEF and SDC at slow (setup) and fast (hold)"
views_01,2026-12-24,4eeb0f5,views,0.0619,,0.1019,,,,,"Final revision, final layout of rfi_layout_r0: same views and checks; SPEF equal to sign-off's but *DATE; read-back within 6.2 ps pessimistic (late scan_out at slow) and 0.2 ps optimistic, 321 pins equal to the DEF; scan_en and test_mode untimed in both modes"
mutants_01,2026-12-24,193f0a2,mutants,,,,,,,,"Both revisions 27 of 30 (all) and 17 of 20 (control), the same six survivors; five shown equivalent by unit proofs in tests/formal under stated input assumptions, each with a failing sibling mutation; 103 proved only outside a one-cycle stop; inside it, reached through the ports by a START just after a drain, its extra history write is overwritten unread and its item sits at about positions 259 to 304, never 1, so the SRAM assertion cannot fire (and the mutant check runs without it); no test can catch it, figures unchanged; twelve bench runs 8.7 s together"
correlation_01,2026-12-24,9591626,signoff,0.2104,,0.0691,,,,,"Base, layout of layout_r5 timed three ways against signoff_02: flow as it was +0.2161/+0.0877 (largest difference 0.054 ns), corner-scaled own extraction, OpenROAD extraction scaled as at sign-off within 0.1 ps"
correlation_01,2026-12-24,9591626,signoff,0.0630,,0.1016,,,,,"Final revision, layout of rfi_layout_r0 against rfi_signoff_01: flow as it was +0.2904 (largest difference 0.231 ns), OpenROAD extraction scaled as at sign-off within 0.6 ps"
clock_tree_01,2026-12-24,9591626,cts,,,,,,,,"Final revision placement, CTS alone: 19 levels and 2.68-2.83 ns as built; fitted wires and 0.20 ns clock-edge limit 13 levels, 2.36-2.53 ns; base 11 levels"
layout_r6,2026-12-24,f487175,cts,0.315,0.000,0.100,,,,,"Base. Fitted wire values per corner, 0.20 ns clock edges, reset trees of buf_8 with double spacing and repeaters, 670 SRAM pin buffers; 13 tree levels"
layout_r6,2026-12-24,f487175,route,0.310,0.000,0.080,0,0,,,"Base. OpenROAD extraction scaled per corner; 221 edges 413 tracks over the adjusted capacity, none over real tracks; global route repaired +0.010"
layout_r6,2026-12-24,f487175,eco,0.301,0.000,0.090,0,0,,,"Base. One round: 3 clock nets buffered for edges over 0.19 ns, 2637 hold cells; reset nets open to coupling: 2, 0.66 of the supply"
layout_r6,2026-12-24,f487175,final,0.302,0.000,0.089,0,0,1723462,115278,"Base. Equal to sign-off (signoff_03) within 0.1 ps at the 20 worst setup and hold ends; 4567 hold cells"
rfi_layout_r1,2026-12-24,f487175,cts,0.355,0.000,0.100,,,,,"Final revision in the base's floorplan DEF; 13 tree levels, 21 late-clock buffers for late macro clocks"
rfi_layout_r1,2026-12-24,f487175,route,0.324,0.000,0.076,0,0,,,"Final revision. 119 edges 190 tracks over the adjusted capacity, none over real tracks"
rfi_layout_r1,2026-12-24,f487175,eco,0.330,0.000,0.128,0,0,,,"Final revision. One round on its own routed parasitics (earlier ones read the base's): 1 clock net buffered, 2628 hold cells; reset nets open to coupling: 1, 0.70"
rfi_layout_r1,2026-12-24,f487175,final,0.386,0.000,0.127,0,0,1753697,115996,"Final revision. Equal to sign-off (rfi_signoff_02) within 0.1 ps; 4292 hold cells"
hold_cells_01,2026-12-24,f487175,hold,,,0.089,,,42248,4567,"Base, closure layout layout_r6: SRAM data 874 cells, address 355, scan inputs 2255, register D 895, ports 153"
hold_cells_01,2026-12-24,f487175,hold,,,0.127,,,38846,4292,"Final revision, closure layout rfi_layout_r1: SRAM data 869, address 312, scan inputs 2100, register D 845, ports 142"
views_02,2026-12-24,f487175,views,0.3016,,0.0891,,,,,"Base views of layout_r6 read back: 620 port checks within 6.4 ps pessimistic and 0.2 ps optimistic, 321 pins equal to the DEF"
views_02,2026-12-24,f487175,views,0.3858,,0.1265,,,,,"Final revision views of rfi_layout_r1 read back: within 6.6 ps pessimistic and 0.2 ps optimistic, 321 pins equal to the DEF"
signoff_03,2026-12-24,f487175,signoff,0.302,0.000,0.089,0,0,1723462,115278,"SIGNOFF PASS, 28 passed, from a clean checkout by make signoff; own scripts pass (reset, scan, clock edges 0.187 ns, floorplan, correlation); 94.4 mW, IR 0.102%"
rfi_signoff_02,2026-12-24,f487175,signoff,0.386,0.000,0.127,0,0,1753697,115996,"SIGNOFF PASS, 29 passed incl. frozen, in the same make signoff; own scripts and frozen check with grid pass; 94.8 mW, IR 0.041%"
release_01,2026-12-24,f487175,signoff,0.302,0.000,0.089,0,0,1723462,115278,"Release bars: SIGNOFF PASS, 29 passed with record 19 of 19 against runs/signoff.csv; extra DRC rules left out as for any release over 10,000 cells"
rfi_release_01,2026-12-24,f487175,signoff,0.386,0.000,0.127,0,0,1753697,115996,"Release bars: SIGNOFF PASS, 30 passed incl. frozen and record 19 of 19"
shift_capture_01,2026-12-24,16680e0,timing,24.725,0.000,0.089,,,1723462,115278,"Shift and capture with scan_en free on the release 1.0 base layout; scan_en paths +25.898 ns setup at slow, +0.188 ns hold at fast; final revision +25.268 / +0.127, nothing fails"
metal_eco_01,2026-12-24,465f87b,eco,0.299,0.000,0.089,13,0,1723462,115278,"Metal ECO of the base: 168 reset-tree nets over 150 um rewired on Metal3 to Metal5 at triple spacing, 474 nets rerouted; router flags 1 net (0.63) against 2 (0.66); cells and fill unchanged"
rfi_metal_eco_01,2026-12-24,465f87b,eco,0.385,0.000,0.127,41,0,1753697,115996,"Metal ECO of the final revision: 179 reset-tree nets rewired, 532 nets rerouted; router flags 1 net (0.67, lengthened from 817 to 1,883 um) against 1 (0.69)"
signoff_04,2026-12-24,465f87b,signoff,0.299,0.000,0.089,0,0,1723462,115278,"Release 1.1 base: SIGNOFF PASS, 29 passed incl. frozen netlist and base layers; own scripts pass incl. shift and capture; 94.4 mW, IR 0.102%"
rfi_signoff_03,2026-12-24,465f87b,signoff,0.385,0.000,0.127,0,0,1753697,115996,"Release 1.1 final revision: SIGNOFF PASS, 29 passed incl. frozen; own scripts and frozen check with grid pass; 94.8 mW, IR 0.041%"
release_02,2026-12-24,465f87b,signoff,0.299,0.000,0.089,0,0,1723462,115278,"Release bars on spol_metal_eco: SIGNOFF PASS, 30 passed with record 19 of 19 against runs/signoff.csv"
rfi_release_02,2026-12-24,465f87b,signoff,0.385,0.000,0.127,0,0,1753697,115996,"Release bars on spol_rfi_metal_eco: SIGNOFF PASS, 30 passed incl. frozen and record 19 of 19"
recover_01_first,2026-12-24,e019613,final,0.133,0.000,0.050,0,,,,"Release 1.2 trial, base: first complete layout with SRAM clock taps, scan restitch, buf_2 leaves, hold margins 0.03/0.01, power recovery; 412 hold cells inserted; 90.844 mW (power check only); router flags 1 reset net"
recover_01_split400,2026-12-24,76c698c,final,0.225,0.000,0.023,0,,,,"Release 1.2 trial, base: buf_16 reset drivers beyond 150 um, split beyond 400 um; 730 hold cells, 5,968 um2; 91.33 mW; 2 nets flagged"
rfi_recover_01_split400,2026-12-24,76c698c,final,0.219,0.000,0.038,0,,,,"Release 1.2 trial, final revision, same settings; 658 hold cells, 5,099 um2; no net flagged"
recover_01_slew40,2026-12-24,76c698c,final,0.218,0.000,0.039,0,,,,"Release 1.2 trial, base: repair slew margin 40 and cap margin 10; 91.66 mW, not kept"
recover_01_split250,2026-12-24,76c698c,final,0.282,0.000,0.042,0,,,,"Release 1.2 trial, base: reset walk from the root, split beyond 250 um; 2 nets flagged (0.70, 0.63)"
recover_01_route800,2026-12-24,3d5e6b6,final,0.277,0.000,0.042,0,,,,"Release 1.2 trial, base: ECO repeaters on kept reset nets routed over 800 um; 1 net flagged (0.71, routed round the SRAM u_window.u_memory)"
signoff_05,2026-12-25,ab5cd7c,signoff,0.234,0.000,0.042,0,0,1668929,111824,"Release 1.2 base: SIGNOFF PASS, 30 passed incl. lock and frozen; own scripts pass but the noise estimate (2 reset nets flagged); hold cells 10,632 um2; 91.56 mW; IR 0.051%"
rfi_signoff_04,2026-12-25,ab5cd7c,signoff,0.158,0.000,0.052,0,0,,112733,"Release 1.2 final revision: SIGNOFF PASS, 30 passed incl. lock and frozen; every own script passes, no reset net flagged; hold cells 3,072 um2; 93.88 mW; IR 0.045%"
release_03,2026-12-25,ab5cd7c,signoff,0.234,0.000,0.042,0,0,1668929,111824,"Release bars on spol_recover: SIGNOFF PASS, 31 passed incl. lock (applied) and record 19 of 19"
rfi_release_03,2026-12-25,ab5cd7c,signoff,0.158,0.000,0.052,0,0,,112733,"Release bars on spol_rfi_recover: SIGNOFF PASS, 31 passed incl. lock (applied) and record 19 of 19"
recover_02_cuts,2026-12-25,4efabe4,final,,,,,,,,"Release 1.2 trial, base: ECO reset repeaters at equal spacing along the routed path with no row test; four ECO rounds, three nets left over 700 um in a row-less channel, ECO setup +0.106 ns; no net flagged; not kept"
recover_02,2026-12-25,4efabe4,final,0.199,0.000,0.042,0,,,,"Release 1.2 base, ECO reset repeaters along the routed path in rows only: 6 + 2 repeaters, no net flagged by the router's estimate; signoff --only slack,electrical PASS (final revision +0.182 / +0.052 ns, no net flagged)"
signoff_06,2026-12-25,4efabe4,signoff,0.199,0.000,0.042,0,0,1669048,111826,"Release 1.2 base: SIGNOFF PASS, 30 passed incl. lock and frozen; every own script passes, no reset net flagged; hold cells 10,632 um2; 91.56 mW; IR 0.051%"
rfi_signoff_05,2026-12-25,4efabe4,signoff,0.182,0.000,0.052,0,0,,112737,"Release 1.2 final revision: SIGNOFF PASS, 30 passed incl. lock and frozen; every own script passes, no reset net flagged; hold cells 3,072 um2; 93.91 mW; IR 0.045%"
release_04,2026-12-25,4efabe4,signoff,0.199,0.000,0.042,0,0,1669048,111826,"Release bars on spol_recover: SIGNOFF PASS, 31 passed incl. lock (applied) and record 19 of 19"
rfi_release_04,2026-12-25,4efabe4,signoff,0.182,0.000,0.052,0,0,,112737,"Release bars on spol_rfi_recover: SIGNOFF PASS, 31 passed incl. lock (applied) and record 19 of 19"
power_diagnosis_01,2026-12-25,4efabe4,power,,,,,,,,"Power check of rfi_signoff_05 read against the Liberty: SRAM access at p x p of the enables' high time, 20.55 mW where the access rates give 54.70 mW; clock gates open 35% of the cycles"
spol_150_trial,2026-12-25,fe0b7a9,cts,-0.195,-6.900,0.036,,,,96039,"Released final-revision netlist at 6.666 ns after the tree: 64 of 66 failing ends are 512-word reads, two pair sums at -0.035 ns; 53.67% at placement"
spol_150_synth666,2026-12-25,fe0b7a9,cts,-1.026,-15.486,0.031,,,1473585,101695,"Trial synthesis at 6.666 ns: 5,656 more cells, 55.96% at placement, reset recovery and combiner enables fail after the tree"
spol_150_a14,2026-12-25,842b030,final,0.173,0.000,0.053,0,0,,,"Grade, attempt 14 of grade_trial_01: reset roots at loads, 512-word SRAMs tapped 1.0 ns early with repeaters every 450 um, read registers late; ECO in 2 of 4 rounds"
grade_signoff_01,2026-12-25,a69bf96,signoff,0.173,0.000,0.053,0,0,1737373,114899,"150 MHz grade: SIGNOFF PASS, 30 passed incl. lock and frozen; every own script passes; 109.89 mW by the check, 149.3 mW with SRAMs from their access rates; IR 0.090%"
signoff_07,2026-12-25,a69bf96,signoff,0.173,0.000,0.053,0,0,1737373,114899,"Clean make signoff of release 1.3: spol_recover, spol_rfi_recover and spol_150 each SIGNOFF PASS with 30 checks incl. lock and frozen; every own script passes on all three; releases 1.0 to 1.2 rebuilt DEF for DEF"
release_05,2026-12-25,a69bf96,signoff,0.173,0.000,0.053,0,0,1737373,114899,"Release bars on spol_150: SIGNOFF PASS, 31 passed incl. lock (applied, 0 of 116 locked files changed) and record 19 of 19"
flag_eco_01,2026-12-25,2bddc7f,eco,0.055,0.000,0.052,0,0,,,"Status bits: final revision metal-only from spares (0 cells added, removed, resized, moved; 66 spares taken); grade placement-frozen (392 added, 81 swept, +0.157 ns) after four metal attempts missed"
signoff_08,2026-12-25,022740b,signoff,0.058,0.000,0.052,0,0,,,"make signoff of release 1.4 as one run in a clean checkout: three SIGNOFF PASS, 30 checks each, every own script passes; 2 h 21 min"
release_07,2026-12-26,19223b5,signoff,0.055,0.000,0.052,0,0,,,"make signoff of release 1.5 as one run in a clean checkout: spol_recover, spol_rfi_flag and spol_150_flag SIGNOFF PASS, every own script passes; release bars on both status configurations: 31 passed, lock applied, record 19 of 19"
relayout_01,2026-12-26,0eb958e,final,0.108,0.000,0.040,0,0,,,"Three control faults mended; extra bench fails on the 1.5 RTL and passes on the mended RTL; macro reset check fails on the 1.5 netlist (46 registers); floorplan DEF byte-equal to d23b55f's; first layouts (flow): base +0.108/+0.040, final revision +0.140/+0.047, grade +0.090/+0.043 ns; grade trial sign-off of layout checks +0.083/+0.043 ns"
ci_02,2026-12-26,ebbca68,ci,,,,,,,,"CI 11 of 12: base floorplan check missed utilization (51.25% against 52.0 +- 0.5); after the pending row, 12 of 12 at f00a91c in 15 min"
signoff_09,2026-12-26,f00a91c,signoff,0.083,0.000,0.039,0,0,1649549,109444,"make signoff of release 1.6 as one run in a clean checkout, 2 h 06 min: spol_recover +0.239/+0.039, spol_rfi_relayout +0.226/+0.046, spol_150_relayout +0.083/+0.043 ns, each SIGNOFF PASS with 30 checks and every own script passing; area and instances of the base"
