# expect: cannot read the inputs: .*place\.def: ends inside COMPONENTS
# the placement cut off inside its components
/^ *- hold1 /,$d
