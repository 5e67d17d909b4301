run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,utilization_pct,note
tkmu_tile-place-1,5dc4b4f,tkmu_tile,place,-22.5,-174.8,-6.4,,,23819,3306.8,67.7,RTL 2523577; RVT and LVT only; die 50.760 x 97.200 um; ideal clock; hold not repaired
tkmu-place-1,ed1fe9f,tkmu,place,-291.4,-138376.7,-7.0,0,,58470,8660.4,63.0,RTL 26dd047; tile model of tkmu_tile-place-1; die 893.808 x 159.840 um; ideal clock; misses are RTL stage depth (muon queue; merge; loader; insertion stages)
tkmu-place-2,12ee2c5,tkmu,place,5.6,0.0,-7.3,0,,55604,8680.8,63.1,RTL 8287327; tile model of tkmu_tile-place-1; utilization counts macros (17.0% of the rows); ideal clock; hold not repaired; overflow from global route
tkmu-place-3,7097d66,tkmu,place,-4.5,-4.8,-7.4,0,,38369,6299.5,61.7,RTL 434c255 (SLOTS = 1); tile 28.836 um wide from the same RTL; die 543.564 x 159.840 um; utilization counts macros (20.9% of the rows); ideal clock; hold not repaired
tkmu_tile-place-2,434c255,tkmu_tile,place,0.0,0.0,-7.7,,,13113,1877.6,67.9,RTL 434c255 (SLOTS = 1); die 28.836 x 97.200 um; 1803 flops in chains of 902 and 901; worst setup +16.0 ps; ideal clock; hold not repaired
tkmu_tile-route-1,3327b6f,tkmu_tile,final,0.0,0.0,2.2,0,0,13967,1967.7,71.1,first tree and route; LVT tree of 150.0 ps mean insertion at SS and 86.1 at FF; worst setup +14.7 ps; hold at SS and FF
tkmu_tile-signoff-1,bbdb626,tkmu_tile,signoff,0.0,0.0,2.6,0,51,13967,1967.7,71.1,layout of tkmu_tile-route-1; FAIL in structure; electrical; drc (V1.S.3); gatesim (case file rewritten during the run); mutants (23 of 30); record
tkmu_tile-route-2,6508763,tkmu_tile,final,0.0,0.0,6.6,0,0,14395,2000.3,72.3,M2 rails; port buffers; hold margin 9 ps; 170.7 ps mean insertion at SS and 98.5 at FF; worst setup +5.6 ps
tkmu_tile-signoff-2,57b3bdc,tkmu_tile,signoff,0.0,0.0,6.9,0,0,14395,2000.3,72.3,layout of tkmu_tile-route-2; FAIL in mutants alone (23 of 30); setup +4.8 ps; power 3.86 mW; recorded in runs/signoff.csv
tkmu-route-1,14ee14d,tkmu,final,-0.2,-0.2,0.5,0,0,51843,7855.7,9.3,designed trunk and leaf balance; tile views of its routed layout; extracted at SS and FF in function; skew across the hierarchy 70 ps SS and 48 ps FF; mean insertion 591 ps SS; utilization is cells over the core with macros apart; shift mode not repaired
tkmu-signoff-1,14ee14d,tkmu,signoff,-2.0,-3.8,-80.0,0,0,51843,7855.7,9.3,layout of tkmu-route-1; FAIL: netlist reader refused nets named as their buffers (gatesim; equiv; rtl; structure; crossings; power; ir; parasitics); shift hold on the chains; clock slew 133 ps at TT; 9 ports without buffer; levels; record; drc and lvs passed
tkmu_tile-signoff-3,61841d4,tkmu_tile,signoff,0.0,0.0,6.9,0,0,14395,2000.3,72.3,layout of tkmu_tile-route-2 and the bench of 61841d4; SIGNOFF PASS; setup +4.8 ps SS; hold +6.9 ps FF; mutants 29 of 30 and 18 of 20; IR drop 0.22%; power 3.86 mW
tkmu-route-2,4e3da90,tkmu,final,-0.4,-0.4,6.0,0,0,65504,9246.4,10.6,both modes repaired (10123 hold buffers); nets named apart from cells; port buffers; extracted by the flow; skew across the hierarchy 69 ps SS and 44 ps FF; mean insertion 676 ps SS
tkmu-signoff-2,4e3da90,tkmu,signoff,-7.7,-21.5,-4.7,0,0,65504,9246.4,10.6,layout of tkmu-route-2; FAIL in structure (reserved bits); ir (2.68%); slack (input setup; hold into tile pins; pulse width); clocks (output port skew 57.6 ps; slew 258 ps); levels; passed drc; lvs; gatesim; equiv; rtl; power 175 mW; recorded in runs/signoff.csv
tkmu-route-3,6e9f3ad,tkmu,final,-18.3,-3817.2,6.5,0,0,65250,9029.7,10.4,output tap with its own tree; delay cells dont_touch; M5 straps at 5.4 um; extracted by the flow; skew across the hierarchy 69 ps SS and 44 ps FF; mean insertion 636 ps SS; worst setup on sector inputs
tkmu-signoff-3,6e9f3ad,tkmu,signoff,-34.6,-7057.0,4.1,0,,65250,9029.7,10.4,layout of tkmu-route-3; --only slack electrical clocks structure power ir; FAIL in slack (sector input setup); clocks (output port skew 41.3 ps; slew 85.8 ps); ir (VSS 2.13%); hold met; levels passed in its own run
scan-sim-1,76a8cef,tkmu,scan shift,,,,,,,,,every chain shifts with its traced length and polarity: tile 2 chains of 901 and 902 flops; top 40 ports of 905 to 1276; damaged copies fail on exactly the damaged chains
flat-timing-1,f909f6e,tkmu,flat timing,-33.1,,25.9,,,,,,top of tkmu-route-3 with sixteen tiles of tkmu_tile-route-2; adv +73.9 ps SS +380.7 FF; R1 to R2 +186.9 SS; R2 to R3 +12.1 SS +306.8 FF; skew 78.1 ps SS 58.3 FF; worst setup on sector inputs at SS
tkmu-signoff-4,803c990,tkmu,signoff,-34.6,-7057.0,4.1,0,0,65250,9029.7,10.4,whole run on the layout of tkmu-route-3; 26 passed; open: slack (sector input setup at SS); clocks (output port skew 41.3 ps; slew 85.8 ps at TT); ir (VSS 2.13%); drc; lvs; equiv; rtl; gatesim; mutants; levels passed; power 173.8 mW; recorded in runs/signoff.csv
tkmu-route-4,9bbf378,tkmu,final,-0.0,0.0,5.2,0,0,66098,9199.2,10.8,lockup latches (714); constraints read after the wires are estimated; output tap at the registers' mean plus 15 ps; one clock buffer a SRAM; no row at y = 0; extracted by the flow; skew across the hierarchy 70 ps SS and 38 ps FF
tkmu-signoff-5,9bbf378,tkmu,signoff,1.5,,7.5,0,,66098,9199.2,10.8,layout of tkmu-route-4; --only timing ir structure placement routing; setup +1.5 ps SS; port skew 19.1 ps; clock slew 33.6 ps TT; VSS 1.02% VDD 1.08%; failed only on the four stale pending rows
flat-timing-2,9c94224,tkmu,flat timing,-5.8,,8.9,,,,,,top of tkmu-route-4 with sixteen tiles; adv +108.7 ps SS +399.7 FF; R1 to R2 +172.3 SS; R2 to R3 +10.6 SS +316.2 FF; skew 70.4 ps SS 37.9 FF over edge-triggered pins; all-path setup -5.8 ps on sec6_data[4] (sign-off +3.1 ps)
scan-sim-2,9c94224,tkmu,scan shift,,,,,,,,,all 40 chains of tkmu-route-4 shift through 714 lockup latches; tile chains 905 and 906 flops; top chains 1143 to 1276; a cut and a swap and a latch held closed each fail exactly their chains
tkmu-equiv-1,d752f18,tkmu,equivalence,,,,,,,,,final netlist of the flow of bc5184a proved equal to the RTL in 6.7 s (whole target 52 to 74 s); the guide netlists declare the boxes; open RTL values proved unreachable in 5 of 40 module variants; one AND made OR is caught (out_valid; 46 cycles)
tkmu-equiv-2,e1d8d6e,tkmu,equivalence,,,,,,,,,final netlist of tkmu-route-4 with its 714 lockup latches bridged proved equal to the RTL in 8 s (whole target 70 s); without bridging no verdict at 816 s; an inverted out_valid buffer is caught
tkmu_tile-signoff-4,306c1a7,tkmu_tile,signoff,4.8,0.0,6.9,0,0,14395,2000.3,72.3,whole run on the tile rebuilt on this machine (same views as committed); SIGNOFF PASS; power 3.86 mW
tkmu-signoff-6,d752f18,tkmu,signoff,1.5,,7.5,0,0,66098,9199.2,10.8,whole run on the layout of tkmu-route-4; failed only levels (the tile not yet judged on this machine); power 112.9 mW without the tiles
tkmu-signoff-7,d752f18,tkmu,signoff,1.5,,7.5,0,0,66098,9199.2,10.8,whole run on the layout of tkmu-route-4; SIGNOFF PASS; 29 passed; port skew 19.3 ps; clock slew 33.6 ps TT; IR 1.08%; mutants 28 of 30 and 15 of 20; coverage 99.8% and 99.3%; power 174.7 mW; recorded in runs/signoff.csv
tkmu-signoff-8,f7e2456,tkmu,signoff,,,,,,,,,--only bench coverage mutants gatesim on the netlists of tkmu-route-4 with the new nogap and fifo_drops stimulus; mutants 28 of 30 and 17 of 20 (99 and 105 now caught); coverage 99.8% and 99.3%; gatesim passed
views-1,83651a3,tkmu,views,3.5,,2.6,,,58878,,,"top routed again on the tile LEF held to its outline (bd9b513): 0 router violations; sign-off slack, routing and macros pass; views of both levels; LEF check passes on both; tile Liberty within 2.4 ps of flat timing at SS and FF; top Liberty up to 42.9 ps better than the sign-off on input hold (fails), 8.8 ps when written from the sign-off's SPEF"
eco-1,662f78a,both,eco,,,,,,,,,ECO stage passed both routed layouts through with no miss; worked example input_upsize on the tile: 2 buffers resized and moved and 4 nets rerouted; its own sign-off of 8 checks passed 7 with antenna N/A
tkmu-route-5,f6e342d,tkmu,final,-2.4,,11.4,0,0,,,,trial on 8 threads: 4:1 strip 639.36 x 159.84 um; gated branches by hand; leaf balance at the 98th percentile; top registers 571 ps and tiles 591 ps at SS; 1514 delay cells
tkmu-route-6,9283a93,tkmu,final,0.0,,10.8,0,0,53459,8146.7,8.15,trial on 8 threads: leaf balance at the latest tile; top registers 488 ps and tiles 520 ps at SS; 716 delay cells; 8591 hold buffers
tkmu-route-7,9283a93,tkmu,final,0.0,,10.0,0,0,,,,make files' threads; trunk rule from routing only; skew across the hierarchy 123.9 ps at SS; not taken
tkmu-route-8,01aa452,tkmu,final,0.0,,10.3,0,0,54378,8318.3,8.32,trunk rule at the clock stage; top registers 528 ps and tiles 547 ps at SS; skew 108.3 ps; 381 delay cells; layout of tkmu-signoff-9
tkmu-route-9,13b87f2,tkmu,final,0.0,,11.6,0,0,54287,8247.7,8.25,no trunk repeater; top registers 506 ps and tiles 523 ps at SS; not judged by sign-off
tkmu-route-10,5d87a81,tkmu,final,0.0,,6.2,0,0,54255,8263.0,8.27,gated buffers at most 40 um; output registers 35 ps behind the mean; skew 89.2 ps; layout of tkmu-signoff-10
tkmu-route-11,5d87a81,tkmu,final,0.0,,10.9,0,0,53599,8172.2,8.18,trial: repeater restored; top registers 502 ps and tiles 521 ps at SS
tkmu-route-12,5edbf93,tkmu,final,0.0,,12.4,0,0,54730,8357.3,8.36,repeater restored; gated buffers BUFx16f on at most 24 registers; top registers 500 ps and tiles 519 ps at SS; skew 89.3 ps; 392 delay cells; 9556 hold buffers; layout of tkmu-signoff-11
flat-timing-3,07dc516,tkmu,flat,0.0,,9.8,,,,,,tkmu-route-8; port reference from the top's registers; R2 to R3 +6.3 ps SS; skew 108.5 and 74.2 ps
flat-timing-4,07dc516,tkmu,flat,0.0,,6.8,,,,,,tkmu-route-10; R2 to R3 +10.6 ps SS; adv +107.5 ps SS; skew 88.9 and 67.4 ps
flat-timing-5,07dc516,tkmu,flat,0.0,,9.8,,,,,,tkmu-route-12; R2 to R3 +5.7 ps SS; adv +149.7 ps SS; skew 89.0 and 68.8 ps; both corners pass
tkmu_tile-signoff-5,9283a93,tkmu_tile,signoff,4.8,0.0,6.9,0,0,14395,2000.3,72.3,tile rebuilt with the FIFO check fix of c73d7ea in the bench; SIGNOFF PASS; 29 passed; same figures as tkmu_tile-signoff-4
tkmu_tile-signoff-6,5d87a81,tkmu_tile,signoff,4.8,0.0,6.9,0,0,14395,2000.3,72.3,tile rebuilt after the abstract change; SIGNOFF PASS; 29 passed; same figures
tkmu-signoff-9,01aa452,tkmu,signoff,0.0,,10.2,0,0,,8318.3,,layout of tkmu-route-8; SIGNOFF FAIL on clocks (slew 67.0 ps TT; port skew 35.7 TT and 39.6 FF); goals (stale pending row) and record; DRC LVS IR pass; 165.2 mW
tkmu-signoff-10,5d87a81,tkmu,signoff,,,,,,,,,layout of tkmu-route-10; electrical (slew 328 ps at the centre node) and clocks (slew 83.2 ps TT) failed; port skew passed; stopped during DRC
mutants-1,c8171f4,tkmu,mutants,,,,,,,,,the five survivors: 100 proved equal by an open-tool miter in 26 s; 2 22 95 102 undecided; the equivalence checker gave no verdict on any
tkmu-route-13,0f72777,tkmu,final,0.0,,10.9,0,0,54136,8313.5,8.31,gated groups close at 20 um; driver net double width; top registers 513 ps and tiles 530 ps at SS; skew 102.3 ps; 413 delay cells; 9173 hold buffers; layout of tkmu-signoff-12
tkmu-signoff-11,5edbf93,tkmu,signoff,,,,,,,,,layout of tkmu-route-12; clocks failed (slew 96.8 ps TT under one u_merge gated buffer); slack electrical port skew IR LVS passed; stopped in DRC
tkmu-signoff-12,0f72777,tkmu,signoff,0.0,,10.5,0,0,54112,8313.5,54.5,layout of tkmu-route-13; SIGNOFF FAIL on clocks (port skew 35.3 ps at SS against 34.65) and record (csv of the old layout; updated); 28 passed; DRC LVS IR pass; clock slew 57.5 ps TT; IR 1.41%; mutants 28/30 17/20; coverage 99.8/99.7; 165.1 mW
flat-timing-6,0f72777,tkmu,flat,0.0,,9.8,,,,,,tkmu-route-13; adv +143.8 ps SS; R2 to R3 +11.8 ps SS; skew 102.0 and 85.4 ps; both corners pass
views-2,0f72777,both,views,,,,,,,,,views of tkmu-route-13: LEF checks pass on both levels; tile Liberty within 2.2 ps of flat timing; top Liberty reads up to 39.8 ps more input hold than the sign-off (listed)
tkmu-route-14,2c501df,tkmu,final,0.0,,3.6,0,0,54148,8314.5,8.32,ECO stage on tkmu-route-13: 6 delay cells ahead of the sector 6 port registers and 6 hold buffers; port registers 15.1 ps ahead to 20.0 ps behind the mean at SS; layout of tkmu-signoff-13
flat-timing-7,01dd585,tkmu,flat,0.0,,5.8,,,,,,tkmu-route-14; adv +143.8 ps SS; R2 to R3 +11.8 ps SS; skew 105.1 and 86.4 ps; both corners pass
tkmu-signoff-13,01dd585,tkmu,signoff,0.0,,3.3,0,0,54124,8314.5,54.5,layout of tkmu-route-14; SIGNOFF PASS; 30 passed; port skew 28.1 ps; clock slew 57.5 ps TT; IR 1.41%; DRC LVS clean; mutants 28/30 17/20; coverage 99.8/99.7; 165.1 mW; recorded in runs/signoff.csv
views-3,3512224,both,views,,,,,,,,,views of tkmu-route-14; top Liberty and SPEF from the sign-off's extraction (tkmu-signoff-13); LEF checks pass; tile Liberty within 2.2 ps of flat timing; top Liberty input hold up to 6.6 ps better than the sign-off at SS and TT (listed)
tkmu-equiv-3,23d0ea4,tkmu,equiv,,,,,,,,,final netlist of tkmu-route-14 equal to the RTL in 111 s; all five unit proofs pass; equiv_top leaves the pending list
mutants-2,e835089,tkmu,mutants,,,,,,,,,mutation check 28/30 and 17/20 (unchanged); mutant 22 counterexample needs illegal tile results; 22 and 2 proved equal with the tiles as boxes under tile rules T1 to T4 (not proved on the tile); 95 open; 102 not worked on
tkmu_tile-signoff-7,788d0a8,tkmu_tile,signoff,4.8,0.0,6.9,0,0,14395,2000.3,72.3,release 1.0 make signoff on a clean checkout; layout equal to tkmu_tile-signoff-6 (same final.def); SIGNOFF PASS; 29 passed
tkmu-signoff-14,788d0a8,tkmu,signoff,0.0,,3.3,0,0,54124,8314.5,54.5,release 1.0 make signoff on a clean checkout; layout equal to tkmu-route-14 (same final.def); SIGNOFF PASS; 30 passed; figures equal to tkmu-signoff-13
tkmu_tile-release-1,788d0a8,tkmu_tile,release,4.8,0.0,6.9,0,0,14395,2000.3,72.3,signoff run --release after release 1.0 make signoff; SIGNOFF PASS; 29 passed
tkmu-release-1,788d0a8,tkmu,release,0.0,,3.3,0,0,54124,8314.5,54.5,signoff run --release after release 1.0 make signoff; SIGNOFF PASS; 30 passed
release-1.0,788d0a8,both,release,,,,,,,,,clean checkout; make signoff 54 min; both levels SIGNOFF PASS; own checks pass except check-views-ports (views_ports listed; 6.6 ps against 5 ps); release runs pass; flat adv +143.8 R2 to R3 +11.8 skew 105.1 ps SS
mutants-3,f00c4ec,tkmu_tile,mutants,,,,,,,,,tile rules T1 to T4 and the shared tile inputs proved from reset in 44 s under input rules I1 to I5 (not proved on the top); each fails on a damaged tile; the ld_data rule of mutant 95 leaves eight induction steps undecided; 102 not worked on
mutants-4,7ce42c2,tkmu,mutants,,,,,,,,,tile input rules I2 to I5 proved on the top RTL from reset in 3 min 14 s with resets of 16 cycles or more; each fails on a damaged replay copy; I3 and I4 fail with resets under 8 cycles (load rule only); I1 by construction
mutants-5,49a7c11,tkmu,mutants,,,,,,,,,mutant 102 proved at the tile's pins: frozen against mutated tile under tile resets of 16 cycles and adv at 1 in reset (I6 I7) in 82 s; I6 I7 and the boot of every tile proved on the top; the equivalence checker gave no verdict on the tile pair
mutants-6,d1646cf,tkmu,mutants,,,,,,,,,mutant 95 proved in parts: load stage lemma; load rule with the multipliers cut (122 of 122 induction steps in 301 s); I3 to I5 with resets of 16 cycles; 560 s in all; damaged copies fail
mutants-7,e7b09ee,tkmu,mutants,,,,,,,,,mutants 2 and 22 proved with tile words free until their first res_done and with every top register without reset free at power-up (543 s and 1182 s)
tkmu_tile-signoff-8,271c642,tkmu_tile,signoff,4.8,0.0,6.9,0,0,14395,2000.3,72.3,release 1.1 make signoff on a clean checkout; layout equal to tkmu_tile-signoff-6 (same final.def); SIGNOFF PASS; 29 passed
tkmu-signoff-15,271c642,tkmu,signoff,0.0,,3.3,0,0,54124,8317.6,54.5,release 1.1 make signoff on a clean checkout; ECO stage moves 61 input port buffers to their pins; SIGNOFF PASS; 30 passed; hold func FF +11.1; port skew 28.0 ps; 165.2 mW
views-4,271c642,both,views,,,,,,,,,release 1.1 views; longest input port net 105.5 to 22.0 um; top Liberty input hold at most 0.9 ps better than the sign-off (was 6.6); setup 0.5; every view check passes; views_ports leaves the pending list
tkmu_tile-release-2,271c642,tkmu_tile,release,4.8,0.0,6.9,0,0,14395,2000.3,72.3,signoff run --release after release 1.1 make signoff; SIGNOFF PASS; 29 passed
tkmu-release-2,271c642,tkmu,release,0.0,,3.3,0,0,54124,8317.6,54.5,signoff run --release after release 1.1 make signoff; SIGNOFF PASS; 30 passed
release-1.1,271c642,both,release,,,,,,,,,clean checkout; make signoff 60 min; both levels SIGNOFF PASS; every own check passes; signoff/pending empty; release runs pass; top input port buffers at their pins (views-4); flat adv +143.8 R2 to R3 +12.0 skew 105.1 ps SS
mutants-8,04f676d,tkmu,mutants,,,,,,,,,make mutant-proofs as a whole on a clean checkout: every tile rule and input rule and the five survivors 2 22 95 100 102 proved; exit 0 in 54 min 5 s
hold-cells-1,396b3b7,both,hold-cells,,,,,,,,,release 1.1 layouts (271c642); top 9179 hold cells: sector inputs 2748 sector lanes 2033 sort chain 1368 FIFO scan 707 muon inputs 336 merge and output 831 other scan 340 other 816; called at func SS 2683 func FF 3294 shift 80 padding 3122; tile 688: track inputs 398 load inputs 127 scan 154 other 9; padding 197
extraction-1,883c3b2,tkmu,extraction,3.4,,34.1,,,,,,release 1.1 layout (271c642) extracted again with layer factors; SS against the sign-off's SPEF in the same session: tile clock pins 1.1% early (was 7.1%) register mean 0.2% (was 5.4%) flop setup +3.4 vs +5.3 (was +12.1) hold +34.1 vs +34.9; tile 0.9% early setup 1.6 ps apart; no stage rerun
latch-cut-1,87815f7,tkmu,timing,11.8,0.0,,,,,,,layout of release 1.1 (271c642) with lockup_*/D cut in func; flow SPEF one corner a session: setup +11.8 SS (R2 to u_tile_0 grp_data) +180.9 FF (to scan_out[23]); top flops +12.1 / +288.9; flat +11.3 / +181.2; sign-off --only timing pass +5.3 SS +184.1 FF; lockup-check 934 latches pass; top not rebuilt
tkmu_tile-clock-1,d2bfb65,tkmu_tile,signoff,11.0,0.0,4.0,0,0,14209,1987.0,71.8,tile clock tree built by the flow from the pin: 4 cells deep (was 6); Liberty insertion SS 158.0 to 116.1 ps and FF 95.0 to 74.2 ps at the top's pin slew; flow mean SS 170.7 to 139.5 ps; clk pin 8.8 to 11.2 fF; hold cells 688 to 660; SIGNOFF PASS 29 passed; hold +12.6 SS +4.0 FF; port skew 21.4 ps; IR 0.33%; build/signoff/tkmu_tile
tkmu_tile-signoff-9,2276fd6,tkmu_tile,signoff,13.7,,3.0,0,0,14230,,,tile of tkmu_tile-clock-1 with the calibrated extraction and ECO hold margin 3 ps; SIGNOFF PASS; 29 passed; hold +4.5 SS +3.0 FF; port skew 21.1 ps; 656 hold cells; 3.85 mW
tkmu-route-15,1a777a0,tkmu,final,11.8,0.0,5.1,0,0,45281,7368.0,7.39,clock rework: trunk on wide M6 and M7 without repeater; lane and gate taps; routed leaf balance to 75% of leaves; hold repaired once on the routed layout with HB delay cells; chains by tap and leaf (141 lockup latches); 1500 hold + 869 delay cells (9598 in release 1.1); top registers 465.9 to 507.5 ps SS; tile registers 472.8 ps; skew 60.9 / 35.1 ps
flat-timing-8,1a777a0,tkmu,flat,9.9,,5.4,,,,,,tkmu-route-15 with tkmu_tile-signoff-9; adv +185.9 SS +425.7 FF; R2 to R3 +9.9 SS (was +12.0) +315.2 FF; all paths +9.9 SS +176.1 FF; hold +27.5 SS +5.4 FF; skew 59.1 SS 34.3 FF; both corners pass
tkmu-signoff-16,1a777a0,tkmu,signoff,,,-26.0,0,,45281,,,layout of tkmu-route-15 with the lockup check of 5c4ce83; stopped in DRC after every other group; FAIL slack (hold FF -26.0 ps on 123 endpoints; TT -17.0) and clocks (slew 64.8 ps TT on 2 lockup latches); the sign-off reads the 0.16 um trunk wire as thin (4278 against 1338 ohm); nothing recorded
tkmu_tile-signoff-10,2276fd6,tkmu_tile,signoff,13.7,,3.0,0,0,14230,,,tile of tkmu_tile-signoff-9 with --record; SIGNOFF PASS; 28 passed; figures written to runs/signoff.csv
tkmu-route-16,5ea456b,tkmu,final,21.5,0.0,3.4,0,0,45562,7487.0,7.51,layout of release 1.2: tkmu-route-15 with the trunk back on the double-width rule and tile-launched lockup latches behind the tile pin's delay cells; ECO stage adds about 7 ps to input paths under 8 ps of hold at FF (290 cells up a size; 131 added); 1889 hold + 861 delay cells; top registers 527.9 to 587.8 ps SS; tile registers 541.6 ps; skew 74.2 / 62.4 ps
flat-timing-9,6314943,tkmu,flat,12.5,,3.5,,,,,,tkmu-route-16 with tkmu_tile-signoff-9; adv +174.2 SS +409.2 FF; R2 to R3 +19.7 SS +317.6 FF; all paths +12.5 SS +195.2 FF; hold +23.5 SS +3.5 FF; skew 71.2 SS 60.2 FF
tkmu_tile-signoff-11,5ea456b,tkmu_tile,signoff,13.7,,3.0,0,0,14230,,,release 1.2 make signoff on a clean checkout with --record; final.def equal to tkmu_tile-signoff-9; SIGNOFF PASS; 28 passed; record written
tkmu-signoff-17,5ea456b,tkmu,signoff,14.2,,0.7,0,0,45562,,,release 1.2 make signoff on a clean checkout with --record; layout of tkmu-route-16; SIGNOFF PASS; 29 passed; hold FF +0.7 (sec1_data[57]); port skew 18.1 ps; clock slew 26.2 ps TT; IR 1.56%; 164.8 mW; record written
tkmu_tile-release-3,5ea456b,tkmu_tile,release,13.7,,3.0,0,0,14230,,,signoff run --release after release 1.2 make signoff; SIGNOFF PASS; 29 passed
tkmu-release-3,5ea456b,tkmu,release,14.2,,0.7,0,0,45562,,,signoff run --release after release 1.2 make signoff; SIGNOFF PASS; 30 passed (record included)
release-1.2,5ea456b,both,release,,,,,,,,,clean checkout; make signoff with --record 68 min; both levels SIGNOFF PASS; every own check passes; signoff/pending empty; release runs pass; 2750 hold and delay cells (9598); skew 71.2/60.2 ps; tile insertion 541.6 ps and top spread 59.9 ps missed
input-hold-1,bec3a13,tkmu,signoff,10.4,,3.3,,,45661,,,release 1.2 RTL; routed repair and ECO stage one corner a session; ECO input hold at FF to 12 ps; sign-off --only slack and electrical pass; hold FF +3.3 (sec2_data[56]) SS +26.1; setup SS +10.4; 1968 hold cells and 861 delay cells (1889); input step of release 1.2 out; without the 12 ps (df43721) hold FF -2.6; tile slack as in release 1.2
tkmu_tile-route-3,55f3756,tkmu_tile,final,12.4,0.0,2.7,0,0,14813,2056.2,74.3,18 spare groups (316 cells; 39.1 um2; 1.90%); worst register 13.95 um from a group (15); spare check passes; final.def 4da143d06ff7
tkmu-route-17,b22c3fa,tkmu,final,10.7,0.0,5.2,0,0,,,,first top with spare groups (85 then 82 sites); spare flop clock pins open (cts stopped); held spare flops stopped the routed balance (RSZ-3006); 5 spare flops resized; 37 on spare-only leaves; 4 sites over the tile row; root wire 12% heavier; skew across the hierarchy 82.1/69.1 ps
tkmu-route-18,1ad18b9,tkmu,final,25.9,0.0,3.8,0,0,,,,trunk spacing x3; spare flops on ungated leaves; tiles aimed with their earliest register; skew 73.8/69.6 ps; spare check passes; tkmu-signoff-18 (--only timing) fails centre-node slew 333 ps (320) and parasitics of 267 tie nets named as their cells
tkmu-route-19,55f3756,tkmu,final,10.6,0.0,3.8,0,0,46670,7675.3,7.7,repeater on the root wire; routed repair and ECO one corner a session (input-hold-1); centre-node slew 114 ps; skew 61.5/55.6 ps; top registers 529.0 to 567.1 ps; tkmu-signoff-19 (slack electrical parasitics clocks) passes with setup SS +8.9 and hold FF +0.76
tkmu-route-20,a4403de,tkmu,final,19.5,0.0,4.6,0,0,46650,,7.6,routed repair to 20 ps of setup; tkmu-signoff-20 (--only slack) setup SS +16.5 FF +181.0 hold SS +23.1 FF +1.1; flat adv +250.5 R2-R3 +21.4 all +19.5 ps at SS; skew 51.5/52.8 ps; final.def 5c6de1e81636
tkmu_tile-signoff-13,a4403de,tkmu_tile,signoff,,,,,,,,,release build of a4403de; SIGNOFF FAIL: equiv left the next state of spare_slot_003_flop0 and flop1 (on the result gate's leaf) undecided; the top's run of that build was stopped
tkmu_tile-signoff-14,f7ca204,tkmu_tile,signoff,13.7,,2.6,0,0,14554,2029.0,,release build of f7ca204; SIGNOFF PASS; 28 passed; tile spare flops on the pipeline gates' leaves; tkmu_tile-release-4 passed (29)
tkmu-signoff-21,f7ca204,tkmu,signoff,,,,0,0,,,,release build of f7ca204; SIGNOFF FAIL: ir on VSS 2.40% (2.0) at the top ground rail under the muon and output pins; 28 passed
tkmu_tile-route-4,7642af7,tkmu_tile,final,11.7,0.0,3.4,0,0,14554,2029.0,,18 spare groups; spare flops on the pipeline gates' leaves; final.def c17ecf782692
tkmu-route-21,7642af7,tkmu,final,26.9,0.0,5.2,0,0,46396,7720.5,,release 1.3 layout; last north row removed; 83 spare groups; skew 63.1/55.5 ps; top registers 514.9 to 553.7 ps; tile registers 546.4 ps; 1741 hold and 830 delay cells; final.def 398066f7a5c4
tkmu_tile-signoff-15,7642af7,tkmu_tile,signoff,13.7,,2.6,0,0,14554,2029.0,,release 1.3 make signoff on a clean checkout with --record; SIGNOFF PASS; 28 passed; port skew 22.2 ps; IR 0.34%; 3.889 mW
tkmu-signoff-22,7642af7,tkmu,signoff,24.5,,2.6,0,0,46396,7720.5,,release 1.3 make signoff on a clean checkout with --record; SIGNOFF PASS; 29 passed; hold SS +25.1; port skew 27.9 ps; clock slew 29.1 ps TT; IR 1.43%; 166.6 mW
tkmu_tile-release-5,7642af7,tkmu_tile,release,13.7,,2.6,0,0,14554,,,signoff run --release after release 1.3 make signoff; SIGNOFF PASS; 29 passed
tkmu-release-5,7642af7,tkmu,release,24.5,,2.6,0,0,46396,,,signoff run --release after release 1.3 make signoff; SIGNOFF PASS; 30 passed (record included)
release-1.3-7642af7,7642af7,both,release,,,,,,,,,first build of release 1.3 (superseded by dd617cf); clean checkout; make signoff with --record 58 min; both levels SIGNOFF PASS; every own check passes but the top's spare reach (22.54 um against 20; listed as spare_reach_tkmu); release runs pass; 18 and 83 spare groups; 2571 hold and delay cells; skew 55.0/57.9 ps; top spread 38.8 ps met; tile insertion 546.4 ps missed
eco_spare_inv_tile,bd2a181,tkmu_tile,eco,13.7,,2.6,,0,,,,metal-only change on the release 1.3 tile: r3_index[35] through the inverter pair of spare group 010; 0 cells added moved resized; 4 nets rerouted; SIGNOFF PASS 28 passed with base_layers kept (recording run in a scratch clone)
eco_spare_inv_top,bd2a181,tkmu,eco,24.4,,2.6,,0,,,,metal-only change on the release 1.3 top: u_fifo.head_entry[12] through the inverter pair of spare group north 002; 0 cells added moved resized; 4 nets rerouted; 29 passed; levels failed: no tile run of its own on the scratch build's re-streamed tile GDS; again after a passing tile run in that build (cause not found); a third judgement started after the tile run had ended passed: SIGNOFF PASS 30 passed (levels included)
tkmu-route-22,dd617cf,tkmu,final,32.2,0.0,5.0,0,0,46571,7785.9,,release 1.3 layout; setup repair after the tree moves no cell; registers moved at most 2.32 um from placement to the tree; worst register 18.58 um from a spare group; skew 57.6/46.9 ps; top registers 515.8 to 558.8 ps; tile registers 546.9 ps; 1811 hold and 880 delay cells; final.def f2c1ade88bc8
tkmu_tile-signoff-16,dd617cf,tkmu_tile,signoff,13.7,,2.6,0,0,14554,2029.0,,release 1.3 make signoff on a clean checkout with --record; SIGNOFF PASS; 28 passed; the layout of tkmu_tile-route-4 again (final.def c17ecf782692); port skew 22.2 ps; IR 0.34%; 3.889 mW
tkmu-signoff-23,dd617cf,tkmu,signoff,29.6,,0.8,0,0,46571,7785.9,,release 1.3 make signoff on a clean checkout with --record; SIGNOFF PASS; 29 passed; hold SS +15.9; hold FF +0.8 on g_chain[8] list_out[138] into u_merge.east_held[138]; port skew 30.5 ps; clock slew 28.8 ps TT; IR 1.43%; 166.9 mW
tkmu_tile-release-6,dd617cf,tkmu_tile,release,13.7,,2.6,0,0,14554,,,signoff run --release after release 1.3 make signoff; SIGNOFF PASS; 29 passed
tkmu-release-6,dd617cf,tkmu,release,29.6,,0.8,0,0,46571,,,signoff run --release after release 1.3 make signoff; SIGNOFF PASS; 30 passed (record included)
release-1.3,dd617cf,both,release,,,,,,,,,clean checkout; make signoff with --record 48 min; both levels SIGNOFF PASS; every own check passes and signoff/pending is empty; release runs pass; 18 and 83 spare groups; worst register 13.99 and 18.58 um from a group; 2691 hold and delay cells; skew 53.8/58.2 ps; top spread 43.0 ps met; tile insertion 546.9 ps missed
eco_spare_inv_top-2,dd617cf,tkmu,eco,29.6,,0.8,,0,,,,metal-only change on the release 1.3 top at dd617cf: u_fifo.head_entry[12] through the inverter pair of spare group north 002; 0 cells added moved resized; 4 nets rerouted; the tile judged first on the change's build (29 passed); SIGNOFF PASS 30 passed with base_layers kept (recording run in a scratch clone)
muon-fifo-1,af4387d,tkmu,rtl,,,,,,,,,bench cases fifo_overlong fifo_redrop late_restart fail on the release 1.3 RTL and pass after the mend; make stress five runs pass with the FIFO at most 17 words (18 and failing on the release 1.3 RTL); sixteen runs of 1000000 cycles pass
mutants-9,2e1e7d2,tkmu,mutants,,,,,,,,,make mutant-proofs on the RTL of release 1.4 (af4387d): every tile rule and input rule and the five survivors 2 22 95 100 102 proved; exit 0 in 42 min 42 s
scan-enable-1,3c779d0,tkmu,route,,,-33.9,0,0,,,,scan_en timed in shift; u_tile_0/scan_en on the port net without a port buffer; flow hold in shift -33.9 ps SS and -29.7 ps FF; build stopped; the port buffer at placement (2e1e7d2) closes it
tkmu-route-23,2e1e7d2,tkmu,final,8.0,0.0,8.1,0,0,47023,7799.6,,release 1.4 layout; scan_en with a port buffer; ECO hold margin 8 ps; shift hold equal to func hold; top registers 586.4 to 670.1 ps; tile registers 612.1 ps; skew 86.8/89.5 ps; 2049 hold and 963 delay cells; final.def 70b645f8f39f
tkmu_tile-signoff-17,2e1e7d2,tkmu_tile,signoff,13.7,,2.6,0,0,14554,2029.0,,release 1.4 make signoff on a clean checkout with --record; SIGNOFF PASS; 28 passed; final.def c17ecf782692 as in release 1.3; scan_en timed in shift with setup 6.61/6.78 ns; IR 0.34%; 3.889 mW
tkmu-signoff-24,2e1e7d2,tkmu,signoff,11.9,,3.2,0,0,47023,7799.6,,release 1.4 make signoff on a clean checkout with --record; SIGNOFF PASS; 29 passed; setup SS on mu_data[13]; hold FF on sec7_data[9]; hold SS +10.7; port skew 28.0 ps; clock slew 58.7 ps TT; IR 1.56%; 166.5 mW
tkmu_tile-release-7,2e1e7d2,tkmu_tile,release,13.7,,2.6,0,0,14554,,,signoff run --release after release 1.4 make signoff; SIGNOFF PASS; 29 passed
tkmu-release-7,2e1e7d2,tkmu,release,11.9,,3.2,0,0,47023,,,signoff run --release after release 1.4 make signoff; SIGNOFF PASS; 30 passed (record included)
release-1.4,2e1e7d2,both,release,,,,,,,,,clean checkout; make signoff with --record 48 min 46 s; both levels SIGNOFF PASS; every own check passes with stress; signoff/pending empty; release runs pass; tile layout of release 1.3; top 82 spare groups; 3012 hold and delay cells missed; skew 86.8/89.5 ps missed; top spread 83.7 ps missed
clock-rule-1,2e1e7d2,tkmu,final,10.0,0.0,6.5,0,0,47023,7799.6,,rebuild of the release 1.4 top (final.def 70b645f8f39f); every segment of the 13 trunk nets tapered to the default rule; root wire 39.3 fF of which 26.0 coupling; route stage clock report 145.5 ps earlier than the final
tkmu-route-24,24a85fc,tkmu,final,8.5,0.0,8.2,0,0,46965,7690.6,,trunk rule of three times the spacing at the default width kept by the router; top registers 497.3 to 569.6 ps; tile registers 524.1 ps; skew 77.5/72.2 ps; 1929 hold and 832 delay cells; final.def 4df92c7b2b12
tkmu_tile-signoff-18,24a85fc,tkmu_tile,signoff,13.7,,2.6,0,0,14554,2029.0,,clean checkout make signoff with --record; SIGNOFF PASS; 28 passed; final.def c17ecf782692
tkmu-signoff-25,24a85fc,tkmu,signoff,11.8,,5.9,0,0,46965,7690.6,,clean checkout make signoff; SIGNOFF FAIL on clocks: slew 66.6 ps at TT on spare_north_002_flop0 (9 pins over 60); port skew 33.5 ps at SS; every own check passed
tkmu-route-25,008831d,tkmu,final,22.8,0.0,7.5,0,0,47311,7761.1,,wide clock leaves cut at 50 um (3 leaves); output registers aimed 5 ps behind the mean; top registers 504.6 to 581.6 ps; skew 79.2/73.6 ps; 2050 hold and 896 delay cells; final.def 3b009b6bfa69
tkmu_tile-signoff-19,008831d,tkmu_tile,signoff,13.7,,2.6,0,0,14554,2029.0,,clean checkout make signoff with --record; SIGNOFF PASS; 28 passed
tkmu-signoff-26,008831d,tkmu,signoff,23.9,,4.1,0,0,47311,7761.1,,SIGNOFF PASS; 29 passed; slew 27.3 ps TT; port skew 17.8 ps; make signoff failed its spare check: 4 spare flops of north_035 and north_036 on a leaf of their own
tkmu-route-26,bd3e967,tkmu,final,11.2,0.0,8.2,0,0,47074,7725.5,,release 1.5 layout; 2 wide leaves cut and a part of spare flops alone joined to its neighbour; top registers 504.8 to 576.4 ps; tile registers 530.5 ps; skew 77.6/73.6 ps; 1949 hold and 843 delay cells; final.def 4e0b98608a26
tkmu_tile-signoff-20,bd3e967,tkmu_tile,signoff,13.7,,2.6,0,0,14554,2029.0,,release 1.5 make signoff on a clean checkout with --record; SIGNOFF PASS; 28 passed; final.def c17ecf782692 as in releases 1.3 and 1.4
tkmu-signoff-27,bd3e967,tkmu,signoff,10.2,,6.3,0,0,47074,7725.5,,release 1.5 make signoff on a clean checkout with --record; SIGNOFF PASS; 29 passed; setup SS on mu_data[58]; hold FF on sec5_data[14]; hold SS +17.1; port skew 17.3 ps; clock slew 34.9 ps TT; IR 1.41%; 165.7 mW
tkmu_tile-release-8,bd3e967,tkmu_tile,release,13.7,,2.6,0,0,14554,,,signoff run --release after release 1.5 make signoff; SIGNOFF PASS; 29 passed
tkmu-release-8,bd3e967,tkmu,release,10.2,,6.3,0,0,47074,,,signoff run --release after release 1.5 make signoff; SIGNOFF PASS; 30 passed (record included)
release-1.5,bd3e967,both,release,,,,,,,,,clean checkout; make signoff with --record 44 min 30 s; both levels SIGNOFF PASS; every own check passes with stress; signoff/pending empty; release runs pass; tile layout of release 1.3; trunk on its rule; 2792 hold and delay cells; skew 77.6/73.6 ps; top spread 71.6 ps missed; tile insertion 530.5 ps missed
