# expect: spare_[0-9]+_[0-9]+_[a-z0-9]+_[0-9]+ is PLACED, not FIXED
# the first spare cell left movable
0,/^ *- spare_.* + FIXED /s/^\( *- spare_.*\) + FIXED /\1 + PLACED /
