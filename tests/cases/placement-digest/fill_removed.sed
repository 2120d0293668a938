# expect: 19 components in the layout, 20 in the digest
# a fill cell deleted, with the section's count lowered to match
/^ *- FILLER_0_1002 /d
s/^COMPONENTS 20 ;/COMPONENTS 19 ;/
