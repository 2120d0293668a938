# The SRAM of slice 4 turned upside down (MX)
# expect: FAIL macros
# fault: g_slice[4].u_slice.u_sram.u_macro is not upright (R0 or MY)
/^    - g_slice\\\[4\\\]\.u_slice\.u_sram\.u_macro /s/ N ;$/ FS ;/
