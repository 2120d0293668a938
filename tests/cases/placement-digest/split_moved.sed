# expect: master SDFHx1_ASAP7_75t_R: its 3 components differ
# a register moved east by one site, in a statement split over two lines
s/+ PLACED ( 51678 1620 ) N ;/+ PLACED ( 51732 1620 ) N ;/
