# Each stamp cut off inside its last hash
# netlist: build/grade56/synth/andernach_tpl.v
# sdc: constraints/grade56/func.sdc constraints/func.sdc
# stamps: build/grade56/flow
# layout: build/grade56/flow
$s/^\(.\{40\}\).*$/\1/
# expect: FAIL stamps: .*1_floorplan.sha:[0-9]+: unparsed line
