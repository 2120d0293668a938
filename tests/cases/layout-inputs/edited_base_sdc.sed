# The base SDC, which the grade's SDC sources, edited after the grade's layout
# netlist: build/grade56/synth/andernach_tpl.v
# sdc: constraints/grade56/func.sdc constraints/func.sdc
# stamps: build/grade56/flow
# layout: build/grade56/flow
/  constraints\/func\.sdc$/s/^[0-9a-f]\{12\}/0123456789ab/
# expect: FAIL stamps: 4_cts.sha holds hash 0123456789ab of constraints/func.sdc
