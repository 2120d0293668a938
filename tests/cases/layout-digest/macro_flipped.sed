# expect: floorplan macros: g_slice\[0\]\.u_slice\.u_sram\.u_macro differs
# the SRAM flipped back in place
/u_sram\.u_macro /s/( 1080 1104 ) FN ;/( 1080 1104 ) N ;/
