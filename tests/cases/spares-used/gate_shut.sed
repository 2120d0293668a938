# expect: spare_109_032_icg_0 ENA is on spare_109_032_lo, not on the tie-high net of spare_109_032
# the listed gate's enable put back on its tie-low net
s/ ( spare_109_032_icg_0 ENA )//
s/^\( *- spare_109_032_lo \)/\1( spare_109_032_icg_0 ENA ) /
