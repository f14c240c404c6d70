run,stage,cells,area_um2,utilization_pct,setup_wns_func_ps,setup_tns_func_ps,setup_wns_shift_ps,hold_wns_ps,overflow,drc,record
001,synthesis,37079,10827.2,,-3893,,,,,,001_synthesis_presetn.rst
002,synthesis,36663,10855.4,,-130,,,,,,001_synthesis_presetn.rst
003,floorplan,36753,,53.1,,,,,,,002_grid_m8.rst
004,placement,42563,12170,54.9,24.3,0.0,-2084.8,-3.5,,,003_placement_resets_ports.rst
005,placement,43398,12225,55.2,31.2,0.0,523.0,11.9,,,003_placement_resets_ports.rst
006,placement,43334,12226,55.2,32.0,0.0,562.0,0.6,,,004_register_columns.rst
007,placement,43762,12261,55.3,14.7,0.0,560.6,0.7,,,005_grid_macro_stacks.rst
