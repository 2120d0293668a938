# slice_data[0] on M7 in place of M5
/PIN slice_data\[0\]/,/END slice_data\[0\]/s/LAYER M5/LAYER M7/
# expect: pin slice_data\[0\]: M5 .* missing
