# A layout folder without its final DEF
# netlist: build/grade56/synth/andernach_tpl.v
# sdc: constraints/grade56/func.sdc constraints/func.sdc
# stamps: build/grade56/flow
# layout: build/grade56/nowhere
# expect: FAIL cells: cannot read .*final.def: No such file
