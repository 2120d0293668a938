# The slice 0 SRAM raised by one M4 track, off its row's height
# expect: FAIL macros
/^    - g_slice\\\[0\\\]\.u_slice\.u_sram\.u_macro /s/ FIXED ( \([0-9]*\) 1104 )/ FIXED ( \1 1152 )/
