# The grade's netlist and SDC against the base layout, as in the release 1.3 run
# netlist: build/grade56/synth/andernach_tpl.v
# sdc: constraints/grade56/func.sdc constraints/func.sdc
# stamps: build/flow
# layout: build/flow
# expect: FAIL stamps: 1_floorplan.sha lists netlist build/synth/andernach_tpl.v, not build/grade56/synth/andernach_tpl.v
