# Pins slice_data[100] and slice_data[101] swapped, layer and place
# expect: FAIL pins
# fault: slice_data[101] is out of order, west of slice_data[100]
/^    - slice_data\[100\] /,/;$/{
s/+ LAYER M5 ( -12 -42 ) ( 12 42 )/+ LAYER M7 ( -16 -35 ) ( 16 35 )/
s/+ FIXED ( 21420 42 )/+ FIXED ( 21584 35 )/
}
/^    - slice_data\[101\] /,/;$/{
s/+ LAYER M7 ( -16 -35 ) ( 16 35 )/+ LAYER M5 ( -12 -42 ) ( 12 42 )/
s/+ FIXED ( 21584 35 )/+ FIXED ( 21420 42 )/
}
