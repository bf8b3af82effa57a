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
