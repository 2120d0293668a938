# Pin cfg_in_valid moved south on the west edge, level with the SRAM field
# expect: FAIL pins
# fault: cfg_in_valid is not north of the SRAM field
/^    - cfg_in_valid /,/;$/s/+ FIXED ( \([0-9]*\) [0-9]* )/+ FIXED ( \1 50000 )/
