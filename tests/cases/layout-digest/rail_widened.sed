# expect: floorplan special nets: VSS M1 differs \(3 entries\)
# one VSS rail on M1 twice as wide
/FOLLOWPIN ( 24840 1080 ) ( 46440 1080 )/s/NEW M1 18 /NEW M1 36 /
