# The grade's own stamps beside the base layout, as if the stamps had been
# written for stages that did not run
# netlist: build/grade56/synth/andernach_tpl.v
# sdc: constraints/grade56/func.sdc constraints/func.sdc
# stamps: build/grade56/flow
# layout: build/flow
# expect: FAIL cells: [0-9.]+% of the placed instances from neither the netlist nor the layout
