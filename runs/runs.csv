run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth_mapping,2026-12-22,0d05d8c22b90,floorplan,-6.340,,,,,411688,49039,"radius 2, Yosys ABC script; worst data slack with ideal wires"
synth_mapping,2026-12-22,0d05d8c22b90,floorplan,2.090,,,,,473057,77775,"radius 2, -noabc and own delay script; worst data slack with ideal wires"
place_first,2026-12-22,0d05d8c22b90,place_global,-0.274,-0.659,0.052,0.099,,550196,81634,"radius 2, nine macros; early sdc failed on port budgets; detailed placement stopped on taps under blockages"
place_radius1,2026-12-22,8dc8adba79d7,place_global,0.189,0.000,0.052,0.099,,458372,66626,"radius 1, seven macros, before mapped cells took unit names"
place_radius1,2026-12-22,8dc8adba79d7,place,0.424,0.000,0.055,,,458372,66626,"radius 1, before mapped cells took unit names"
place_radius1,2026-12-22,8dc8adba79d7,place_global,0.216,0.000,0.052,0.100,,457987,66530,"radius 1, mapped cells named by unit"
place_radius1,2026-12-22,8dc8adba79d7,place,0.105,0.000,0.055,,,457987,66530,"radius 1, detailed placement 23 s"
place_radius1,2026-12-22,8dc8adba79d7,global_route,-1.190,-22.670,,0,,457987,66530,"experiment on the place.odb above, adjustments 0.45/0.35/0.10/0.10, not part of the flow"
place_radius1,2026-12-22,8dc8adba79d7,place_global,0.032,0.000,0.052,0.099,,457528,66483,"radius 1, same inputs rerun; early PARTIAL with 5 checks passed, check_floorplan all passed"
place_radius1,2026-12-22,8dc8adba79d7,place,0.313,0.000,0.055,,,457528,66483,"radius 1, same inputs rerun; the database in build/chiayi_de"
ci_clone,2026-12-22,ea1d804,place_global,0.240,0.000,,,,,,"fresh clone with an empty HOME through .ci/run: model tests, function checks on both kits with mutants, flow, early sign-off and floorplan checks all passed"
place_reconstruct_split,2026-12-22,2c1e283,place_global,0.828,0.000,0.052,,,468382,66809,"reconstruction products split over two stages"
place_reconstruct_split,2026-12-22,2c1e283,place,0.556,0.000,0.055,,,468382,66809,"reconstruction products split over two stages; worst unit line_store"
cts_route_global,2026-12-22,e5c180e,cts,0.096,0.000,0.028,,,483282,68010,"propagated clocks, placement parasitics; clk1 behind three delay cells a macro, capture order passed; 473 hold buffers"
cts_route_global,2026-12-22,e5c180e,route_global,-0.148,-0.466,0.050,0,,491982,71122,"global-route parasitics after repair, -0.94 before; 5 antenna nets left on SRAM inputs; capture order passed"
clock_tree_ports,2026-12-23,ece1a6e,route_global,0.006,0.000,0.051,0,,499939,70923,"root buffer at each clock pin, 60 um clusters; pix_clk insertion at ss down by 1.6 ns"
clock_tree_ports,2026-12-23,ece1a6e,cts,0.756,0.000,0.037,,,482692,67593,"150 um clusters of 30; pix_clk spread at ss 1.33 ns (1.73 before)"
route_detail_trial,2026-12-23,ece1a6e,route_detail,,,,,0,,71553,"earlier placement, four threads, 79 min; clean after six iterations and two antenna rounds"
route_final,2026-12-23,c1ddb35,route_global,0.021,0.000,0.046,0,,489621,70259,"current RTL, scan outputs without dead ties"
route_final,2026-12-23,c1ddb35,route_detail,,,,,0,,,"53 min on eight threads, three antenna rounds (49, 3, 1 nets)"
route_final,2026-12-23,c1ddb35,eco,0.527,0.000,0.041,,0,490709,70667,"extracted parasitics; hold at ff -0.050 ns before one round of six hold buffers"
route_final,2026-12-23,c1ddb35,final,0.527,0.000,0.041,,0,490709,70667,"our extraction (OpenRCX, kit max and min rules); cells without fill"
eco_electrical,2026-12-23,e500c0a,eco,0.624,0.000,0.009,,,,,"repair_design in the ECO round; misses 1448 to 931 but worst slew 2.32 to 5.49 ns (clkbuf_1 on 750 um); stopped, reverted"
signoff_full,2026-12-23,c1ddb35,final,0.527,0.000,0.041,,0,490709,70667,"first full sign-off: 25 passed; failed gatesim (stale row), structure, clocks, electrical; DRC and LVS clean"
signoff_full,2026-12-23,c1ddb35,final,0.527,0.000,0.041,,0,490709,70667,"second full sign-off: SIGNOFF OPEN, 28 passed, open clocks and electrical (both in signoff/pending)"
ci_clone,2026-12-23,f55d218,place_global,,,,,,,,"fresh clone with an empty HOME through .ci/run in 28 min: model tests, four-state, function checks with mutants and coverage on sky130, IHP function checks, flow, early sign-off and floorplan checks all passed"
clock_balance,2026-12-23,9ddf553,cts,0.376,0.000,,,,,,"trial A: leaf buffers on every branch net, 80th percentile; pix_clk spread 0.76 ns at ss, pixel input 0.60"
clock_balance,2026-12-23,9ddf553,cts,0.492,0.000,,,,,,"trial B: leaf buffers over 0.25 ns only; spread 0.45 ns, pixel input 0.35"
clock_balance,2026-12-23,9ddf553,cts,0.713,0.000,0.013,,,488247,68121,"trial C: new placement, span test, upper nets split; spread 0.81 ns, pixel input 0.67"
clock_balance,2026-12-23,9ddf553,cts,0.478,0.000,0.020,,,490935,68411,"trial D: 95th percentile, macro clusters; 2 slew misses"
clock_balance,2026-12-23,9ddf553,route_global,-0.845,-0.845,0.050,0,,502248,71110,"trial D: 75 slew and 2 capacitance misses (1,432 at route_final sign-off); CS4 dout1[12] detour 780 um"
ci_clone,2026-12-23,9ddf553,place_global,,,,,,,,"fresh clone, empty HOME, .ci/run with tests and flow side by side: passed in 27.6 min at nice 19 beside the closing run; tests 10 min, flow through global placement the critical path"
closure,2026-12-23,9ddf553,place_global,0.219,0.000,0.052,,,468253,66820,"clean checkout, make signoff on eight threads; scan enable and reset trees, 0 electrical misses"
closure,2026-12-23,9ddf553,cts,0.163,0.000,0.031,,,491853,68471,"balanced tree, 10 slew misses"
closure,2026-12-23,9ddf553,route_global,-0.060,-0.060,0.052,0,,502289,71042,"13 slew misses, no capacitance miss"
closure,2026-12-23,9ddf553,route_detail,,,,,0,,,"62 min, clean after six iterations; antennas 64, 1, 1, 0 nets"
closure,2026-12-23,9ddf553,eco,0.107,0.000,0.030,,0,503234,71277,"extracted; 41 hold buffers, 16 slew misses left"
closure,2026-12-23,9ddf553,final,0.543,0.000,0.030,,0,503234,71277,"sign-off: SIGNOFF FAIL, 25 passed; slack (tt hold -0.025 ns), clocks (tt slew 166 ps), electrical (17 pins) then listed; DRC and LVS clean; 2 h 57 min"
closure,2026-12-23,f5c54e1,final,0.543,0.000,-0.025,,0,503234,71277,"--only rebuilt,slack,clocks,electrical on the closing build: rebuilt passes, the three failing checks all pending"
clock_wires,2026-12-23,548221bec59b,cts,0.184,0.000,0.022,,,493962,68502,"t4a from run closure's placement: repeaters on 17 clock nets, read clock chains from gate to clk1, leaves of 20 within 120 um, hold at ss tt ff"
clock_wires,2026-12-23,548221bec59b,route_global,-0.082,-0.082,0.051,0,,504428,71033,"t4a: 0 slew misses; clock pin slew at tt 176 ps on 3 pins of one leaf 609 um wide"
clock_wires,2026-12-23,1a3bbcb,cts,0.184,0.000,0.022,,,494298,68542,"t4b: branch registers grouped into leaf clusters"
clock_wires,2026-12-23,1a3bbcb,route_global,-0.008,-0.008,0.051,0,,504943,71116,"t4b: 0 slew misses, clock report passes, clock pin slew at tt 138 ps with global route parasitics"
floorplan_channel,2026-12-23,1a3bbcbf6eb4,route_global,0.026,0.000,0.032,0,,504982,70939,"narrow gaps 70 um, LS0 30 um from the west edge, four threads: 0 slew misses, worst SRAM input slew 0.311 ns; 1 capacitance miss (CS4 dout1[3]); pix_clk spread 1.015 ns at ss fails our clock report"
eco_resize,2026-12-23,fab7d82,eco,0.667,0.000,0.031,,,506870,71324,"ECO on run closure2's routing, six threads: drivers of slow data nets resized; 16 slew misses to 1 (LS0 clk0, 1.32 ns)"
closure2,2026-12-23,1a3bbcb,place_global,0.964,0.000,0.052,,,468028,66793,"clean checkout, make signoff on eight threads"
closure2,2026-12-23,1a3bbcb,cts,0.463,0.000,0.014,,,495097,68566,"37 clock repeaters on 20 nets, hold at ss tt ff"
closure2,2026-12-23,1a3bbcb,route_global,0.063,0.000,0.049,0,,506199,71070,"1 slew miss (LS0 clk0 0.98 ns), no capacitance miss"
closure2,2026-12-23,1a3bbcb,route_detail,,,,,0,,,"49 min, clean after seven iterations; antennas 130, 4, 0 nets"
closure2,2026-12-23,1a3bbcb,eco,0.667,0.000,0.029,,0,506862,71324,"extracted, ss tt ff; 2 hold buffers, 16 slew misses left"
closure2,2026-12-23,1a3bbcb,final,0.593,0.000,0.030,,0,506862,71324,"sign-off: SIGNOFF FAIL, 28 passed, electrical failed (LS0 clk0 1.322 ns, 15 pins at 0.758 ns); hold tt +0.085 ns, clock pin slew 122 ps; own checks pass; 3 h 2 min"
closure2,2026-12-23,06c0cee,final,0.593,0.000,0.030,,0,506862,71324,"--only electrical,rebuilt on the closing build: rebuilt passes, electrical open (pending)"
ci_clone3,2026-12-23,fd42603,place_global,0.872,0.000,0.051,,,467746,66740,"fresh clone, empty HOME, .ci/run: passed in 34.1 min beside a four-thread clock tree trial; global placement 1,549 s on six threads"
floorplan_channel,2026-12-23,fab7d82fe5a6,route_global,-0.183,-0.183,0.038,0,,507264,71011,"second trial, every register off branch nets: pix_clk spread 0.878 ns at ss (fails 0.8), 2 capacitance misses"
closure3,2026-12-23,00ba100,place_global,0.695,0.000,0.052,,,467433,66758,"fresh clone, 8 threads; narrow gaps 70 um"
closure3,2026-12-23,00ba100,cts,0.515,0.000,0.025,,,497119,68642,"balance by leaf buffers on branch nets: pix_clk spread 0.372 ns ss, 0.146 ns ff (estimates)"
closure3,2026-12-23,00ba100,route_global,-0.364,-0.364,0.044,0,,507001,70814,"CS4 dout1[16] routed 738 um round (0.13 pF); stopped in detailed route"
pin_rows,2026-12-23,00ba100b2591,route_global,0.064,0.000,0.050,0,,507703,71004,"closure3's tree database, pin rows closed: no capacitance or slew miss, spread 0.505 ns ss"
closure4,2026-12-23,47dec72,place_global,0.691,0.000,0.052,,,467040,66638,"fresh clone, 8 threads"
closure4,2026-12-23,47dec72,cts,0.371,0.000,0.030,,,495005,68425,
closure4,2026-12-23,47dec72,route_global,-0.055,-0.055,0.050,0,,504304,70498,"pin rows closed: no slew or capacitance miss"
closure4,2026-12-23,47dec72,route_detail,,,,,0,,,"24 min; antennas 57, 4, 0 nets"
closure4,2026-12-23,47dec72,eco,,,,,,,,"stopped: DRT-1231 on a pin that the round did not move"
eco_access,2026-12-23,a2170ca66ff5,eco,0.521,0.000,0.024,,,,,"closure4's routing, 4 threads: stop caught, one wire removed, 0 slew and capacitance misses after two rounds"
closure5,2026-12-24,827b75d,place_global,0.692,0.000,0.052,,,467844,66791,"fresh clone, 8 threads"
closure5,2026-12-24,827b75d,cts,0.461,0.000,0.019,,,496018,68558,
closure5,2026-12-24,827b75d,route_global,-0.002,-0.002,0.047,0,,506512,70949,"no slew or capacitance miss"
closure5,2026-12-24,827b75d,route_detail,,,,,0,,,"24 min; antennas 68, 4, 0 nets"
closure5,2026-12-24,827b75d,eco,0.448,0.000,0.030,,0,507035,71140,"1 round: 2 drivers resized, 5 hold buffers; 0 slew and capacitance misses"
closure5,2026-12-24,2fb3887,final,0.448,0.000,0.030,,0,507035,71140,"sign-off: SIGNOFF FAIL, 28 passed, clocks failed (154 ps on 9 clock pins at tt); electrical passes; setup +0.297 ns, hold ff +0.029 ns; our clock report spread 0.814 ns fails"
eco_clock,2026-12-24,5c044eda9723,eco,0.448,0.000,0.030,,,,,"closure5's routing: 1 leaf driver resized, 0 clock pins over 150 ps at tt"
closure6,2026-12-24,e46eb1c,cts,0.282,0.000,0.022,,,496327,68570,"balance leaf buffers grouped as leaf clusters"
closure6,2026-12-24,e46eb1c,route_global,0.000,0.000,0.048,0,,506222,70906,"no slew or capacitance miss"
closure6,2026-12-24,e46eb1c,route_detail,,,,,0,,,"24 min; antennas 62, 3, 0 nets"
closure6,2026-12-24,e46eb1c,eco,0.517,0.000,0.039,,0,506716,71077,"19 slew misses left on two buf_16 nets"
closure6,2026-12-24,e46eb1c,final,0.565,0.000,0.028,,0,506716,71077,"sign-off: SIGNOFF FAIL, 27 passed, electrical (19 pins, 0.836 ns) and clocks (port skew 0.607 ns, SRAM capture registers); clock pin slew 114 ps passes"
eco_repeat,2026-12-24,f42afcadf394,eco,0.517,0.000,0.039,,,,,"closure6's routing: 8 repeaters on the two nets, 0 slew and capacitance misses"
balance99,2026-12-24,f42afcadf394,route_global,0.025,0.000,0.050,0,,509535,71292,"closure6's placement, target at the 99th percentile: spread 0.439 ns ss, latest register 0.258 ns after the mean"
closure7,2026-12-24,45bb2c6,cts,0.720,0.000,0.026,,,497969,68752,"balance target at the 99th percentile (5.434 ns)"
closure7,2026-12-24,45bb2c6,route_global,0.027,0.000,0.051,0,,507739,71049,"no slew or capacitance miss"
closure7,2026-12-24,45bb2c6,route_detail,,,,,0,,,"24 min; antennas 54, 3, 0 nets"
closure7,2026-12-24,45bb2c6,eco,0.504,0.000,0.031,,0,508514,71259,"two rounds, 4 repeaters on one net, 0 slew and capacitance misses"
closure7,2026-12-24,45bb2c6,final,0.504,0.000,0.031,,0,508514,71259,"sign-off: SIGNOFF PASS, 29 passed; setup +0.511, hold ff +0.030, port skew 0.171 ns; our checks pass"
repeatability,2026-12-24,c778517,place_global,1.067,0.000,0.052,,,467908,66751,"closure7's floorplan, four runs at 8 threads (two under setarch -R) and one at 1 thread: the same DEF and database, equal to closure7's"
repeatability,2026-12-24,c778517,synth,,,,,,,62789,"two syntheses in two folders: different netlists from splitnets on; with sort after splitnets (adbf906) identical, 63,188 cells"
rel13a,2026-12-24,d43554f,place_global,0.235,0.000,0.052,,,464873,66896,"clean make signoff, 8 threads; rel13b beside it gave the same database at every stage"
rel13a,2026-12-24,d43554f,cts,0.059,0.000,0.020,,,495509,68862,"equal to rel13b"
rel13a,2026-12-24,d43554f,route_global,0.004,0.000,0.042,0,,505076,70924,"equal to rel13b"
rel13a,2026-12-24,d43554f,eco,0.308,0.000,0.030,,0,505675,71141,"equal to rel13b"
rel13a,2026-12-24,d43554f,final,0.308,0.000,0.030,,0,505675,71141,"sign-off: SIGNOFF FAIL, 28 passed, rebuilt failed (views of the old netlist); setup +0.256, hold ff +0.029; our checks pass, accept with model bound at every corner; rel13b gave the same verdict lines, views and figures; 89 min"
rel13c,2026-12-24,07835ff,final,0.308,0.000,0.030,,0,505675,71141,"release 1.3: clean make signoff, nothing added; SIGNOFF PASS, 29 passed, rebuilt passing, record renewed to the same content; every stage database equal to rel13a and rel13d, GDS equal to rel13d; our checks pass; 98 min"
rel13d,2026-12-24,07835ff,final,0.308,0.000,0.030,,0,505675,71141,"beside rel13c: the same databases, GDS, verdict and figures"
rel13c_release,2026-12-24,07835ff,final,,,,,0,,,"signoff run --release on rel13c's database: SIGNOFF PASS, 30 passed, rebuilt 4 of 4, record 20 of 20"
eco1_trial1,2026-12-24,8745c7b,eco1 logic,,,,,,,,"ECO 1 logic and routing in one session: 817 cells added, 242 removed, no base cell moved; global_route -end_incremental crashed on nets destroyed by the sweep"
eco1_trial2,2026-12-24,8745c7b,eco1 route,,,,,1378,,,"incremental global route in a fresh session rerouted 0 nets; detailed route through CS4, 1378 violations after 16 rounds, stopped"
eco1_trial3,2026-12-24,8c02f2d,eco1 eco,-18.115,,0.007,6,0,,,"touched and blocked nets routed again: 0 violations; antennas 57 to 0 with 65 diodes by script (repair_antennas crashed); ECO stage round 0 at -18.115 ns and 694 slew misses from the spread clip, stopped"
eco1_trial4,2026-12-24,bb4ef11,eco1 logic,-0.135,,,,,,,"clip beside the output register, weighted centroids, setup repair on placement parasitics with base cells held: -9.549 to -0.135 ns, 841 cells added; detailed route 0 violations after 2450 s"
eco1_trial4_routed,2026-12-24,bb4ef11,eco1 eco,-9.536,,0.011,0,0,,,"routed and extracted: 1399 slew and capacitance misses at ECO stage round 0; antennas 104, 12, 4 to 0 with 120 diodes in 3120 s"
rel14a,2026-12-24,bb4ef11,final,0.308,0.000,0.030,,0,505675,71141,"make signoff steps by hand, brought to fcd055a after the first; release 1.3 final database and GDS equal rel13c's; SIGNOFF PASS chiayi_de, 30 passed, rebuilt and record passing; our checks pass; ECO layout still running"
eco1_trial5,2026-12-24,933e8b6,eco1 route,,,,,1246,,,"electrical repair on placement parasitics with base held: -9.549 ns and 1048 misses to +0.277 ns and none, 1289 cells added; detailed route 1246 violations after 64 rounds, 631 at the packed clip, stopped"
eco1_trial6,2026-12-24,be3327f,eco1 eco,-5.252,,-0.075,26,0,,,"two free sites beside new cells: logic stage +0.017 ns, 1327 cells added; route 0 violations in 441 s; antennas 81 to 0 with 92 diodes; ECO stage round 0 at -5.252 ns and 290 slew and capacitance misses from nets detoured round CS4; stopped by a machine restart"
eco1_trial7_derate,2026-12-25,e9e28f3,eco1 global route,-3.861,,,26,,,,"logic stage as trial 6; global route of the 1852 nets with the flow's layer derating: 470628 um, 1.67 times half-perimeter, setup on global-route parasitics"
eco1_trial7_none,2026-12-25,e9e28f3,eco1 global route,0.590,,,0,,,,"same without layer derating: 368673 um, 1.29 times half-perimeter (0.20 and 0.10 on met1 and met2: +0.356 ns, 1.37 times)"
eco1_trial8_antenna,2026-12-25,188764e,eco1 route_detail,,,,,0,,,"no derating: route 0 violations at iteration 28 in 4959 s; antenna stage one diode a round left a met3 side-area miss (6121 against 3304) open in rounds 2 to 5, stopped; with the diodes its bound needs: 42, 2, 1 to 0 pins, 63 diodes, 1851 s"
eco1_trial8_derated,2026-12-25,e9e28f3,eco1 eco,-5.252,,-0.075,26,,,,"the derated route of trial 6 beside the release run: same round 0; round 1 rerouted 542 nets, 38 gate pins over the antenna rules, repair_antennas crashed (setDiodeLoc, dbInst getBBox)"
rel17a,2026-12-25,d483f9c,eco1 final,-0.348,-1.294,0.029,0,0,520694,,"clean clone of e9e28f3, ECO layout at each later fix; release 1.3 SIGNOFF PASS (30 checks) and our checks pass; ECO stage -0.919 to -0.350 ns, 58 slew misses; ECO sign-off FAIL: slack, electrical, goals (1337 added, 2 moved), one open net (routing, lvs, parasitics); 24 checks pass"
rel17b,2026-12-25,f788392,eco1 final,-0.407,-1.360,0.029,0,0,520710,,"rel17a's logic and route stages in the working checkout, antenna stage and on with moved cells' nets rerouted: open fixed; ECO stage -0.919 to -0.408 ns, 36 slew misses; ECO sign-off (at 0588f29) 26 checks pass, record 20 of 20; misses: slack, electrical, goals (1337 added, 2 moved), port register spread 0.681 ns"
rel18a,2026-12-25,f00a2d7,place_global,0.220,0.000,0.052,,,465141,66961,"RTL of 6934d46 (first line's width counted in valid pixels), working checkout, 8 threads; 63,190 cells after synthesis"
rel18a,2026-12-25,f00a2d7,cts,0.090,0.000,0.016,,,494761,68860,
rel18a,2026-12-25,f00a2d7,route_global,0.015,0.000,0.051,0,,505072,71239,
rel18a,2026-12-25,f00a2d7,eco,0.295,0.000,0.032,,0,505765,71452,
rel18a,2026-12-25,f00a2d7,final,0.295,0.000,0.032,,0,505765,71452,"sign-off SIGNOFF PASS, 30 passed, record renewed; setup +0.492 (pix_in_valid to u_line_timing.period), hold ff +0.031, tt +0.061; our checks pass, capture order at ss, tt and ff on extracted SPEF; IHP lock, design, bench, gatesim 11 of 12 (pending row)"
mutants_seed2,2026-12-25,f00a2d7,mutants,,,,,,,,"--seed 2 on the RTL of 6934d46: 25 of 30 (FAIL, bar 26), 19 of 20 in control; the same survivors as on 2c1e283"
rel18b,2026-12-25,f00a2d7,final,0.295,0.000,0.032,,0,505765,71452,"release 1.3.1: clean make signoff with --record in a fresh clone, 91 min; every stage database, the GDS, the views and runs/signoff.csv equal rel18a's; SIGNOFF PASS, 29 passed (lock not applicable in the clone); our checks pass, capture order at ss, tt and ff on extracted SPEF"
rel18b_release,2026-12-25,f00a2d7,final,,,,,0,,,"signoff run --release on rel18b's database: SIGNOFF PASS, 30 passed, rebuilt 4 of 4, record 20 of 20"
ci_clone,2026-12-25,c1bc2f2,place_global,,,,,,,,"fresh clone with an empty HOME through .ci/run in 1066 s: model tests, four-state, function checks with mutants and coverage on sky130, IHP function checks (no ECO 1 bench), flow, early sign-off and floorplan checks all passed"
