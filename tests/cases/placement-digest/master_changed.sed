# expect: master NAND2x(1|2)_ASAP7_75t_R: [01] components in the layout, [01] in the digest
# a spare NAND sized up in place
/^ *- spare_109_032_nand2_0 /s/NAND2x1_/NAND2x2_/
