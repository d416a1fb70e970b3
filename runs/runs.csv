run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
001_lanes8_place,c7ee648,placement,0.193,0.0,,,,2332983,"LANES 8; ideal clocks; 40,281 placed cells; trial global route 7,443 gcell edges over capacity"
002_trial_synthesis_lanes7,5f73777,synthesis,,,,,,505851,"LANES 7 trial; 30,722 cells (28,190 logic); cell area only"
003_trial_synthesis_lanes6,5f73777,synthesis,,,,,,475483,"LANES 6 trial; 27,851 cells (25,481 logic); cell area only"
