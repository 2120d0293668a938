# The grade's layout built with its own SDC file alone
# netlist: build/grade56/synth/andernach_tpl.v
# sdc: constraints/grade56/func.sdc constraints/func.sdc
# stamps: build/grade56/flow
# layout: build/grade56/flow
/  constraints\/func\.sdc$/d
# expect: FAIL stamps: 7_finish.sha lists SDC constraints/grade56/func.sdc, not constraints/grade56/func.sdc constraints/func.sdc
