# Pin slice_data[7] moved to M8, which carries no signals
# expect: FAIL layers
/^    - slice_data\[7\] /,/;$/s/+ LAYER M[46] /+ LAYER M8 /
