# expect: cannot read the inputs: .*ends inside NETS
# the layout cut off inside its nets
/^END NETS/,$d
