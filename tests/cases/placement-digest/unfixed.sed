# expect: status FIXED: 9 components in the layout, 10 in the digest
# a spare tie cell left movable at its place
/^ *- spare_109_032_tielo_0 /s/+ FIXED /+ PLACED /
