# The rows cut to 90.72 um and the die to match, a landscape core of 1.6 to 1
# expect: FAIL outline
# fault: height over width 0.625, planned 1.60
/^ROW [^ ]* [^ ]* [0-9]* \([1-9][0-9]\{5\}\|9[2-9][0-9]\{3\}\|91[89][0-9][0-9]\) /d
s/^DIEAREA ( 0 0 ) ( \([0-9]*\) [0-9]* ) ;/DIEAREA ( 0 0 ) ( \1 92880 ) ;/
