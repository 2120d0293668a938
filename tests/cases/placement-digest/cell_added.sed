# expect: 21 components in the layout, 20 in the digest
# a buffer added, with the section's count raised to match
/^ *- hold13429 /a\
    - hold13430 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 22302 47520 ) FN ;
s/^COMPONENTS 20 ;/COMPONENTS 21 ;/
