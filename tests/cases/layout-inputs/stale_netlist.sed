# The grade synthesized again after its layout was built
# netlist: build/grade56/synth/andernach_tpl.v
# sdc: constraints/grade56/func.sdc constraints/func.sdc
# stamps: build/grade56/flow
# layout: build/grade56/flow
/  build\/grade56\/synth\/andernach_tpl\.v$/s/^[0-9a-f]\{12\}/0123456789ab/
# expect: FAIL stamps: 1_floorplan.sha holds hash 0123456789ab of build/grade56/synth/andernach_tpl.v
