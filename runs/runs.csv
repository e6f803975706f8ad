run,name,engines,stage,core_clk_wns_ps,core_clk_tns_ps,hold_ps,overflow,drc,area
001,eight-engine-placement,8,placement,14.8,0.0,,not run,,72265 um2 (64.9%)
002,engine-count 5,5,placement at 33%,13.9,,,not run,,
002,engine-count 4,4,placement at 33%,16.5,,,not run,,
003A,four-engine-floorplan,4,placement,19.9,0.0,,not run,,
003B,four-engine-floorplan,4,placement,-6.6,-53.4,,not run,,
003C,four-engine-floorplan,4,placement,4.1,0.0,,312808 tracks,,
003D,four-engine-floorplan,4,placement,-39.5,-1271.2,,408739 tracks,,
003E,four-engine-floorplan,4,placement,24.2,0.0,,0,,39082 um2 (63.3%)
004,four-engine-placement,4,placement,21.7,0.0,16.1,0,,39029 um2 (63.3%)
005A,clock-trees,4,clock tree,,,,,,
005B,clock-trees,4,global route,22.3,0.0,10.0,0,,
005C,clock-trees,4,global route,8.5,0.0,10.0,0,,
005D,clock-trees,4,global route,15.9,0.0,10.1,0,,
005F,clock-trees,4,clock tree,13.0,0.0,9.5,,,40014 um2 (65%)
006A,routing,4,detailed route,21.2,0.0,3.2,0,1634,
006B,routing,4,detailed route,12.0,0.0,1.7,0,333,
006C,routing,4,detailed route,15.6,0.0,0.6,0,350,
006D,routing,4,detailed route,21.2,0.0,5.2,0,0,40519 um2 (66%)
006D-final,routing,4,global route,8.2,0.0,10.0,0,,40301 um2 (65%)
006D-final,routing,4,detailed route,9.6,0.0,9.2,0,0,40350 um2 (65%)
007,final-layout,4,GDS,9.6,0.0,9.2,0,0,40350 um2 (65%)
009,hold-eco,4,ECO on the routed layout,14.8 (sign-off SS),0.0,5.6 (sign-off FF),0,0,66%
010,signoff,4,whole sign-off (before the ECO),14.8 (SS),0.0,-39.3 (shift SS),0,0,65.5%
011,clock-and-capture-reports,4,reports on the ECO layout,9.6,0.0,9.2,0,0,66%
012,signoff-final,4,whole sign-off on the final layout,14.8 (SS),0.0,5.6 (FF),0,0,65.6%
013,make-signoff,4,make signoff from a clean checkout (GDS and whole sign-off),14.8 (SS),0.0,5.6 (FF),0,0,65.6%
014,lane-reset-netlist,4,final layout with the lane handshake fix (sign-off without drc and mutants),10.1 (SS),0.0,10.7 (FF),0,0,62.1% at the floorplan
015,clock-balance,4,final layout with the tree balanced at both corners,5.3 (SS),0.0,10.2 (FF),0,0,65.2%
016,drc-draws,4,DRC on four further draws of 131 windows (seeds 1 to 4),,,,,0 judged,
017,make-signoff-release,4,make signoff --release from a clean checkout: SIGNOFF FAIL on the stale record only; own checks pass,10.8 (SS),0.0,7.8 (FF shift),0,0,65.2%
018,signoff-record,4,whole sign-off with --record on the final layout: SIGNOFF PASS,10.8 (SS),0.0,7.8 (FF shift),0,0,65.2%
019,make-signoff-release,4,make signoff --release from a clean checkout of a9744a7: SIGNOFF PASS and every own check passes,10.8 (SS),0.0,7.8 (FF shift),0,0,65.2%
020,view-timing-ring-inputs,4,views of the final layout timed again with each input pin searched alone: check-view-timing PASS,,,,,,
021,release-1.0,4,make signoff --release from a clean checkout of 308a466 (release 1.0): SIGNOFF PASS and every own check passes,10.8 (SS),0.0,7.8 (FF shift),0,0,65.2%
022,shift-views,4,shift-mode Liberty views at SS and FF: check-view-timing fails on scan_en against the fclks at SS until the shift constraints are mended,,,,,,
023,top-level,4,top level from the hand-off folder: 2424 func and 2448 shift arcs within 0.002 ps of the views,,,,,,
024,surviving-mutants,4,mutant 99 caught by pairs of short core resets; mutant 5 proof undecided and mutant 24 open,,,,,,
025,trunk-ndr,4,detailed route with the trunk rule of double spacing drawn (0 um taper),10.3,0.0,8.2,0,0,40087 um2 (65%)
026,spare-cells-and-scan-pads,4,layout with the spare-cell reserve and scan-branch hold pads: 36 pads and none on functional logic,9.1 (SS),0.0,8.7 (FF shift),0,0,65.6%
027,signoff-record,4,whole sign-off with the record on the 1.1 layout: FAIL (constrained and clock slew at TT 70.1 ps),15.6 (SS),0.0,8.07,0,0,
028,spare-clock-branches,4,spare clock branches; 1.1 layout rebuilt (e76bb2fe); whole sign-off with the record: SIGNOFF PASS (28 checks),19.7 (SS),0.0,8.3 (FF),0,0,65.7%
029,release-1.1,4,make signoff --release from a clean checkout of 6182b17: SIGNOFF PASS (29 checks) and every own check,19.7 (SS),0.0,8.3 (FF),0,0,65.7%
030,adc-window-in-shift,4,ADC lanes timed in shift with the pin window; 35 ECO pads on scan pins (496c7111); whole sign-off with the record: FAIL (sdc: shift input delays of the ADC lanes),19.7 (SS),0.0,8.3 (FF),0,0,65.7%
031,signoff-record-1.1.1,4,shift constraints of 1.1 restored; ECO pads scan pins only (496c7111); whole sign-off with the record: SIGNOFF PASS (28 checks),19.7 (SS),0.0,8.3 (FF),0,0,65.7%
032,release-1.1.1,4,make signoff --release from a clean checkout of 9896ba7: SIGNOFF PASS (29 checks) and every own check,19.7 (SS),0.0,8.3 (FF),0,0,65.7%
033,metal-eco-trials,4,metal-only ECO of release 1.2 on 496c7111: tap and placement trials; last trial every new path met (+81.2 ps); M5 to M7 change on 28 nets,13.8 (SS flow),0.0,9.2 (FF flow),0,0,65.7%
034,signoff-record-1.2,4,patched layout 88183e30 (42 spares rewired); whole sign-off with the record: FAIL (rtl: 7 renamed registers unpaired); frozen and own checks pass,19.7 (SS),0.0,8.3 (FF),0,0,65.7%
035,release-1.2,4,make signoff --release from a clean checkout of c2c4fdc: 496c7111 rebuilt and 88183e30 patched; SIGNOFF PASS (30 checks) with frozen judged and every own check,19.7 (SS),0.0,8.3 (FF),0,0,65.7%
036,release-1.2.1-first-layout,4,new layout of the 1.2.1 RTL (dfe5503d); sign-off slack and electrical only: pass; hold-margin trial not adopted,18.5 (SS),0.0,0.2 (FF),0,0,65.7%
037,signoff-record-stopped,4,whole sign-off with the record on dfe5503d stopped after 18 min: clock report failed (core_clk insertion 390.2 ps and skew 89.6 ps at SS),18.5 (SS),0.0,0.2 (FF),0,0,65.7%
038,clock-tree-and-shift-hold,4,tap trees of strong buffers and spare branches at register depth (clock report skew 29.7 ps); shift hold margin 12 ps (9cdf6c56); sign-off slack and electrical: pass,38.6 (SS),0.0,4.2 (FF),0,0,65.7%
039,signoff-record-spares,4,whole sign-off with the record on 9cdf6c56: SIGNOFF PASS (28 checks); make signoff failed on check-spares (cluster c28 split by legalization),38.6 (SS),0.0,4.2 (FF),0,0,65.7%
040,east-strip-spares,4,east-strip spare clusters south of their units (68ca814e); spare and clock checks pass; sign-off slack and electrical: pass,14.9 (SS),0.0,4.9 (FF),0,0,65.3%
041,signoff-record-1.2.1,4,make signoff --record from a clean checkout of aaa006b (68ca814e): SIGNOFF PASS (28 checks) and every own check,14.9 (SS),0.0,4.9 (FF),0,0,65.3%
042,release-1.2.1,4,make signoff --release from a clean checkout of dab1fc2: 68ca814e rebuilt; SIGNOFF PASS (29 checks) and every own check,14.9 (SS),0.0,4.9 (FF),0,0,65.3%
