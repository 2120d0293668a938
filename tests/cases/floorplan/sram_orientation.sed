# The column 0 SRAM of slice 0 turned to R0, so that its pins face the core edge
# expect: FAIL macros
/^    - g_slice\\\[0\\\]\.u_slice\.u_sram\.u_macro /s/ FN ;$/ N ;/
