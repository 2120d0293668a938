# expect: cannot read the inputs: .*no section floorplan spares
# the empty section of the floorplan's spare cells left out
/^section floorplan spares /d
