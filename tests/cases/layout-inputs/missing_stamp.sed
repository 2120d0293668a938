# The clock tree stage's stamp gone
# netlist: build/grade56/synth/andernach_tpl.v
# sdc: constraints/grade56/func.sdc constraints/func.sdc
# stamps: build/grade56/flow
# layout: build/grade56/flow
# remove: 4_cts.sha
# expect: FAIL stamps: no stamp 4_cts.sha
