# expect: cannot read the inputs: .*the groups of placement cells do not add up to 6
# one master's count raised
s/^\(group placement cells master NAND2x1_ASAP7_75t_R \)2 /\13 /
