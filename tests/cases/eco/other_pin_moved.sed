# expect: cfg_in_valid moved
/- cfg_in_valid + NET/,/FIXED/ s/FIXED ( [0-9]* /FIXED ( 138960 /
