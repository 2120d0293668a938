# expect: cannot read the inputs: .*ends inside the components
# the layout cut off inside its components
/^ *- hold13429 /,$d
