# A fix in group spare_109_032 that any layout with the spare plan can take:
# its clock gate opened, its flop a toggle register (D from a NAND of Q and
# the tie-high net, Q from QN through a spare inverter)
s/ ( spare_109_032_icg_0 ENA )//
s/ ( spare_109_032_nand2_0 A )//
s/ ( spare_109_032_nand2_0 B )//
s/ ( spare_109_032_dff_0 D )//
s/ ( spare_109_032_inv_0 A )//
s/^\( *- spare_109_032_hi \)/\1( spare_109_032_icg_0 ENA ) ( spare_109_032_nand2_0 B ) /
s/( spare_109_032_dff_0 QN )/& ( spare_109_032_inv_0 A )/
/^NETS [0-9]* ;/a\
    - sysref_toggle_d ( spare_109_032_nand2_0 Y ) ( spare_109_032_dff_0 D ) + USE SIGNAL ;\
    - sysref_toggle_q ( spare_109_032_inv_0 Y ) ( spare_109_032_nand2_0 A ) + USE SIGNAL ;
