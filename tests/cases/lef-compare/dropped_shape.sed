# one supply strap dropped
/RECT 22.000 0.000 22.800 147.150/d
# expect: pin VDD: M9 \(22.0
