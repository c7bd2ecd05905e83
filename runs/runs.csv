run,netlist_cells,stage,core_um,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization_pct,note
place-1,63045,place,200.0x133.9,-1.4,-1.4,,,,11260,53.7,"growth 1.12; floorplan sizing may pick barred cells"
place-2,67002,place,207.8x142.6,-168.7,-10208.2,,,,11380,47.8,"growth 1.25; floorplan sizing may pick barred cells"
place-3,67002,place,207.8x142.6,-62.9,-492.2,,,,11380,47.8,"growth 1.25; barred cells kept out of floorplan sizing"
place-4,48492,place,189.2x129.6,54.9,0.0,,,,9088,48.6,"RTL of commit 02a6e64; mac_clk WNS 333.4 ps"
