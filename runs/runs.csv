run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells
001-scan-enable-in-placement,uncommitted RTL,place,35.4,0.0,-13.1,not routed,not routed,16515.2,107560
002-power-grid-drop,uncommitted RTL,place,35.4,0.0,-13.1,not routed,not routed,16514.9,107560
003-register-copies,uncommitted RTL,place,31.8,0.0,-13.4,not routed,not routed,16902.6,108862
004-first-placement,uncommitted RTL on f17787d,place,33.0,0.0,-11.2,not routed,not routed,16625.8,107154
005-placement-of-committed-rtl,00e7985,place,25.4,0.0,-13.5,not routed,not routed,16547.6,106718
006-global-route-layers,ba2c29f + working tree,global_route,48.2,0.0,6.9,31,not routed,not recorded,not recorded
007-pin-access,ba2c29f + working tree,route,19.2,0.0,5.0,33,0,17703.2,119327
008-clock-tree,ba2c29f + working tree,route,19.2,0.0,5.0,33,0,17703.2,119327
009-first-signoff,ba2c29f + working tree,signoff,26.6,0.0,4.0,33,406 (signoff drc),17703.2,119327
010-equivalence,ba2c29f + working tree,route,19.2,0.0,5.0,33,0,17703.2,119327
011-signoff-fixes,ba2c29f + working tree,route,20.4,0.0,6.8,15,0,17786.6,120213
012-rebuild-and-signoff,4ce5990,signoff,20.4,0.0,6.8,15,0,17786.6,120213
013-equivalence-through-synthesis,0504568 + working tree,route,20.4,0.0,6.8,15,0,17786.6,120213
014-whole-signoff-pass,0504568,signoff,27.0,0.0,6.7,15,0,17786.6,120213
015-hold-cells-by-class,3c60e26,hold classes of the run 012 layout,20.4,0.0,6.8,15,0,17786.6,120213
016-timing-models-against-layout,c2e69b3,views of the run 012 layout,20.4,0.0,6.8,15,0,17786.6,120213
017-hold-repair-at-its-cause,c0fa412,route,50.8,0.0,7.3,16,0,17209.3,110726
018-make-signoff-from-a-clean-checkout,3d30c1f,signoff,53.2,0.0,7.1,16,0,17209.3,110726
019-release,3d30c1f,release,53.2,0.0,7.1,16,0,17209.3,110726
020-eco-scan-enable-timing,6703793,eco route,50.8,0.0,7.3,16,0,17209.5,110728
021-make-signoff-release-1-1,94a4574,signoff,53.2,0.0,7.1,16,0,17209.5,110728
022-release-1-1,94a4574,release,53.2,0.0,7.1,16,0,17209.5,110728
023-grade-1600-baseline,94a4574,1.1 database at 625 ps,-27.9,-945.9,7.1,16,0,17209.5,110728
024-grade-1600-first-implementation,b89bfe6 + working tree,route,9.7,0.0,7.4,16,0,17234.5,112030
025-grade-1600-shift-mode-in-repair,b89bfe6 + working tree,route,2.9,0.0,7.0,15,0,17163.1,112107
026-grade-1600-effort-and-margin,74d5a30 (not in history) + working tree,route,32.2,0.0,7.7,16,4,17247.6,111520
027-grade-1600-scan-en-port-buffer,d7bb9df (not in history),route,17.2,0.0,7.1,16,0,17054.5,111120
029-1-41-ghz-part-unchanged,88bff37 (not in history),1.1 database with the new constraints,53.2,0.0,7.1,16,0,17209.5,110728
030-make-signoff-1600,88bff37 (not in history),signoff,23.8,0.0,7.6,16,0,17054.5,111120
031-release-1-2,88bff37 (not in history),release,23.8,0.0,7.6,16,0,17054.5,111120
032-make-signoff-1600-from-the-landed-commits,bc1fcb8,signoff,23.8,0.0,7.6,16,0,17054.5,111120
033-release-1-2-from-the-landed-commits,bc1fcb8,release,23.8,0.0,7.6,16,0,17054.5,111120
034-low-power-baseline,b4c45df,power of release 1.1,53.2,0.0,7.1,16,0,17209.5,110728
035-grade-1600-timed-capture,05a43a2,timed capture,23.8,0.0,7.6,16,0,17054.5,111120
036-low-power-sram-gate-trial,729a528 with a trial patch,route,21.3,0.0,7.2,not kept,0,16946.4,109802
037-low-power-implementation,402afeb,signoff,27.5,0.0,7.1,3,0,16945.1,110323
038-make-signoff-low-power,1917b4a,signoff,27.5,0.0,7.1,3,0,16945.1,110323
039-release-1-3,1917b4a,release,27.5,0.0,7.1,3,0,16945.1,110323
040-low-power-timed-capture-and-ci,1917b4a,ci,19.1,0.0,7.2,3,0,16945.1,110323
041-low-power-1600-baseline,3fa131a,route,22.9,0.0,5.4,3,0,17010.8,110816
042-low-power-1600-hold-margin-trial,3fa131a with a trial change,route,17.8,0.0,5.9,not kept,0,17010.0,110788
043-low-power-1600-first-signoff,b76451e,signoff,22.9,0.0,5.4,3,0,17010.8,110816
044-low-power-1600-signoff-record,4a1d939,signoff,32.3,0.0,6.7,4,0,17172.2,112664
045-make-signoff-1600-low-power,6b17177,signoff,32.3,0.0,6.7,4,0,17172.2,112664
046-release-1-4,6b17177,release,32.3,0.0,6.7,4,0,17172.2,112664
047-low-power-1600-ci-and-rebuilds,6b17177,ci,21.7,0.0,6.2,4,0,17172.2,112664
048-compact-trial,67aaf95,route,30.3,0.0,7.8,0,0,16938.4,110211
049-compact-first-signoff,7482f21,signoff,30.3,0.0,7.8,0,0,16938.4,110211
050-compact-signoff-record,5aba9b1,signoff,28.4,0.0,7.7,0,0,17027.1,110120
051-make-signoff-compact-without-record-rows,279057c,signoff,28.4,0.0,7.7,0,0,17027.1,110120
052-make-signoff-compact,5e7b105,signoff,28.4,0.0,7.7,0,0,17027.1,110120
053-compact-ci-rebuilds-capture,279057c,ci,23.3,0.0,7.8,0,0,17027.1,110120
054-release-1-5,5e7b105,release,28.4,0.0,7.7,0,0,17027.1,110120
055-mended-rtl-layouts-port-buffers,eb93b57,route (five parts),18.5,0.0,6.2,1 to 13 edges before repair,0,16982.9 to 17352.9,110624 to 112667
056-first-signoff-of-the-mended-rtl,eb93b57,signoff,46.2,0.0,8.4,13 edges before repair,0,17352.9,112667
057-ci-of-the-mended-rtl,c711833,ci,18.5,0.0,6.2,1 to 13 edges before repair,0,16982.9 to 17352.9,110624 to 112667
058-fresh-clone-of-the-frozen-outline,dd78002,route,17.4,0.0,7.1,13 edges before repair,0,17104.0,111368
059-release-2-3-signoff,eb93b57,signoff,29.7,0.0,7.2,0,0,17013.8,112028
060-release-2-4-signoff,eb93b57,signoff,31.4,0.0,7.3,0,0,17002.3,110903
061-release-2-5-signoff-rtl-pairing,eb93b57,signoff,47.4,0.0,7.9,0,0,17153.2,111463
062-release-2-1-signoff-rtl-pairing,dd78002,signoff,21.2,0.0,2.4,0,0,17104.0,111368
063-release-2-2-signoff,eb93b57,signoff,23.5,0.0,6.1,0,0,16982.9,110624
064-release-2-1-signoff,dd78002,signoff,21.2,0.0,2.4,0,0,17104.0,111368
065-release-2-5-signoff,eb93b57,signoff,47.4,0.0,7.9,0,0,17153.2,111463
066-ci-of-releases-2,2a93ffa,ci,17.4,0.0,6.2,1 to 13 edges before repair,0,16982.9 to 17153.2,110624 to 112028
067-layouts-of-the-new-matrix,e54c515 and 9a1bd4c,route (five parts),9.3,0.0,6.7,1 to 16 edges before repair,0,16855.2 to 17164.3,110641 to 111893
068-release-3-3-signoff,9a1bd4c,signoff,15.8,0.0,6.8,0,0,16986.3,111370
069-release-3-4-signoff,9a1bd4c,signoff,26.0,0.0,7.2,0,0,16960.2,111893
070-release-3-2-signoff,9a1bd4c,signoff,23.3,0.0,7.1,0,0,17164.3,110891
071-release-3-1-signoff,9a1bd4c,signoff,35.6,0.0,6.7,0,0,17106.9,110978
072-release-3-5-signoff,9a1bd4c,signoff,27.0,0.0,7.5,0,0,16855.2,110641
073-ci-of-releases-3,9a1bd4c,ci,9.3,0.0,6.7,1 to 16 edges before repair,0,16855.2 to 17164.3,110641 to 111893
