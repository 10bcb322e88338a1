run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,slvt_pct,record
bank-place-1,pvb_bank,placement,-72.2,-86503.0,-7.4,not run,not routed,not kept,28267,9.3,pvb_bank_place_repair.rst
bank-place-2,pvb_bank,placement,-36.7,-1921.9,-10.3,not run,not routed,15549,27564,23.5,pvb_bank_place_repair.rst
bank-place-3,pvb_bank,placement,0.4,0.0,-10.3,not run,not routed,15585,28085,24.2,pvb_bank_place_repair.rst
bank-place-4,pvb_bank,placement,-6.9,-18.0,-9.0,0,not routed,15535,27269,22.7,pvb_bank_placed.rst
bank-place-5,pvb_bank,placement,-9.8,-15.9,-9.5,0,not routed,15539,27422,21.7,pvb_bank_port_registers.rst
bank-place-6,pvb_bank,placement,13.2,0.0,-6.8,0,not routed,15643,28708,25.9,pvb_bank_density.rst
