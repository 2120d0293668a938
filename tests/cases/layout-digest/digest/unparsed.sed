# expect: cannot read the inputs: .*unparsed line: spares 3
# a line that the digest does not hold
$a\
spares 3
