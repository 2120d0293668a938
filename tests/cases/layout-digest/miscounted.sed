# expect: cannot read the inputs: .*PINS declares 8 and holds 7
# a pin deleted without the section's count
/^ *- scan_in\[0\] /,/;/d
