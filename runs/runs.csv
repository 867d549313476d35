run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells
001-scan-enable-in-placement,uncommitted RTL,place,35.4,0.0,-13.1,not routed,not routed,16515.2,107560
002-power-grid-drop,uncommitted RTL,place,35.4,0.0,-13.1,not routed,not routed,16514.9,107560
003-register-copies,uncommitted RTL,place,31.8,0.0,-13.4,not routed,not routed,16902.6,108862
004-first-placement,uncommitted RTL on f17787d,place,33.0,0.0,-11.2,not routed,not routed,16625.8,107154
005-placement-of-committed-rtl,00e7985,place,25.4,0.0,-13.5,not routed,not routed,16547.6,106718
