run,netlist_cells,stage,core_um,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization_pct,note
place-1,63045,place,200.0x133.9,-1.4,-1.4,,,,11260,53.7,"growth 1.12; floorplan sizing may pick barred cells"
place-2,67002,place,207.8x142.6,-168.7,-10208.2,,,,11380,47.8,"growth 1.25; floorplan sizing may pick barred cells"
place-3,67002,place,207.8x142.6,-62.9,-492.2,,,,11380,47.8,"growth 1.25; barred cells kept out of floorplan sizing"
place-4,48492,place,189.2x129.6,54.9,0.0,,,,9088,48.6,"RTL of commit 02a6e64; mac_clk WNS 333.4 ps"
place-5,48516,place,189.2x129.6,27.4,0.0,,,,9109,48.6,"RTL of commit 3567288; mac_clk WNS 334.0 ps"
cts-1,48516,cts,189.2x129.6,21.7,0.0,10.0,,,9471,50.5,"SRAM leaves late, skew 46.6 ps at SS; scan_en setup timed at the functional period"
cts-2,48516,cts,189.2x129.6,15.8,0.0,10.0,,,9440,50.3,"SRAM leaves moved up a level, skew 36.1 ps at SS; setup false path from scan_en"
grt-1,48516,grt,189.2x129.6,20.8,0.0,10.7,0,,9551,50.9,"global-route estimates; hold at FF"
route-1,48516,route,189.2x129.6,,,,0,0,9551,50.9,"router markers after 5 iterations"
final-1,48516,final,189.2x129.6,27.8,0.0,9.4,0,0,9551,50.9,"extracted, each corner read on its own; hold at FF"
final-2,48516,final,189.2x129.6,33.6,0.0,8.0,0,0,9555,50.9,"resets' removal timed in the flow; skew 40.0 ps at SS"
cts-3,48516,cts,189.2x129.6,33.5,0.0,10.0,,,9447,50.4,"SRAM copies moved only while that brings them nearer the mean"
grt-3,48516,grt,189.2x129.6,17.4,0.0,10.6,0,,9559,51.0,"global-route estimates; hold at FF"
route-3,48516,route,189.2x129.6,,,,0,0,9559,51.0,"router markers after 6 iterations"
final-3,48516,final,189.2x129.6,23.5,0.0,8.9,0,0,9559,51.0,"extracted; skew 33.8 ps at SS; hold at FF"
place-6,48828,place,189.2x129.6,47.1,0.0,,,,9135,48.6,"RTL of the working tree after commit 6b96d7b; mac_clk WNS 330.7 ps"
cts-4,48828,cts,189.2x129.6,25.3,0.0,10.0,,,9503,50.5,"flow of final-3 unchanged"
grt-4,48828,grt,189.2x129.6,23.0,0.0,10.4,0,,9630,51.2,"tightest gcells 97% at (98.0, 75.2) um, in the band under the bank row"
route-4,48828,route,189.2x129.6,,,,0,0,9630,51.2,"router markers after 6 iterations"
final-4,48828,final,189.2x129.6,27.7,0.0,7.8,0,0,9630,51.2,"extracted; skew 36.1 ps at SS; hold at FF"
final-5,48828,final,191.4x127.4,38.1,0.0,8.1,0,0,9597,51.7,"frozen outline, RTL of af998eb; sign-off setup +45.1 ps, hold +8.7 ps, SIGNOFF PASS"
fast-1,48828,final,191.4x127.4,37.8,0.0,6.2,,0,,51.7,"fast corner with the XOR2/XNOR2/HA arcs (run record Fast-corner arcs); sign-off timing setup +46.0 ps, hold +5.5 ps"
final-6,48624,final,191.4x127.4,27.8,0.0,9.2,,0,9558,51.5,"base, post-queue stall fix and fast-corner arcs; ECO stage found nothing; sign-off 28 passed, record moved (wire length -4.5%)"
ecn-1,50498,final,191.4x127.4,33.5,0.0,7.0,,0,9939,53.5,"ECN revision on the frozen outline from the same floorplan script; ECO stage found nothing; [frozen] pins, pin order and outline pass"
release-base,48624,final,191.4x127.4,27.8,0.0,9.2,,0,9558,51.5,"release run of commit 491bfe2 from an empty build folder; DEF identical to final-6; SIGNOFF PASS under the release bars, setup +35.5 ps, hold +8.6 ps"
release-ecn,50498,final,191.4x127.4,33.5,0.0,7.0,,0,9939,53.5,"release run of commit 491bfe2; DEF identical to ecn-1; SIGNOFF PASS under the release bars, setup +37.6 ps, hold +7.7 ps, [frozen] unchanged"
spares-1,48749,final,191.4x127.4,27.5,0.0,9.8,0,0,9712,52.3,"base with revision-bit wrappers and 15 spare islands; clock tree 1199 leaf buffers; farthest register 47.3 um from an island; not kept (run record Spare islands)"
spares-2,48749,final,191.4x127.4,24.3,0.0,8.5,0,0,9649,52.0,"base with 17 spare islands, strips beside the bank row included; farthest register 33.3 um; ECO stage found nothing"
metal-fix-1,48600,final,191.4x127.4,24.3,0.0,8.5,,0,9649,52.0,"metal-only ECO of spares-2: 18 spare cells, 55 reset pins moved, revision bit 4 swapped, 49 nets routed again; sign-off setup +33.9 ps, hold +8.6 ps, [frozen] base layers unchanged, SIGNOFF PASS"
ecn-2,50153,final,191.4x127.4,27.6,0.0,9.2,0,0,9986,53.8,"ECN with the counter clear and 17 spare islands; ECO stage found nothing; sign-off setup +35.9 ps, hold +9.0 ps, SIGNOFF PASS"
release-1.1-base,48749,final,191.4x127.4,24.3,0.0,8.5,0,0,9649,52.0,"release run of commit 78cabd3 from an empty build folder; DEF identical to spares-2; SIGNOFF PASS under the release bars, setup +33.9 ps, hold +8.6 ps"
release-1.1-metal-fix,48600,final,191.4x127.4,24.3,0.0,8.5,,0,9649,52.0,"release run of commit 78cabd3; DEF identical to metal-fix-1; SIGNOFF PASS under the release bars, [frozen] base layers unchanged"
release-1.1-ecn,50153,final,191.4x127.4,27.6,0.0,9.2,0,0,9986,53.8,"release run of commit 78cabd3; DEF identical to ecn-2; SIGNOFF PASS under the release bars, setup +35.9 ps, hold +9.0 ps"
period-listing-base,48749,final,191.4x127.4,-86.7,-22201.4,,,,9649,52.0,"analysis only: release 1.1's base final layout timed at a 1,000 ps core period; 903 setup endpoints under zero, none for hold"
1ghz-1-place,48928,place,191.4x127.4,13.8,0.0,,,,,,"1 GHz grade, RTL unchanged but the revision field; synthesis and placement at 1,000 ps; ideal clocks"
1ghz-1-grt,48928,grt,191.4x127.4,12.5,0.0,10.2,0,,9651,52.0,"global-route estimates; hold at FF"
1ghz-1,48928,final,191.4x127.4,18.7,0.0,10.4,0,0,9651,52.0,"1 GHz grade; ECO stage found nothing; SLVT 8.0%; sign-off setup +28.4 ps, hold +10.1 ps, SIGNOFF PASS"
release-1.2-base,48749,final,191.4x127.4,24.3,0.0,8.5,0,0,9649,52.0,"release run of commit 622e8c9 from an empty build folder; DEF identical to release 1.1's; SIGNOFF PASS under the release bars, setup +33.9 ps, hold +8.6 ps"
release-1.2-metal-fix,48600,final,191.4x127.4,24.3,0.0,8.5,,0,9649,52.0,"release run of commit 622e8c9; DEF identical to release 1.1's; SIGNOFF PASS under the release bars"
release-1.2-ecn,50153,final,191.4x127.4,27.6,0.0,9.2,0,0,9986,53.8,"release run of commit 622e8c9; DEF identical to release 1.1's; SIGNOFF PASS under the release bars, setup +35.9 ps, hold +9.0 ps"
release-1.2-1ghz,48928,final,191.4x127.4,18.7,0.0,10.4,0,0,9651,52.0,"release run of commit 622e8c9; DEF identical to 1ghz-1; SIGNOFF PASS under the release bars at 1,000 ps, setup +28.4 ps, hold +10.1 ps"
compact-1-place,50061,place,188.8x125.3,-23.5,-66.3,,,,,,"compact derivative, ECN RTL but the revision field, outline drawn for 56%; ideal clocks; worst path in the bank crossbar (fan-out 31)"
compact-1-cts,50061,cts,188.8x125.3,27.8,0.0,10.0,,,,,"after the repair that follows the tree; hold at FF"
compact-1-grt,50061,grt,188.8x125.3,13.9,0.0,10.0,0,,9942,55.8,"global-route estimates; no edge short of tracks, 3 one track over their adjusted capacity under the row's middle (ECN revision 10)"
compact-1,50061,final,188.8x125.3,17.4,0.0,7.3,0,0,9942,55.8,"ECO stage found nothing; SLVT 3.7%; skew 28.8 ps; sign-off setup +33.7 ps, hold +9.0 ps; first sign-off failed only record (no row); its run with --record was stopped when the outline was drawn again"
compact-2-place,50061,place,188.4x125.3,-23.1,-91.2,,,,,,"final outline, drawn from compact-1's routed area; ideal clocks; worst path bank 4 return valid (fan-out 31)"
compact-2-cts,50061,cts,188.4x125.3,25.3,0.0,10.0,,,,,"after the repair that follows the tree; hold at FF"
compact-2-grt,50061,grt,188.4x125.3,29.0,0.0,10.7,0,,9975,56.1,"global-route estimates; no edge short of tracks, 3 one track over their adjusted capacity at x 88-100 um, y 68-71 um"
compact-2,50061,final,188.4x125.3,36.1,0.0,5.3,0,0,9975,56.1,"ECO stage found nothing; SLVT 5.8%; skew 24.7 ps; SIGNOFF PASS with --record, setup +48.5 ps, hold +6.5 ps, 48.95 mW, IR 1.17%"
release-1.3-base,48749,final,191.4x127.4,24.3,0.0,8.5,0,0,9649,52.0,"release run of commit ab4d163 from an empty build folder; DEF identical to release 1.2's; SIGNOFF PASS under the release bars, setup +33.9 ps, hold +8.6 ps"
release-1.3-metal-fix,48600,final,191.4x127.4,24.3,0.0,8.5,,0,9649,52.0,"release run of commit ab4d163; DEF identical to release 1.2's; SIGNOFF PASS under the release bars"
release-1.3-ecn,50153,final,191.4x127.4,27.6,0.0,9.2,0,0,9986,53.8,"release run of commit ab4d163; DEF identical to release 1.2's; SIGNOFF PASS under the release bars, setup +35.9 ps, hold +9.0 ps"
release-1.3-1ghz,48928,final,191.4x127.4,18.7,0.0,10.4,0,0,9651,52.0,"release run of commit ab4d163; DEF identical to release 1.2's; SIGNOFF PASS under the release bars at 1,000 ps, setup +28.4 ps, hold +10.1 ps"
release-1.3-compact,50061,final,188.4x125.3,36.1,0.0,5.3,0,0,9975,56.1,"release run of commit ab4d163; DEF identical to compact-2's; SIGNOFF PASS under the release bars, setup +48.5 ps, hold +6.5 ps"
lowpower-baseline,50061,final,188.4x125.3,11.9,0.0,6.2,0,0,9890,55.6,"compact derivative's netlist with the revision's tree leaves (cluster 32, slew aim 60 ps); 935 tree cells; power 48.64 mW"
lowpower-1,50186,final,188.4x125.3,28.2,0.0,8.4,0,0,9964,56.1,"patches 03 and 04, 252 new clock gates; hold 3.6 ps before the ECO padded ends under 8 ps (one cell resized); power 47.16 mW; SIGNOFF PASS with --record on e5b7027"
lowpower-2,50186,final,188.4x125.3,28.8,0.0,7.0,0,0,9960,56.0,"lowpower-1 with downsizing at global route (20 ps margin): no cell resized, 225 cones rebuilt; power 47.15 mW; not taken"
lowpower-3,49492,final,188.4x125.3,21.0,0.0,7.7,0,0,10073,56.7,"adds counter and limit gates (runs/trials); 1,507 tree buffers on core_clk; power 46.96 mW; fails the 56.5% utilization check; not taken"
release-1.4-base,48749,final,191.4x127.4,24.3,0.0,8.5,0,0,9649,52.0,"release run of commit af0df71 from an empty build folder; DEF identical to release 1.3's; SIGNOFF PASS under the release bars"
release-1.4-metal-fix,48600,final,191.4x127.4,24.3,0.0,8.5,,0,9649,52.0,"release run of commit af0df71; DEF identical to release 1.3's; SIGNOFF PASS under the release bars"
release-1.4-ecn,50153,final,191.4x127.4,27.6,0.0,9.2,0,0,9986,53.8,"release run of commit af0df71; DEF identical to release 1.3's; SIGNOFF PASS under the release bars"
release-1.4-1ghz,48928,final,191.4x127.4,18.7,0.0,10.4,0,0,9651,52.0,"release run of commit af0df71; DEF identical to release 1.3's; SIGNOFF PASS under the release bars at 1,000 ps"
release-1.4-compact,50061,final,188.4x125.3,36.1,0.0,5.3,0,0,9975,56.1,"release run of commit af0df71; DEF identical to release 1.3's; SIGNOFF PASS under the release bars"
release-1.4-lowpower,50186,final,188.4x125.3,28.2,0.0,8.4,0,0,9964,56.1,"release run of commit af0df71; DEF identical to lowpower-1 with its ECO (e5b7027); SIGNOFF PASS under the release bars, 47.16 mW, setup +37.9 ps, hold +7.6 ps"
ecc-0,50246,grt,191.4x127.4,43.2,0.0,10.8,5,,10035,55.2,"bank patch alone, channel rows 1 um from the pin edges; without them skew 47.3 ps at the tree stage"
ecc-1,53485,final,191.4x127.4,29.6,0.0,8.6,1,0,10771,59.2,"commit 88abe23, whole derivative; skew 34.4 ps; reset path core_rst_n to deq_valid -14.8 ps"
ecc-2a,53404,grt,191.4x127.4,25.4,0.0,10.6,1,,10741,59.1,"second attempt on utilization: one tap a channel row, synthesis for area (no change)"
ecc-2,53485,final,191.4x127.4,32.9,0.0,8.1,0,0,10758,59.2,"commit d261597: one tap a channel row, reset ECO; skew 68.4 ps fails; trial sign-off 27 of 30 checks"
ecc-3,53334,final,191.4x127.4,49.8,0.0,10.2,4,0,10568,58.1,"third attempt: chains in clock tree order; skew 45.0 ps fails; netlist broken by the scan order stage"
ecc-4,53334,final,191.4x127.4,36.4,0.0,11.0,4,0,10548,58.0,"SRAM clock leaves before the tree, leaves 32 pins and 45 ps; skew 20.4 ps"
ecc-5,53380,final,191.4x127.4,49.3,0.0,9.9,3,0,10597,58.3,"commit bcdff99: scan order fix; SIGNOFF PASS with --record, 60.28 mW, IR 1.18%, skew 27.5 ps"
release-1.5-base,48749,final,191.4x127.4,24.3,0.0,8.5,0,0,9649,52.0,release run of commit 8b88c45 from an empty build folder; DEF identical to release 1.4's; SIGNOFF PASS under the release bars
release-1.5-metal-fix,48600,final,191.4x127.4,24.3,0.0,8.5,,0,9649,52.0,release run of commit 8b88c45 from an empty build folder; DEF identical to release 1.4's; SIGNOFF PASS under the release bars
release-1.5-ecn,50153,final,191.4x127.4,27.6,0.0,9.2,0,0,9986,53.8,release run of commit 8b88c45 from an empty build folder; DEF identical to release 1.4's; SIGNOFF PASS under the release bars
release-1.5-1ghz,48928,final,191.4x127.4,18.7,0.0,10.4,0,0,9651,52.0,release run of commit 8b88c45 from an empty build folder; DEF identical to release 1.4's; SIGNOFF PASS under the release bars
release-1.5-compact,50061,final,188.4x125.3,36.1,0.0,5.3,0,0,9975,56.1,release run of commit 8b88c45 from an empty build folder; DEF identical to release 1.4's; SIGNOFF PASS under the release bars
release-1.5-lowpower,50186,final,188.4x125.3,28.2,0.0,8.4,0,0,9964,56.1,release run of commit 8b88c45 from an empty build folder; DEF identical to release 1.4's; SIGNOFF PASS under the release bars
release-1.5-ecc,53380,final,191.4x127.4,49.3,0.0,9.9,3,0,10597,58.3,"release run of commit 8b88c45; SIGNOFF PASS under the release bars with the figures of ecc-5's --record run (60.28 mW, setup +49.3 ps, hold +9.9 ps); check-final fails on utilization alone (pending)"
release-1.6-base,48749,final,191.4x127.4,24.3,0.0,8.5,0,0,9649,52.0,release run of commit 19003d3 from an empty build folder; DEF identical to release 1.4's; SIGNOFF PASS under the release bars with lock
release-1.6-metal-fix,48600,final,191.4x127.4,24.3,0.0,8.5,,0,9649,52.0,release run of commit 19003d3 from an empty build folder; DEF identical to release 1.4's; SIGNOFF PASS under the release bars with lock
release-1.6-ecn,50153,final,191.4x127.4,27.6,0.0,9.2,0,0,9986,53.8,release run of commit 19003d3 from an empty build folder; DEF identical to release 1.4's; SIGNOFF PASS under the release bars with lock
release-1.6-1ghz,48928,final,191.4x127.4,18.7,0.0,10.4,0,0,9651,52.0,release run of commit 19003d3 from an empty build folder; DEF identical to release 1.4's; SIGNOFF PASS under the release bars with lock
release-1.6-compact,50061,final,188.4x125.3,36.1,0.0,5.3,0,0,9975,56.1,release run of commit 19003d3 from an empty build folder; DEF identical to release 1.4's; SIGNOFF PASS under the release bars with lock
release-1.6-lowpower,50186,final,188.4x125.3,28.2,0.0,8.4,0,0,9964,56.1,release run of commit 19003d3 from an empty build folder; DEF identical to release 1.4's; SIGNOFF PASS under the release bars with lock
release-1.6-ecc,53380,final,191.4x127.4,49.3,0.0,9.9,3,0,10597,58.3,release run of commit 19003d3 from an empty build folder; DEF identical to release 1.5's; SIGNOFF PASS under the release bars with lock and 8 planted faults; utilization listed as missed
repair-1-base,49026,final,191.4x127.4,35.6,0.0,8.8,0,0,9719,52.3,"mended RTL (commit 080b3e2 with the two-level port grant), SRAM checks derated; over the 52% target"
repair-1-ecn,50437,final,191.4x127.4,17.5,0.0,1.4,0,0,10048,54.1,"mended RTL; hold +1.4 ps at FF at a credit FIFO word, ECO margin 0"
repair-1-1ghz,49340,final,191.4x127.4,23.8,0.0,8.2,0,0,9758,52.6,"mended RTL at 1,000 ps; over the 52% target"
repair-1-compact,50467,final,188.4x125.3,42.1,0.0,6.8,0,0,10005,56.3,"mended RTL; hold +6.8 ps at FF, ECO margin 0"
repair-1-lowpower,50686,final,188.4x125.3,35.2,0.0,8.1,0,0,10117,56.9,"mended RTL; 4,187 hold buffers (332 um2), 317 cones rebuilt at the tree's repair; over the 56.5% it is held to"
repair-1-ecc,54141,final,191.4x127.4,14.2,0.0,9.5,0,0,10543,58.0,"mended RTL; setup +6.7 ps before its ECO's 10 ps setup margin; utilization pending as before"
repair-2-ecn,50437,final,191.4x127.4,17.5,0.0,8.9,0,0,10048,54.1,"ECO pads hold ends under 8 ps: one end"
repair-2-compact,50467,final,188.4x125.3,42.1,0.0,8.9,0,0,10005,56.3,"ECO pads hold ends under 8 ps: one end"
repair-2-lowpower,50686,final,188.4x125.3,21.4,0.0,8.1,0,0,10009,56.3,"hold delay cells HB1xp67 to HB4xp67 freed at the tree's repair, tree and route repairs to 8 ps; trials: margin 8 alone 56.7%, delay cells alone 56.54%"
repair-2-base,49026,final,191.4x127.4,27.5,0.0,9.1,0,0,9641,51.9,"hold delay cells and 8 ps as repair-2-lowpower; the metal fix's connection list written again from it"
repair-2-1ghz,49340,final,191.4x127.4,16.8,0.0,8.1,0,0,9662,52.04,"hold delay cells and 8 ps; still over 52%"
repair-3-1ghz,49340,final,191.4x127.4,17.6,0.0,8.1,0,0,9653,51.99,"global-route repair pads hold to 4 ps, the ECO to 8 ps"
repair-4-compact,50467,final,188.4x125.3,11.6,0.0,8.5,0,0,9955,56.0,"commit 7fb96bf: the ECC derivative's leaf settings (cluster 32, slew 45 ps) and reset arcs repaired by the ECO with 10 ps to spare; skew 28.8 ps, tightest reset path +11.6 ps; setup figure includes the reset arcs; SIGNOFF OPEN with --record, setup +37.9 ps, hold +8.4 ps, 49.07 mW"
clean-3de1161-base,49026,final,191.4x127.4,27.5,0.0,9.1,0,0,9641,51.9,"make signoff RECORD=1 in a fresh clone of commit 3de1161; DEF equal to repair-2-base; SIGNOFF OPEN (locked bench runs), setup +37.2 ps, hold +4.4 ps, 48.11 mW"
clean-3de1161-ecn,50437,final,191.4x127.4,33.5,0.0,8.2,0,0,9937,53.5,"the same run; hold delay cells from the run's settings; SIGNOFF OPEN, setup +40.0 ps, hold +7.7 ps, 49.36 mW"
clean-3de1161-1ghz,49340,final,191.4x127.4,17.6,0.0,8.1,0,0,9653,51.99,"the same run; DEF equal to repair-3-1ghz; SIGNOFF OPEN, setup +23.7 ps at 1,000 ps, hold +7.2 ps, 53.81 mW"
clean-3de1161-compact,50467,final,188.4x125.3,27.3,0.0,8.3,0,0,9924,55.8,"the same run; hold delay cells from the run's settings; skew 49.5 ps and deq_valid 15.6 ps late: superseded by repair-4-compact"
clean-3de1161-lowpower,50686,final,188.4x125.3,21.4,0.0,8.1,0,0,10009,56.3,"the same run; DEF equal to repair-2-lowpower; SIGNOFF OPEN, setup +35.6 ps, hold +6.0 ps, 47.16 mW"
clean-3de1161-ecc,54141,final,191.4x127.4,13.6,0.0,8.7,0,0,10490,57.7,"the same run; hold delay cells from the run's settings; SIGNOFF OPEN with 8 planted faults caught, setup +48.2 ps, hold +8.8 ps, 59.89 mW; utilization listed as missed"
stall-1-base,48942,final,191.4x127.4,25.0,0.0,8.3,0,0,9610,51.8,"commit ed9f74c (scheduler's stall mend) with the new metal-fix list; settings of commit 3de1161"
stall-1-metal_fix,48907,final,191.4x127.4,25.0,0.0,8.3,0,0,9610,51.8,"the metal-fix ECO on stall-1-base with the list of commit a2d04d8"
stall-1-ecn,50511,final,191.4x127.4,19.8,0.0,8.1,0,0,9986,53.8,"commit ed9f74c"
stall-1-1ghz,49291,final,191.4x127.4,19.0,0.0,8.1,0,0,9571,51.5,"commit ed9f74c"
stall-1-compact,50548,final,188.4x125.3,11.5,0.0,8.8,0,0,10046,56.52,"commit ed9f74c; 1,459 tree buffers, 1,219 leaves; over 56% within half a point"
stall-1-lowpower,50759,final,188.4x125.3,36.9,0.0,8.1,0,0,10099,56.82,"commit ed9f74c; the tree's larger form, 1,542 buffers and 1,287 leaves (1,071 and 961 in clean-3de1161-lowpower); over 56.5%"
stall-1-ecc,53797,final,191.4x127.4,11.3,0.0,8.9,0,0,10487,57.7,"commit ed9f74c; utilization listed as missed"
stall-2-compact,50548,final,188.4x125.3,17.5,0.0,8.3,0,0,10032,56.44,"leaves span 40 um at most: 1,435 tree buffers, 1,173 leaves, skew 13.9 ps at the tree stage"
stall-2-lowpower,50759,final,188.4x125.3,43.3,0.0,8.3,0,0,10039,56.48,"leaves span 40 um at most: 1,171 tree buffers, 1,011 leaves; a span of 60 um gave 1,548 as the builder's own"
stall-3-compact,50548,final,188.4x125.3,13.5,0.0,8.1,0,0,10021,56.38,"stall-2 with the global-route hold repair to 4 ps, the ECO to 8 ps; setup figure includes the reset arcs; clock tree check failed, 46.1 ps of skew at SS after routing (13.9 ps at the tree stage)"
stall-3-lowpower,50759,final,188.4x125.3,42.9,0.0,8.1,0,0,10033,56.44,"stall-2 with the global-route hold repair to 4 ps, the ECO to 8 ps; sign-off's power check 46.857 mW; clock tree check failed, SRAM clock pins 282.2 to 332.5 ps at SS, 50.3 ps of skew (registers 32.2 ps)"
stall-4-base,48942,final,191.4x127.4,13.8,0.0,8.3,0,0,9610,51.8,"stall-1-base with the ECO timing and repairing the resets through the synchronizer's clear, 10 ps to spare; setup figure includes the reset arcs; tightest reset path +40.7 ps"
stall-4-metal_fix,48907,final,191.4x127.4,13.5,0.0,8.3,0,0,9610,51.8,"the metal-fix ECO on stall-4-base, the same list; tightest reset path +37.8 ps"
stall-4-ecn,50511,final,191.4x127.4,12.5,0.0,8.1,0,0,9986,53.8,"as stall-4-base; deq_valid +12.5 ps from -39.7 ps"
stall-4-1ghz,49291,final,191.4x127.4,11.7,0.0,8.1,0,0,9571,51.5,"as stall-4-base; crd_out_valid -24.6 ps before, tightest reset path now enq_ready +17.7 ps"
stall-4-compact,50548,final,188.4x125.3,11.5,0.0,8.1,0,0,10027,56.41,"stall-3 with the SRAM clock leaves placed before the tree: 1,552 tree buffers, skew 26.2 ps at SS after routing"
stall-4-lowpower,50759,final,188.4x125.3,24.4,0.0,8.2,0,0,10041,56.49,"stall-3 with the SRAM clock leaves placed before the tree and the ECO repairing the reset arcs: 1,571 tree buffers, skew 29.8 ps at SS after routing; sign-off's power check 47.062 mW"
clean-2a4cf9a-base,48932,final,191.4x127.4,13.8,0.0,8.3,0,0,9610,51.8,"make signoff RECORD=1 in a fresh clone of commit 2a4cf9a; DEF equal to stall-4-base; SIGNOFF PASS, setup +33.3 ps, hold +8.0 ps, 48.19 mW"
clean-2a4cf9a-metal_fix,48897,final,191.4x127.4,13.5,0.0,8.3,0,0,9610,51.8,"the same run; DEF equal to stall-4-metal_fix; SIGNOFF PASS, setup +33.3 ps, hold +8.0 ps, 48.20 mW"
clean-2a4cf9a-ecn,50501,final,191.4x127.4,12.5,0.0,8.1,0,0,9986,53.8,"the same run; DEF equal to stall-4-ecn; SIGNOFF PASS, setup +30.5 ps, hold +6.6 ps, 49.64 mW"
clean-2a4cf9a-1ghz,49281,final,191.4x127.4,11.7,0.0,8.1,0,0,9571,51.5,"the same run; DEF equal to stall-4-1ghz; SIGNOFF PASS, setup +28.0 ps at 1,000 ps, hold +7.2 ps, 53.06 mW"
clean-2a4cf9a-compact,50538,final,188.4x125.3,11.5,0.0,8.1,0,0,10027,56.41,"the same run; DEF equal to stall-4-compact; SIGNOFF PASS, setup +38.9 ps, hold +7.8 ps, 49.37 mW"
clean-2a4cf9a-lowpower,50749,final,188.4x125.3,24.4,0.0,8.2,0,0,10041,56.49,"the same run; DEF equal to stall-4-lowpower; SIGNOFF PASS, setup +43.1 ps, hold +7.4 ps, 47.06 mW"
clean-2a4cf9a-ecc,53779,final,191.4x127.4,11.3,0.0,8.9,0,0,10487,57.67,"the same run; DEF equal to stall-1-ecc; SIGNOFF PASS with 8 planted faults caught, setup +44.7 ps, hold +8.6 ps, 60.04 mW; utilization listed as missed"
clean-029c416-base,51367,final,191.4x127.4,,0.0,,0,0,10124,54.5,"make signoff RECORD=1 in a fresh clone of commit 029c416 (DWRR rounds in one step); SIGNOFF PASS, setup +29.6 ps, hold +7.8 ps, 48.05 mW; utilization over 52%"
clean-029c416-metal_fix,51281,final,191.4x127.4,,,,0,0,10124,54.5,"the same run; SIGNOFF FAIL, setup -64.3 ps at SS through the metal fix's write decode"
mf-8ac727b-metal_fix,51281,final,191.4x127.4,,0.0,,0,0,10124,54.5,"fresh clone of commit 8ac727b, spare buffer on the decode's window net, base DEF equal to the clean run's; SIGNOFF PASS, setup +29.6 ps, hold +7.8 ps, 48.06 mW"
clean-029c416-ecn,52720,final,191.4x127.4,,0.0,,0,0,10467,56.4,"the same run as the base's; SIGNOFF PASS, setup +33.3 ps, hold +8.2 ps, 49.96 mW"
clean-029c416-1ghz,51835,final,191.4x127.4,,0.0,,0,0,10175,54.8,"the same run; SIGNOFF PASS, setup +43.2 ps at 1,000 ps, hold +8.2 ps, 53.99 mW"
clean-029c416-compact,52776,final,188.4x125.3,,0.0,,0,0,,59.0,"the same run; SIGNOFF PASS, setup +37.4 ps, hold +7.0 ps, 48.85 mW; utilization over 56.5%"
clean-029c416-lowpower,52845,final,188.4x125.3,,0.0,,0,0,,59.1,"the same run; SIGNOFF PASS, setup +51.9 ps, hold +7.2 ps, 47.19 mW; utilization over 56.5%"
clean-029c416-ecc,55940,final,191.4x127.4,,0.0,,0,0,,60.4,"the same run; SIGNOFF PASS, setup +58.3 ps, hold +8.8 ps, 60.11 mW; utilization missed"
util-0-base,51275,final,191.4x127.4,,,,,,10224,55.1,"commit 49c1154 with the settings of the release run, main build; routed layout before the ECO; placed 52.3% (9,718 um2); timing reports overwritten by later runs"
util-1-base,51275,final,191.4x127.4,-133.6,-133.6,8.4,,,10116,54.5,"util-0 and placement keeps no timing-driven repairs (GPL_KEEP_OVERFLOW 0); placed 51.6%; ECO left one reset path through a synchronizer's clear short"
util-2-base,51275,final,191.4x127.4,11.5,0.0,10.7,,,9939,53.5,"util-1 and chains in clock tree order for the base revision; placed 51.5%; hold cells 100 um2 from 230; kept (commit 5571ed8)"
util-3-base,51275,final,191.4x127.4,8.0,0.0,9.8,,,9978,53.7,"util-2, leaves bound (32 sinks, 45 ps, 40 um), SRAM clock leaves before the tree, global-route hold to 4 ps; dropped"
util-4-base,51275,cts,191.4x127.4,35.2,0.0,8.5,,,9898,53.3,"util-2 and repair_timing -recover_power 100 (15 ps margin) after the tree's repair: 18 um2 less at the tree; stopped there, dropped"
util-2-compact,,final,188.4x125.3,13.1,0.0,9.2,,,10319,58.1,"settings of commit 5571ed8, main build"
util-2-lowpower,,final,188.4x125.3,14.8,0.0,8.1,,,10295,57.9,"settings of commit 5571ed8, main build; sign-off power alone 47.098 mW"
clean-5571ed8-base,51265,final,191.4x127.4,,0.0,,0,0,9939,53.5,"make signoff RECORD=1 in a fresh clone of commit 5571ed8 (placement without timing-driven repairs, chains in clock tree order); SIGNOFF PASS, setup +39.5 ps, hold +10.2 ps, 48.43 mW; utilization over 52%"
clean-5571ed8-metal_fix,51298,final,191.4x127.4,,0.0,,0,0,9939,53.5,"the same run, the metal-fix ECO with the connection list of commit 5571ed8; SIGNOFF PASS, setup +39.7 ps, hold +10.2 ps, 48.43 mW"
clean-5571ed8-ecn,52887,final,191.4x127.4,,0.0,,0,0,10265,55.3,"the same run; SIGNOFF PASS, setup +42.9 ps, hold +10.2 ps, 49.78 mW; utilization within 56%"
clean-5571ed8-1ghz,51625,final,191.4x127.4,,0.0,,0,0,,53.9,"the same run; SIGNOFF PASS, setup +33.8 ps, hold +10.6 ps, 53.81 mW; clock tree check failed at 40.9 ps of skew against 36 ps"
clean-5571ed8-compact,53220,final,188.4x125.3,,0.0,,0,0,,58.1,"the same run; SIGNOFF PASS, setup +47.7 ps, hold +8.8 ps, 48.73 mW; utilization over 56.5%"
clean-5571ed8-lowpower,53027,final,188.4x125.3,,0.0,,0,0,,57.9,"the same run; SIGNOFF PASS, setup +40.7 ps, hold +7.8 ps, 47.10 mW; utilization over 56.5%"
clean-5571ed8-ecc,56296,final,191.4x127.4,,0.0,,0,0,,60.9,"the same run; SIGNOFF PASS, setup +26.5 ps, hold +9.5 ps, 60.55 mW; utilization missed"
util-5-1ghz,,final,191.4x127.4,1.4,0.0,10.4,,,9994,53.8,"settings of commit 1394c53 (SRAM clock leaves before the tree), main build; flow's ECO figures with reset arcs; skew 21.1 ps at SS"
util-6-ecc,,final,191.4x127.4,,0.0,,,,11055,60.8,"settings of commit 5571ed8 but placement keeps its timing-driven repairs (GPL_KEEP_OVERFLOW 1), separate build; not kept"
main-1394c53-1ghz,51625,final,191.4x127.4,,0.0,,0,0,9994,53.8,"util-5-1ghz laid out again by make in the main build at commit 1394c53 (DEF as util-5-1ghz), whole sign-off with --record: SIGNOFF PASS, setup +34.5 ps, hold +10.2 ps, 53.53 mW; clock tree 21.1 ps; utilization over 52%"
kept-1-base,51887,final,191.4x127.4,10.9,0.0,9.4,,,10000,53.9,"RTL of commit 3d0ea16 before its last comment changes, main build; flow's ECO figures; run record ""DWRR rounds kept for queues that can't be picked"""
kept-1-ecn,53275,final,191.4x127.4,12.0,0.0,11.0,,,10359,55.8,"the same RTL and build"
kept-1-1ghz,51854,final,191.4x127.4,10.4,0.0,10.2,,,10031,54.0,"the same RTL and build, at 1,000 ps"
kept-1-compact,53426,final,188.4x125.3,15.7,0.0,9.8,,,10313,58.0,"the same RTL and build"
kept-1-lowpower,53215,final,188.4x125.3,16.4,0.0,11.4,,,10398,58.5,"the same RTL and build; sign-off's power check alone 47.189 mW"
kept-1-ecc,56764,final,191.4x127.4,10.9,0.0,9.4,,,11064,60.8,"the same RTL and build"
clean-2b8ef8a-base,51877,final,191.4x127.4,,0.0,,0,0,10000,53.9,"make signoff RECORD=1 in a fresh clone of commit 2b8ef8a (the mended DWRR scheduler); cell area equal to kept-1-base; SIGNOFF PASS, setup +51.5 ps, hold +9.1 ps, 48.02 mW; utilization over 52%"
clean-2b8ef8a-metal_fix,51887,final,191.4x127.4,,0.0,,0,0,10000,53.9,"the same run; connection list of commit 2b8ef8a; SIGNOFF PASS, setup +51.4 ps, hold +9.1 ps, 48.03 mW; utilization over 52%"
clean-2b8ef8a-ecn,53265,final,191.4x127.4,,0.0,,0,0,10359,55.8,"the same run; SIGNOFF PASS, setup +42.1 ps, hold +10.8 ps, 50.14 mW; utilization within 56%"
clean-2b8ef8a-1ghz,51844,final,191.4x127.4,,0.0,,0,0,10031,54.0,"the same run; SIGNOFF PASS, setup +36.2 ps at 1,000 ps, hold +9.8 ps, 53.61 mW; skew 16.4 ps; utilization over 52%"
clean-2b8ef8a-compact,53416,final,188.4x125.3,,0.0,,0,0,10313,58.0,"the same run; SIGNOFF PASS, setup +39.0 ps, hold +9.0 ps, 49.11 mW; utilization over 56% within half a point"
clean-2b8ef8a-lowpower,53205,final,188.4x125.3,,0.0,,0,0,10398,58.5,"the same run; SIGNOFF PASS, setup +50.2 ps, hold +11.3 ps, 47.19 mW; utilization over 56.5%"
clean-2b8ef8a-ecc,56746,final,191.4x127.4,,0.0,,0,0,11064,60.8,"the same run; SIGNOFF PASS, setup +23.0 ps, hold +9.3 ps, 60.29 mW; utilization over 56% within half a point"
