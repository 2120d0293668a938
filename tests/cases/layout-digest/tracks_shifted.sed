# expect: floorplan tracks: M4 Y differs
# the horizontal M4 tracks offset by half a pitch
s/^TRACKS Y 12 DO 337 STEP 48 LAYER M4 ;/TRACKS Y 36 DO 337 STEP 48 LAYER M4 ;/
