run,stage,cells,area_um2,utilization_pct,setup_wns_func_ps,setup_tns_func_ps,setup_wns_shift_ps,hold_wns_ps,overflow,drc,record
001,synthesis,37079,10827.2,,-3893,,,,,,001_synthesis_presetn.rst
002,synthesis,36663,10855.4,,-130,,,,,,001_synthesis_presetn.rst
003,floorplan,36753,,53.1,,,,,,,002_grid_m8.rst
004,placement,42563,12170,54.9,24.3,0.0,-2084.8,-3.5,,,003_placement_resets_ports.rst
005,placement,43398,12225,55.2,31.2,0.0,523.0,11.9,,,003_placement_resets_ports.rst
006,placement,43334,12226,55.2,32.0,0.0,562.0,0.6,,,004_register_columns.rst
007,placement,43762,12261,55.3,14.7,0.0,560.6,0.7,,,005_grid_macro_stacks.rst
008,synthesis TAGS 16,35065,10581.1,,,,,,,,sizing.rst
008,synthesis TAGS 32,36949,10864.2,,,,,,,,sizing.rst
008,synthesis TAGS 64,41372,11422.9,,,,,,,,sizing.rst
009,placement,,12211,56,0.0,0.0,,,,,006_grid_mesh.rst
010,clock tree,,12783,58,5.0,0.0,566.6,8.0,,,007_clock_tree.rst
011,clock tree,,12453,57,19.9,0.0,592.9,8.0,,,007_clock_tree.rst
012,clock tree,,12389,56,28.5,0.0,591.6,8.0,,,007_clock_tree.rst
013,detailed route,,,,8.1,0.0,566.1,8.8,0,1937,008_routing.rst
014,detailed route,,12989,56,-39.8,-39.8,534.8,9.4,0,251,008_routing.rst
015,GDS,,,,-33.7,-33.7,485.9,9.6,0,0,008_routing.rst
016,GDS,51525,13388,57,73.0,0.0,529.6,10.5,0,0,008_routing.rst
017,sign-off,51525,13271.2,56.8,77.9,0.0,531.6,10.1,,0,009_first_signoff.rst
018,sign-off,51996,13289.8,56.9,44.0,0.0,541.9,10.2,,0,010_signoff_frozen_rtl.rst
019,GDS,51669,13350,57,70.8,0.0,618.4,10.3,0,0,011_port_buffers.rst
020,GDS,52790,13461,57,35.0,0.0,603.2,8.8,0,0,011_port_buffers.rst
021,GDS,52116,13395,57,29.2,0.0,581.6,8.8,0,0,012_bus_layers.rst
022,sign-off items,52116,,,42.9,0.0,580.4,8.4,,0,013_signoff_items.rst
023,GDS,52319,13424,57,43.0,0.0,556.7,11.0,0,0,012_bus_layers.rst
024,sign-off items,52319,,,50.3,0.0,557.0,10.6,,0,013_signoff_items.rst
025,GDS,52442,13434,57,55.0,0.0,560.7,11.0,0,0,012_bus_layers.rst
026,sign-off items,52442,,,56.9,0.0,564.3,10.6,,0,013_signoff_items.rst
027,GDS and sign-off items,52365,13401,57,98.1,0.0,650.1,10.3,0,0,014_reset_ports.rst
028,bench analyses,,,,,,,,,,015_gate_latency_tags16.rst
029,bench,,,,,,,,,,016_fence_tags.rst
030,hand-off views,,,,,,,,,,017_handoff_views.rst
031,GDS,52467,13428,57,77.1,0.0,724.4,3.7,0,0,018_bus_cones.rst
032,GDS and sign-off slack,53338,13487,57,32.7,0.0,701.3,9.2,0,0,018_bus_cones.rst
033,GDS and full sign-off,53338,13487,57,32.7,0.0,701.3,9.2,0,0,019_release_1_0.rst
034,gate-level workload,,,,,,,,,,019_release_1_0.rst
035,GDS and full sign-off,52905,13436,57,45.0,0.0,720.2,9.9,0,0,019_release_1_0.rst
036,gate-level workload,,,,,,,,,,019_release_1_0.rst
037,ECO stage from run 035,,,,35.8,0.0,711.7,9.1,0,0,019_release_1_0.rst
038,GDS (change dropped),,13447,57,35.9,0.0,,10.1,0,0,019_release_1_0.rst
039,GDS and full sign-off,52905,13438,57,44.9,0.0,720.2,9.9,0,0,019_release_1_0.rst
040,gate-level workload,,,,,,,,,,019_release_1_0.rst
041,GDS and full sign-off,52905,13438,57,44.9,0.0,720.2,9.9,0,0,019_release_1_0.rst
042,ECO 1 on release 1.0's routed database,52915,13439,57,35.8,0.0,711.7,9.2,0,0,020_eco1.rst
043,ECO 1 views and first sign-off (frozen list),52915,13439,57,44.4,0.0,720.2,9.9,0,0,020_eco1.rst
044,ECO 1 full sign-off (recorded),52915,13439,57,44.4,0.0,720.2,9.9,0,0,020_eco1.rst
045,16-tag workload on the RTL,,,,,,,,,,020_eco1.rst
046,gate-level workload on the ECO netlist,,,,,,,,,,020_eco1.rst
047,view read-back with propagated clocks,,,,,,,,,,020_eco1.rst
048,hold across clock edges on release 1.0,,,,,,,,,,020_eco1.rst
049,project checks on the ECO layout,,,,,,,,,,020_eco1.rst
050,release 1.1 from a clean checkout (both releases),52915,13439,57,44.4,0.0,720.2,9.9,0,0,021_release_1_1.rst
051,release 1.1's layout timed at 833 ps (sign-off parasitics),52915,,,-122.6,-68545.8,553.2,9.9,,,022_grade_start.rst
052,grade flow to GDS with the grade's constraints alone,53905,,,6.6,0.0,593.8,11.0,0,,023_grade_closure.rst
053,grade flow with reset gates (settings changed during the run),,,,,,,,0,,023_grade_closure.rst
054,grade flow with reset gates and reset tree,54728,,,11.5,0.0,574.4,8.5,0,,023_grade_closure.rst
055,grade flow with 40% slew margin at placement,,,,33.5,0.0,,7.2,0,,023_grade_closure.rst
056,grade flow with east drivers and columns after repair (flow figures),,,,26.2,0.0,,9.5,0,,023_grade_closure.rst
057,grade flow with delay cells for hold (flow figures),,,,28.6,0.0,,9.9,0,,023_grade_closure.rst
058,grade flow with scan_en inverters at drive 2,53993,,,29.6,0.0,581.1,9.0,0,,023_grade_closure.rst
059,grade flow with release 1.1's pins,,,,-18.9,-171.8,,9.9,0,,023_grade_closure.rst
060,grade flow with hold repair keeping 20 ps of setup,,,,-0.6,-0.6,,8.0,0,,023_grade_closure.rst
061,grade flow with the ECO locking after repair,,,,-0.6,-0.6,,9.9,0,,023_grade_closure.rst
062,grade flow with delay cells stepped down in the ECO,,,,0.7,0.0,580.8,9.9,0,,023_grade_closure.rst
063,full sign-off of run 062 (recorded; superseded),,,,0.7,0.0,580.8,9.9,0,0,023_grade_closure.rst
064,grade flow with reset gates for rst_n alone,53280,,,32.5,0.0,549.7,9.1,0,,023_grade_closure.rst
065,workload at 0.833 ns on run 064's final netlist,,,,,,,,,,024_release_2_0.rst
066,releases 1.0 and 1.1 from a clean checkout of a6e3afe,52915,13439,57,44.4,0.0,720.2,9.9,0,0,024_release_2_0.rst
067,release 2.0 from a clean checkout of 92d6f05 (recorded),53280,13333,57,32.5,0.0,549.7,9.1,0,0,024_release_2_0.rst
068,grade views read back and project reports on run 064's layout,,,,,,,,,,024_release_2_0.rst
069,release bars on the grade (signoff --release),53280,13333,57,32.5,0.0,549.7,9.1,0,0,024_release_2_0.rst
070,ECO of release 2.1 on release 2.0 (patch 13312e3) and its full sign-off,54172,13432.6,57.5,28.2,0.0,548.8,9.2,0,0,025_eco2.rst
071,ECO with the new cells placed by the plan (e73fb06),,,,31.8,,549.2,9.2,0,0,025_eco2.rst
072,release 2.1 views read back and project checks on run 071's layout,,,,,,,,,,025_eco2.rst
073,release 2.1 from a clean checkout of 25d03ed (recorded),54173,13432.7,57.5,31.8,0.0,549.2,9.2,0,0,026_release_2_1.rst
074,releases 1.0 1.1 and 2.0 from a clean checkout of c85769d,,,,,,,,,,026_release_2_1.rst
075,release bars on release 2.1 (signoff --release),54173,13432.7,57.5,31.8,0.0,549.2,9.2,0,0,026_release_2_1.rst
076,release 2.2 bench coverage and mutants on the RTL with both patches (004e6c3),,,,,,,,,,027_eco3.rst
077,release 2.2 mutant draws 2 3 and 4 before and after the added tests (f1162cb),,,,,,,,,,027_eco3.rst
078,metal-only ECO with 15 spare cells (edacadd),54173,13432.7,57.5,32.7,0.0,548.4,9.2,0,0,027_eco3.rst
079,release 2.2 views read back and project checks on run 078's layout,,,,,,,,,,027_eco3.rst
080,release 2.2 from a clean checkout of 062fa56 (recorded),54173,13432.7,57.5,32.7,0.0,548.4,9.2,0,0,028_release_2_2.rst
081,release bars on release 2.2 (signoff --release) and its views read back,54173,13432.7,57.5,32.7,0.0,548.4,9.2,0,0,028_release_2_2.rst
082,releases 1.0 1.1 2.0 and 2.1 from empty build folders at 062fa56,,,,,,,,,,028_release_2_2.rst
083,CI command from a clean checkout of 062fa56,,,,,,,,,,028_release_2_2.rst
084,ECO of release 2.3 by release 2.1's method (cones rebuilt whole),,,,-62.8,-1514.2,,10.2,0,0,029_eco4.rst
085,ECO of release 2.3 with shared nets mended in place and three repair rounds,,,,-11.1,-11.1,,10.2,0,0,029_eco4.rst
086,ECO of release 2.3 with new reset gates on new buffers; sign-off checks project checks and views,,,,18.8,0.0,548.5,9.3,0,0,029_eco4.rst
087,release 2.3 bench function sign-off mutant draws single changes and hang on release 2.2's RTL,,,,,,,,,,029_eco4.rst
088,release 2.3 from a clean checkout of 329d46e then 9ff52cc (recorded),55239,13555.5,58.0,18.8,0.0,548.5,9.3,0,0,030_release_2_3.rst
089,CI command from a clean checkout of 9ff52cc,,,,,,,,,,030_release_2_3.rst
090,release bars on release 2.3 (signoff --release) and its views read back,55239,13555.5,58.0,18.8,0.0,548.5,9.3,0,0,030_release_2_3.rst
091,release 2.2 signed off again on run 088's build,54173,13432.7,57.5,32.7,0.0,548.4,9.2,0,0,030_release_2_3.rst
092,ECO of release 2.4 by release 2.3's method (repair on every touched net); sign-off slack and electrical,,,,-4.1,-7.0,548.5,9.3,,0,031_eco5.rst
093,ECO of release 2.4 with every net of release 2.3 kept from repair (flow timing),,,,-122.2,-11646.1,541.7,10.2,,0,031_eco5.rst
094,ECO of release 2.4 with repair on release 2.3's nets of 40 ps slack or more (flow timing),,,,-124.0,-713.9,541.7,10.2,,0,031_eco5.rst
095,ECO of release 2.4 with new pins behind a buffer at the driver of nets under 40 ps; sign-off slack and electrical,,,,-3.6,-20.5,548.5,9.3,,0,031_eco5.rst
096,ECO of release 2.4 with the reset trees kept from repair; stopped in its third repair round (flow timing),,,,-23.1,-122.2,,10.2,,,031_eco5.rst
097,grade's flow on release 2.4's RTL in a scratch folder at six threads (flow timing); function-eco5; protocol models,,,54.0,26.5,0.0,567.7,10.5,,0,032_release_2_4.rst
098,release 2.4 by make eco5 in the working build (flow timing); views-eco5; CI flow steps,,,54.0,26.5,0.0,567.7,10.5,,0,032_release_2_4.rst
099,release 2.4 sign-off on run 098's build (recorded),54388,13498.4,57.8,19.6,0.0,577.5,10.2,0,0,032_release_2_4.rst
100,release 2.4 from a clean clone of 561a2ea (make gds-eco5 at six threads),,,,,,,,,,032_release_2_4.rst
101,release 2.4's project checks and fault runs; views read back; bench-eco5-faults,,,,,,,,,,032_release_2_4.rst
102,CI command from a clean clone of ba1cd4a,,,,,,,,,,032_release_2_4.rst
103,CI command from a clean clone of f0a95a8 with an empty HOME and the system's PATH,,,,,,,,,,032_release_2_4.rst
104,release bars on release 2.4 (signoff --release) on run 098's build,54388,13498.4,57.8,19.6,0.0,577.5,10.2,0,0,032_release_2_4.rst
105,grade's flow on release 2.5's RTL by make eco6 in the working build (flow timing),,,54.0,26.1,0.0,541.9,10.5,0,0,033_release_2_5.rst
106,release 2.5's bench: bench-eco6 and bench-eco6-faults; the new line's single changes; release 2.4's workload on release 2.3's and release 2.4's RTL,,,,,,,,,,033_release_2_5.rst
107,release 2.5's views on run 105's layout and their read-back,,,,,,,,,,033_release_2_5.rst
108,project's checks on run 105's layout: bus report with four departures and the listed utilization miss,,,,,,,,,,033_release_2_5.rst
109,sign-off with --record on run 105's layout; stopped after 1408 s once the bus report had failed,,,,,,,,,,033_release_2_5.rst
110,bus stage on run 105's routed database with fillers and GDS (make gds-eco6; flow timing); bus report passes,,,,26.0,0.0,541.9,10.5,,0,033_release_2_5.rst
111,release 2.5's views on the final layout; read-back and pin check with their fault runs,,,,,,,,,,033_release_2_5.rst
112,project's checks and fault runs on the final layout,,,,,,,,,,033_release_2_5.rst
113,release 2.5 sign-off on run 110's build (recorded),54551,13489.7,57.7,26.7,0.0,549.1,10.0,0,0,033_release_2_5.rst
114,release 2.5 from a clean clone of 15388c1 (make gds-eco6 at four threads),,,,26.0,0.0,541.9,10.5,,,033_release_2_5.rst
115,CI command from a clean clone of 3d9cbf5 with an empty HOME and the system's PATH,,,,,,,,,,033_release_2_5.rst
116,release bars on release 2.5 (signoff --release) on run 110's build,54551,13489.7,57.7,26.7,0.0,549.1,10.0,0,0,033_release_2_5.rst
117,CI command from a clean clone of d8b9c0f with an empty HOME and the system's PATH,,,,,,,,,,033_release_2_5.rst
