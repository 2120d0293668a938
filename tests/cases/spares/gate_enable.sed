# expect: spare_[0-9]+_[0-9]+_icg_0 ENA is on no net
# the first spare clock gate's enable left open
0,/ ( spare_[0-9]*_[0-9]*_icg_0 ENA )/s/ ( spare_[0-9]*_[0-9]*_icg_0 ENA )//
