# The SRAM of slice 21 moved one column east, out of column 7
# expect: FAIL macros
# fault: g_slice[21].u_slice.u_sram.u_macro at (129160, 1104), row 0 column 7 is at (120800, 1104)
/^    - g_slice\\\[21\\\]\.u_slice\.u_sram\.u_macro /s/ FIXED ( [0-9]* / FIXED ( 129160 /
