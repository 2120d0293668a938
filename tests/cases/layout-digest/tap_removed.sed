# expect: floorplan taps and end caps: master TAPCELL_ASAP7_75t_R: 9 cells in the layout, 10 in the digest
# a tap deleted, with the section's count lowered to match
/^ *- TAP_TAPCELL_ROW_2_1_9 /d
s/^COMPONENTS 16 ;/COMPONENTS 15 ;/
s/^COMPONENTS 20 ;/COMPONENTS 19 ;/
