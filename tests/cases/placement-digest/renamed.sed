# expect: master BUFx4_ASAP7_75t_R: its component differs
# a hold buffer renamed in place
s/^\( *- \)hold13429 /\1hold13431 /
